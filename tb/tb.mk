# ------------------------------------------------------------------------------
# tb/tb.mk -- testbench runs under Verilator and the simulator
# ------------------------------------------------------------------------------

BENCH_DIR     := $(BUILD)/bench
BENCH_TOP     := skipjack_kle_tb
BENCH_THREADS := 4
# clk_fab period of the grade, 1.25 or 1.0 ns
BENCH_PERIOD  ?= 1.25
BENCH_SEED    ?= 1
BENCH_RUNS    := workload workload_trip80 tag_fill completion chase flagged nested backpressure \
                 errors registers reset_fab reset_se reset_both gen_wrap held_slots \
                 cut_fab cut_se parents_fab parents_se read_errors release_reread reset_exit \
                 release_reset_both
# The bench and model are the locked copies with the project's added steps,
# which tb/added_steps.patch applies to copies in the build folder.
BENCH_SRC     := $(BUILD)/bench_src
BENCH_PATCH   := tb/added_steps.patch
BENCH_FILES   := $(BENCH_SRC)/model/skj_reference_model.sv $(BENCH_SRC)/tb/skipjack_kle_tb.sv
BENCH_RTL      = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard tb/macros/*.v))

# The simulator behind bench-four-state is named in tools/tools.mk
BENCH_SIM     ?= $(SIM) sim

VERILATOR     ?= verilator

.PHONY: bench bench-four-state bench-design

# ------------------------------------------------------------------------------
# Bench sources
# ------------------------------------------------------------------------------
# Any hunk that does not apply exactly fails the copy.
$(BENCH_SRC)/applied: $(BENCH_PATCH) tb/skipjack_kle_tb.sv model/skj_reference_model.sv
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)/tb $(BENCH_SRC)/model
	cp tb/skipjack_kle_tb.sv $(BENCH_SRC)/tb/
	cp model/skj_reference_model.sv $(BENCH_SRC)/model/
	patch -p1 -d $(BENCH_SRC) --batch --fuzz=0 --no-backup-if-mismatch < $(BENCH_PATCH) > $(BUILD)/bench_src.log 2>&1 \
	    || { cat $(BUILD)/bench_src.log; rm -rf $(BENCH_SRC); exit 1; }
	touch $@

$(BENCH_FILES): $(BENCH_SRC)/applied

.PHONY: bench-src
bench-src: $(BENCH_SRC)/applied

# ------------------------------------------------------------------------------
# Run check
# ------------------------------------------------------------------------------
# A run passes when it exits 0, prints no BENCH FAIL or error, and its last
# line of its own is BENCH PASS. Verilator's closing report lines start with
# "- " and are skipped.
define bench_check
pass=1; \
[ $$status -eq 0 ] || pass=0; \
grep -q 'BENCH FAIL' $$log && pass=0; \
grep -qE '^%Error|^ERROR|Assertion failed' $$log && pass=0; \
[ "$$(grep -v '^- ' $$log | grep -v 'warning' | tail -1)" = "BENCH PASS" ] || pass=0
endef

# ------------------------------------------------------------------------------
# Verilator, as sign-off builds and runs the bench
# ------------------------------------------------------------------------------
$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_FILES) $(BENCH_RTL)
	@mkdir -p $(@D)
	@echo "bench: building under Verilator"
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(@D) $(BENCH_FILES) $(BENCH_RTL) > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

bench: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/verilator/$$run.log; \
	  start=$$(date +%s.%N); \
	  $< +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(bench_check); \
	  figure=$$(grep '^FIGURE' $$log | tr '\n' ' '); \
	  if [ $$pass -eq 1 ]; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf "%-14s %-5s %6.2f s  %s\n" $$run $$verdict $$seconds "$$figure"; \
	done; \
	printf "%-14s %-5s %6.2f s\n" total "" $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	[ $$failed -eq 0 ] || { echo "bench: $$failed run(s) failed, logs in $(BENCH_DIR)/verilator"; exit 1; }

# ------------------------------------------------------------------------------
# Four-state simulator runs
# ------------------------------------------------------------------------------
bench-four-state: $(BENCH_FILES) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)/four_state
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/four_state/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_SIM) $(BENCH_FILES) $(BENCH_RTL) --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	    --cache $(BENCH_DIR)/four_state/cache +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	    > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(bench_check); \
	  figure=$$(grep '^FIGURE' $$log | tr '\n' ' '); \
	  if [ $$pass -eq 1 ]; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf "%-14s %-5s %6.2f s  %s\n" $$run $$verdict $$seconds "$$figure"; \
	done; \
	[ $$failed -eq 0 ] || { echo "bench-four-state: $$failed run(s) failed, logs in $(BENCH_DIR)/four_state"; exit 1; }

# ------------------------------------------------------------------------------
# Runs of a design file
# ------------------------------------------------------------------------------
# The plusargs of each run of BENCH_DESIGN, with the period of its first clock
# added last, as sign-off runs them. Logs are numbered by run.
BENCH_DESIGN ?= design.json
DESIGN_DIR   := $(BENCH_DIR)/$(basename $(notdir $(BENCH_DESIGN)))

bench-design: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@mkdir -p $(DESIGN_DIR)
	@period=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(BENCH_DESIGN)) \
	  || { echo "bench-design: no clock in $(BENCH_DESIGN)"; exit 1; }; \
	python3 -c 'import json,sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; print("\n".join(runs)); sys.exit(not runs)' \
	  $(BENCH_DESIGN) > $(DESIGN_DIR)/plusargs.txt || { echo "bench-design: no runs in $(BENCH_DESIGN)"; exit 1; }; \
	failed=0; number=0; total_start=$$(date +%s.%N); \
	while read -r plusargs; do \
	  number=$$((number + 1)); \
	  log=$(DESIGN_DIR)/run_$$number.log; \
	  start=$$(date +%s.%N); \
	  $< $$plusargs +period_ns=$$period < /dev/null > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(bench_check); \
	  if [ $$pass -eq 1 ]; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf "%-3s %-5s %6.2f s  %s\n" $$number $$verdict $$seconds "$$plusargs"; \
	done < $(DESIGN_DIR)/plusargs.txt; \
	printf "%-3s %-5s %6.2f s  %s\n" all "" $$(echo "$$(date +%s.%N) - $$total_start" | bc) "+period_ns=$$period last"; \
	[ $$failed -eq 0 ] || { echo "bench-design: $$failed run(s) failed, logs in $(DESIGN_DIR)"; exit 1; }

# Staging index hold in the flagged run, from a trace of takes and frees
# (Specification, section 5.2). Its own build, with monitors bound into the
# RTL; sign-off and the landing checks never compile them.
TRACE_DIR := $(BENCH_DIR)/trace
.PHONY: staging-hold
$(TRACE_DIR)/V$(BENCH_TOP): $(BENCH_FILES) $(BENCH_RTL) tb/trace/staging_monitor.sv
	@mkdir -p $(@D)
	@echo "staging-hold: building under Verilator"
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(@D) $(BENCH_FILES) $(BENCH_RTL) tb/trace/staging_monitor.sv \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

staging-hold: $(TRACE_DIR)/V$(BENCH_TOP)
	$< +test=flagged +seed=1 +period_ns=1.000 > $(TRACE_DIR)/flagged.log 2>&1
	@grep -E '^NOTE flagged launch interval|^BENCH (PASS|FAIL)' $(TRACE_DIR)/flagged.log
	python3 tb/trace/staging_hold.py $(TRACE_DIR)/flagged.log
