# ------------------------------------------------------------------------------
# eco/eco.mk -- release 1.1, the HELD_SLOTS register as an ECO on release 1.0
# ------------------------------------------------------------------------------

ECO_DIR        := $(BUILD)/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_PATCH      := eco/held_slots.patch
ECO_FLOW_DIR   := $(ECO_DIR)/flow
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_SYNTH      := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_NAMED      := $(ECO_SYNTH_DIR)/$(TOP).named.v
ECO_CONFIG     := signoff/$(TOP)_eco.toml
ECO_SIGNOFF    ?= $(ECO_DIR)/signoff_full
ECO_RTL_FILES  := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SOURCES    := $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/macros/*.v model/*.sv))

.PHONY: eco-src eco-synth eco-route eco-stage eco-gds eco-signoff-run eco-layout-checks \
        eco-scan eco-four-state eco-equiv eco-bench eco-function signoff-eco

# ==============================================================================
# Patched sources
# ==============================================================================

# rtl/, tb/ and model/ stay those of release 1.0. The patch is applied to a
# copy of them, and fails if any hunk does not apply exactly.
$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; rm -rf $(ECO_SRC); exit 1; }
	@cat $(ECO_DIR)/patch.log
	touch $@

eco-src: $(ECO_SRC)/applied

# Registers that release 1.0 also has take its names, whose suffixes give the
# flip-flop kind that synthesis inferred, so that the equivalence check pairs
# them by name (eco/match_register_names.py).
eco-synth: eco-src
	$(MAKE) --no-print-directory synth BUILD=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)"
	python3 eco/match_register_names.py $(NETLIST) $(ECO_SYNTH) $(ECO_NAMED)

# ==============================================================================
# Layout
# ==============================================================================

# The stage starts from the routed database of release 1.0, as the release
# flow rebuilds it, and writes the 1.1 layout into a folder of its own.
RELEASE_FLOW_DIR ?= $(FLOW_DIR)
export ECO_START_DB      := $(abspath $(RELEASE_FLOW_DIR)/10_finish.odb)
export ECO_START_CHAINS  := $(abspath $(RELEASE_FLOW_DIR)/scan_chains.txt)
export ECO_LOGIC_NETLIST := $(abspath $(ECO_LOGIC_NETLIST))
export ECO_PATCHED_NETLIST := $(abspath $(ECO_NAMED))

eco-route: finish eco-synth eco-logic
	@$(MAKE) --no-print-directory eco-stage FLOW_DIR=$(ECO_FLOW_DIR) RELEASE_FLOW_DIR=$(FLOW_DIR)

eco-stage:
	$(call run_stage,11_held_slots,flow/eco_held_slots.tcl,$(RELEASE_FLOW_DIR)/10_finish.key,$(ECO_LOGIC_NETLIST) $(ECO_NAMED) $(ECO_START_CHAINS))

eco-gds: eco-route
	$(PYTHON_EXE) flow/gds.py --tech $(STACK_DIR)/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	    --allow-empty 'fakeram*' --def $(ECO_FLOW_DIR)/final.def --out $(ECO_FLOW_DIR)/final.gds

# ==============================================================================
# Checks
# ==============================================================================

eco-signoff-run: eco-gds
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF) $(SIGNOFF_ARGS)

eco-layout-checks:
	$(MAKE) --no-print-directory layout-checks FLOW_DIR=$(ECO_FLOW_DIR) SPEF_DIR=$(ECO_SIGNOFF)/parasitics

eco-scan:
	$(MAKE) --no-print-directory scan-check NETLIST=$(ECO_FLOW_DIR)/final.v \
	    CHAIN_REPORT=$(ECO_FLOW_DIR)/scan_chains.txt CHECK_DIR=$(ECO_DIR)/checks

eco-four-state:
	$(MAKE) --no-print-directory four-state-check NETLIST=$(ECO_FLOW_DIR)/final.v CHECK_DIR=$(ECO_DIR)/checks

# The routed 1.1 netlist against the patched RTL
eco-equiv: eco-synth
	$(MAKE) --no-print-directory equiv BUILD=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	    EQUIV_NETLIST=$(ECO_FLOW_DIR)/final.v EQUIV_HINTS=$(ECO_SYNTH_DIR)/stages

# Sign-off's function checks of the patched copy
eco-function: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO_DIR)/function

# ==============================================================================
# Sign-off of release 1.1
# ==============================================================================

ECO_SIGNOFF_STEPS := eco-signoff-run eco-layout-checks eco-scan eco-four-state

signoff-eco:
	@passed=0; failed=0; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	    fi; \
	done; \
	echo "release 1.1: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ==============================================================================
# Mutants of the added lines
# ==============================================================================

# Sign-off's mutant draw covers every module and seldom lands on the few added
# lines, so each of these four changes of the held-slot count is run through
# the held-slot step, which must fail on every one.
ECO_MUTANTS := eco/mutants.txt

.PHONY: eco-mutants
eco-mutants: eco-src $(ECO_MUTANTS)
	@failed=0; \
	while IFS='|' read -r name file expr <&3; do \
	    name=$$(echo $$name); file=$$(echo $$file); expr=$$(echo "$$expr" | sed 's/^ *//'); \
	    case "$$name" in ''|\#*) continue;; esac; \
	    dir=$(ECO_DIR)/mutants/$$name; rm -rf $$dir; mkdir -p $$dir; \
	    cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $$dir/; \
	    sed -i "$$expr" $$dir/rtl/$$file; \
	    if cmp -s $(ECO_SRC)/rtl/$$file $$dir/rtl/$$file; then echo "$$name: the change matches nothing"; exit 1; fi; \
	    if $(MAKE) --no-print-directory bench BUILD=$$dir/build BENCH_RUNS="reset_fab,held_slots" \
	        BENCH_FILES="$$dir/model/skj_reference_model.sv $$dir/tb/skipjack_kle_tb.sv" \
	        BENCH_RTL="$$(ls $$dir/rtl/*.v | sort | tr '\n' ' ') $$(ls $$dir/tb/macros/*.v | sort | tr '\n' ' ')" \
	        > $$dir/bench.log 2>&1; then \
	        echo "$$name: NOT caught"; failed=$$((failed + 1)); \
	    else \
	        echo "$$name: caught, $$(grep -m1 'BENCH FAIL' $$dir/build/bench/verilator/*.log | sed 's/.*BENCH FAIL/BENCH FAIL/')"; \
	    fi; \
	done 3< $(ECO_MUTANTS); \
	[ $$failed -eq 0 ]
