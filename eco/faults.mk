# ------------------------------------------------------------------------------
# eco/faults.mk -- serial_build bench steps on faulty RTL copies
# ------------------------------------------------------------------------------

FAULT_DIR     := $(ECO_DIR)/faults
FAULT_CASES   := serial_build_ignored serial_build_inverted serial_build_late serial_toggle_drops_launch \
                 serial_build_kept_in_reset serial_build_reset_to_1 serial_build_cleared_by_se_reset \
                 serial_build_read_at_bit2
FAULT_PERIOD  ?= 1.25
FAULT_SEED    ?= 1
# Two builds run side by side, so each takes half of the bench's threads
FAULT_THREADS := 2

.PHONY: eco-bench-faults

# ==============================================================================
# One case
# ==============================================================================

# Each case is a sed script with three header lines: the file of the patched
# copy that it changes, the plusargs of the run that must catch it, and a
# pattern of the BENCH FAIL line that the run must print. The case passes
# only when the run fails with that line.
$(FAULT_DIR)/%/result: tests/cases/%.sed $(ECO_SRC)/applied
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(@D)/
	@file=$$(sed -n 's/^# file: //p' $<); \
	test -n "$$file" -a -f $(ECO_SRC)/$$file || { echo "$*: no file line, or no $(ECO_SRC)/$$file"; exit 1; }; \
	sed -f $< $(ECO_SRC)/$$file > $(@D)/$$file; \
	if cmp -s $(ECO_SRC)/$$file $(@D)/$$file; then echo "$*: the case leaves $$file unchanged"; exit 1; fi; \
	diff $(ECO_SRC)/$$file $(@D)/$$file > $(@D)/fault.diff || true
	@echo "$*: building under Verilator"
	@cd $(@D) && $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(FAULT_THREADS) \
	  --top-module $(BENCH_TOP) -Mdir verilator model/skj_reference_model.sv tb/skipjack_kle_tb.sv \
	  $$(ls rtl/*.v tb/macros/*.v | sort) > build.log 2>&1 || { tail -40 build.log; exit 1; }
	@plusargs=$$(sed -n 's/^# run: //p' $<); \
	expected=$$(sed -n 's/^# expect: //p' $<); \
	log=$(@D)/run.log; \
	$(@D)/verilator/V$(BENCH_TOP) $$plusargs +seed=$(FAULT_SEED) +period_ns=$(FAULT_PERIOD) < /dev/null > $$log 2>&1; \
	status=$$?; \
	$(bench_check); \
	if [ $$pass -eq 0 ] && grep -q "BENCH FAIL.*$$expected" $$log; then \
	    printf "%-28s fails as it must in %s: %s\n" $* "$$plusargs" "$$(grep -m1 "BENCH FAIL.*$$expected" $$log)" \
	        | tee $@; \
	elif [ $$pass -eq 0 ]; then \
	    echo "$*: fails, but not with '$$expected': $$(grep -m1 'BENCH FAIL' $$log)"; exit 1; \
	else \
	    echo "$*: NOT caught by $$plusargs, see $$log"; exit 1; \
	fi

# ==============================================================================
# All cases
# ==============================================================================

# Every case runs even when another is not caught, and the builds run two
# at a time. The inner make reads the makefile that this one was started
# with.
FAULT_RESULTS := $(addprefix $(FAULT_DIR)/,$(addsuffix /result,$(FAULT_CASES)))
FAULT_TOP_MK  := $(firstword $(MAKEFILE_LIST))

eco-bench-faults: eco-src
	@rm -f $(FAULT_RESULTS)
	@$(MAKE) --no-print-directory -f $(FAULT_TOP_MK) -k -j2 $(FAULT_RESULTS); status=$$?; \
	echo "=== cases caught"; \
	for result in $(FAULT_RESULTS); do [ -f $$result ] && cat $$result; done; \
	[ $$status -eq 0 ] || { echo "eco-bench-faults: a case was not caught, or did not build"; exit 1; }
