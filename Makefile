# ------------------------------------------------------------------------------
# Makefile -- Skipjack-KLE build, check and hand-off targets
# ------------------------------------------------------------------------------

SHELL     := /bin/bash
TOP       := skipjack_kle
BUILD     := build
THREADS   ?= 8

.PHONY: all help
all: place

help:
	@echo "targets: stack synth floorplan place route gds views bench model ci signoff clean"

include tools/tools.mk
include flow/flow.mk
include tb/tb.mk
include tb/campaign.mk
include model/model.mk
include tb/checks.mk
include flow/handoff.mk
include eco/eco.mk

# ==============================================================================
# Landing checks
# ==============================================================================

# Each step runs even when an earlier one failed, so that the log shows every
# miss, and the summary line counts them. The function checks need only the
# RTL and the bench, so those of release 3.0 and of the patched 3.1 copy run
# beside the layout steps, and their logs are printed once they end.
CI_DIR            := $(BUILD)/ci
CI_LAYOUT_STEPS   := ci-synth ci-place ci-equiv ci-early
CI_FUNCTION_STEPS := ci-function ci-eco-function
CI_STEPS          := $(CI_FUNCTION_STEPS) $(CI_LAYOUT_STEPS)
CI_NETLIST        := $(CI_DIR)/placed.v

.PHONY: ci $(CI_STEPS)
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; jobs=""; \
	for step in $(CI_FUNCTION_STEPS); do \
	    rm -f $(CI_DIR)/$$step.log $(CI_DIR)/$$step.status; \
	    ( start=$$(date +%s); \
	      if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then verdict=passed; else verdict=FAILED; fi; \
	      echo "$$verdict $$(( $$(date +%s) - start ))" > $(CI_DIR)/$$step.status ) & \
	    jobs="$$jobs $$!"; \
	done; \
	for step in $(CI_LAYOUT_STEPS); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "=== $$step passed in $$(( $$(date +%s) - start )) s"; \
	    else \
	        failed=$$((failed + 1)); echo "=== $$step FAILED after $$(( $$(date +%s) - start )) s"; \
	    fi; \
	done; \
	wait $$jobs; \
	for step in $(CI_FUNCTION_STEPS); do \
	    echo "=== $$step, run beside the layout steps"; \
	    cat $(CI_DIR)/$$step.log; \
	    if read verdict seconds < $(CI_DIR)/$$step.status && [ "$$verdict" = passed ]; then \
	        passed=$$((passed + 1)); echo "=== $$step passed in $$seconds s"; \
	    else \
	        failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off's own checks of the RTL and the bench
ci-function:
	signoff run signoff/$(TOP)_1ghz.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci-synth: synth

# ci-place, in flow/flow.mk, runs the flow through placement with the
# constraint, macro, supply and floorplan checks.

# Equivalence of the placed, scan-stitched netlist with the RTL
ci-equiv:
	NETLIST_STAGE=6_4_repair_timing NETLIST_OUT=$(CI_NETLIST) THREADS=$(FLOW_THREADS) \
	    $(PNR) -exit flow/write_netlist.tcl > $(CI_DIR)/write_netlist.log 2>&1 \
	    || { tail -5 $(CI_DIR)/write_netlist.log; exit 1; }
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(CI_NETLIST)

# Constraints and taps of the placed design in every mode and corner
ci-early:
	signoff run signoff/$(TOP)_1ghz.toml --early $(FLOW_DIR)/6_4_repair_timing.def --out $(CI_DIR)/early

# The 3.1 patch must apply to the tree's rtl/, tb/ and model/ exactly, and its
# function checks run through the 1.0 GHz ECO configuration. The layout of
# release 3.1 is built and judged by make signoff only.
ci-eco-function:
	$(MAKE) --no-print-directory eco-src
	signoff run signoff/$(TOP)_1ghz_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/eco_function

# ==============================================================================
# Sign-off
# ==============================================================================

# From a clean checkout: synthesis and the flow of release 3.0 to its routed
# database, which must equal the release's, the 3.1 ECO on it, the sign-off
# command of both ECO configurations in both modes at every corner, and the
# project's own checks of what the command does not measure. Every step runs,
# and any miss fails. signoff-3-0 signs off release 3.0 from the same tree.
SIGNOFF_STEPS     := synth eco-base-check eco-signoff-runs eco-layout-checks eco-masks eco-scan eco-four-state
SIGNOFF_3_0_STEPS := synth signoff-runs layout-checks signoff-scan signoff-four-state

# Both grades judge the same layout side by side, and each records its
# figures in runs/signoff.csv.
.PHONY: signoff-runs
signoff-runs:
	$(MAKE) --no-print-directory -j2 signoff-run signoff-run-1ghz SIGNOFF_ARGS=--record

.PHONY: signoff signoff-3-0 signoff-scan signoff-four-state
signoff signoff-3-0:
	@passed=0; failed=0; \
	for step in $(if $(filter signoff-3-0,$@),$(SIGNOFF_3_0_STEPS),$(SIGNOFF_STEPS)); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-scan:
	$(MAKE) --no-print-directory scan-check NETLIST=$(FLOW_DIR)/final.v

signoff-four-state:
	$(MAKE) --no-print-directory four-state-check NETLIST=$(FLOW_DIR)/final.v

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
