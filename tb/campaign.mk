# ------------------------------------------------------------------------------
# tb/campaign.mk -- sign-off bench runs over seeds, grades and simulators
# ------------------------------------------------------------------------------

CAMPAIGN_DIR   := $(BUILD)/campaign
CAMPAIGN_SEEDS ?= 1-10
CAMPAIGN_JOBS  ?= 4

.PHONY: bench-campaign bench-campaign-verilator bench-campaign-four-state

# Every run of both design files at its grade's period, seeds 1 to 10, under
# Verilator and under the four-state simulator
bench-campaign:
	@status=0; \
	$(MAKE) --no-print-directory bench-campaign-verilator || status=1; \
	$(MAKE) --no-print-directory bench-campaign-four-state || status=1; \
	exit $$status

bench-campaign-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	python3 tb/campaign.py --name verilator --out $(CAMPAIGN_DIR) --seeds $(CAMPAIGN_SEEDS) \
	    --jobs $(CAMPAIGN_JOBS) --simulator "$<"

bench-campaign-four-state: $(BENCH_FILES) $(BENCH_RTL)
	@mkdir -p $(CAMPAIGN_DIR)/cache
	python3 tb/campaign.py --name four_state --out $(CAMPAIGN_DIR) --seeds $(CAMPAIGN_SEEDS) \
	    --jobs $(CAMPAIGN_JOBS) \
	    --simulator "$(call campaign_sim,$(BENCH_TOP),$(BENCH_FILES) $(BENCH_RTL),$(CAMPAIGN_DIR)/cache)"

# The verdict must fail a run that prints BENCH FAIL before its BENCH PASS.
.PHONY: bench-campaign-selftest
bench-campaign-selftest:
	@if python3 tb/campaign.py --name selftest --out $(CAMPAIGN_DIR) --seeds 1-1 --jobs 4 \
	    --simulator "printf 'BENCH FAIL at 1 ns: made-up failure\nBENCH PASS\n'" > /dev/null; then \
	    echo "campaign passed a run that printed BENCH FAIL"; exit 1; \
	else \
	    echo "campaign fails a run that printed BENCH FAIL, as it must"; \
	fi

# Launch figures of runs 1 and 4 of each grade and seed from the Verilator
# campaign, against the launch goals and the bench's flagged-rate check
.PHONY: launch-table launch-table-selftest
launch-table:
	python3 tb/launch_table.py $(CAMPAIGN_DIR)/verilator --seeds $(CAMPAIGN_SEEDS)

# The table must fail on a flagged interval over the bench's 5% allowance.
LAUNCH_CASE := $(CAMPAIGN_DIR)/launch_selftest
launch-table-selftest:
	@rm -rf $(LAUNCH_CASE); \
	for grade in 800mhz 1ghz; do \
	    mkdir -p $(LAUNCH_CASE)/$$grade/seed1; \
	    printf 'NOTE run workload, seed 1, READ_TAGS 45, clk_fab 1.000 ns\nFIGURE launch_interval_cycles 3.500\nFIGURE launch_interval_trip80_cycles 3.700\n' \
	        > $(LAUNCH_CASE)/$$grade/seed1/run01.log; \
	    printf 'NOTE flagged launch interval 4.700 clk_fab cycles (design 4.467)\n' > $(LAUNCH_CASE)/$$grade/seed1/run04.log; \
	done; \
	if python3 tb/launch_table.py $(LAUNCH_CASE) --seeds 1-1 > /dev/null 2> $(LAUNCH_CASE)/table.err; then \
	    echo "launch table passed a flagged interval of 4.700 against 4.467"; exit 1; \
	elif grep -q '^MISS 1ghz seed 1: flagged interval 4.700 over 4.690' $(LAUNCH_CASE)/table.err; then \
	    head -1 $(LAUNCH_CASE)/table.err; echo "launch table fails on the bad case, as it must"; \
	else \
	    cat $(LAUNCH_CASE)/table.err; echo "launch table failed on the bad case for another reason"; exit 1; \
	fi
