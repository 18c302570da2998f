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
