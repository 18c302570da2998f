# ------------------------------------------------------------------------------
# tools/sim_checks.mk -- simulator command of the netlist checks
# ------------------------------------------------------------------------------

# A gate netlist runs in four states from X with the cells' specify blocks
# off. The simulator exits 1 on $error.
#   $(call check_sim,TOP,FILES,PLUSARG_FILE)
check_sim = $(SIM) sim --top $(1) -nospecify --threads $(CHECK_THREADS) \
            --build-threads $(CHECK_THREADS) $(2) $(if $(3),-f $(3))

# One bench run of the seed campaign, with {seed} filled in per run. The
# compile cache is shared, so only the first run builds.
#   $(call campaign_sim,TOP,FILES,CACHE)
campaign_sim = $(SIM) sim $(2) --top $(1) --seed {seed} --cache $(3)
