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

# ==============================================================================
# Landing checks
# ==============================================================================

# Each step runs even when an earlier one failed, so that the log shows every
# miss, and the summary line counts them. The function checks need only the
# RTL and the bench, so they run beside the layout steps, and their log is
# printed once they end.
CI_DIR            := $(BUILD)/ci
CI_LAYOUT_STEPS   := ci-synth ci-reset-fanout ci-place ci-equiv ci-early
CI_FUNCTION_STEPS := ci-function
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
ci-function: bench-src
	signoff run signoff/$(TOP)_1ghz.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci-synth: synth

ci-reset-fanout: synth
	$(MAKE) --no-print-directory reset-fanout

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

# ==============================================================================
# Sign-off
# ==============================================================================

# From a clean checkout: synthesis, the flow to the routed and merged layout,
# the sign-off command of both grades in both modes at every corner, and the
# project's own checks of what the command does not measure. Every step runs,
# and any miss fails.
SIGNOFF_STEPS := synth reset-fanout signoff-runs layout-checks signoff-scan signoff-four-state

# Both grades judge the same layout, one after the other, because two runs side
# by side have run out of memory. Each records its figures in runs/signoff.csv.
.PHONY: signoff-runs
signoff-runs:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-run-1ghz SIGNOFF_ARGS=--record || failed=1; \
	$(MAKE) --no-print-directory signoff-run SIGNOFF_ARGS=--record || failed=1; \
	test $$failed -eq 0

.PHONY: signoff signoff-scan signoff-four-state
signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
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
