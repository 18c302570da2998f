# ------------------------------------------------------------------------------
# tb/checks.mk -- scan shift, four-state and reset fanout checks
# ------------------------------------------------------------------------------

include tools/sim_checks.mk

CHECK_DIR     := $(BUILD)/checks
CHECK_DB      ?= $(BUILD)/flow/6_4_repair_timing.odb
CHAIN_REPORT  ?= $(BUILD)/flow/scan_chains.txt
CHECK_THREADS := 4
KIT_MODELS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_MODELS    := $(sort $(wildcard tb/macros/*.v))
SCAN_CASES    := scan_enable_low.sed scan_chain_cut.sed scan_flop_wired_as_spare.tcl

# NETLIST on the command line is checked as given, since the flow's own
# NETLIST is its synthesized input. Otherwise a netlist is written from the
# placed database.
ifeq ($(origin NETLIST),command line)
CHECK_NETLIST := $(NETLIST)
else
CHECK_NETLIST := $(CHECK_DIR)/placed.v
endif

.PHONY: scan-check scan-check-selftest four-state-check four-state-check-selftest

$(CHECK_DIR)/placed.v: $(CHECK_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@CHECK_DB=$(CHECK_DB) CHECK_NETLIST_OUT=$@ $(PNR) -exit scripts/write_netlist.tcl \
	    > $(CHECK_DIR)/write_netlist.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/write_netlist.log; rm -f $@; exit 1; }
	@echo "checks: netlist $@ written from $(CHECK_DB)"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Each run leaves pass (1 or 0) and seconds in the shell. A run passes when
# every step exits 0, the log holds no FAIL or FAULT line, and its last line
# is the testbench's PASS line.
#   $(call scan_run,NETLIST,DIR,CHAIN_REPORT)
define scan_run
mkdir -p $(2); rm -f $(2)/chains.f; \
start=$$(date +%s.%N); \
{ tclsh scripts/sim_cell_models.tcl $(1) $(2)/cells.v $(KIT_MODELS) $(OWN_MODELS) && \
  tclsh scripts/scan_shift_check.tcl $(if $(3),-report $(3)) $(1) $(2) $(2)/cells.v $(OWN_MODELS) && \
  $(call check_sim,scan_shift_tb,tb/scan/scan_shift_tb.sv $(1) $(2)/cells.v $(OWN_MODELS),$(2)/chains.f); \
} > $(2)/check.log 2>&1; status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
pass=1; \
[ $$status -eq 0 ] || pass=0; \
grep -qE 'FAIL|^FAULT' $(2)/check.log && pass=0; \
[ "$$(tail -1 $(2)/check.log)" = "SCAN PASS" ] || pass=0
endef

#   $(call four_state_run,NETLIST,DIR)
define four_state_run
mkdir -p $(2); \
start=$$(date +%s.%N); \
{ tclsh scripts/sim_cell_models.tcl $(1) $(2)/cells.v $(KIT_MODELS) $(OWN_MODELS) && \
  $(call check_sim,four_state_tb,tb/four_state/four_state_tb.sv $(1) $(2)/cells.v $(OWN_MODELS),); \
} > $(2)/check.log 2>&1; status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
pass=1; \
[ $$status -eq 0 ] || pass=0; \
grep -qE 'FAIL|^FAULT' $(2)/check.log && pass=0; \
[ "$$(tail -1 $(2)/check.log)" = "FOUR-STATE PASS" ] || pass=0
endef

# A bad case must fail with the line named by its "# expect:" comment.
#   $(call expect_failure,CASE_FILE,DIR)
define expect_failure
expected=$$(sed -n 's/^# expect: //p' $(1)); \
if [ -z "$$expected" ]; then \
    echo "$(1): no expect line"; failed=$$((failed + 1)); \
elif [ $$pass -eq 0 ] && grep -q "$$expected" $(2)/check.log; then \
    printf "%-28s fails as it must (%.1f s): %s\n" $$(basename $(1)) $$seconds \
        "$$(grep -m1 "$$expected" $(2)/check.log)"; \
else \
    echo "$$(basename $(1)): NOT caught, see $(2)/check.log"; failed=$$((failed + 1)); \
fi
endef

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

scan-check: $(CHECK_NETLIST)
	@echo "scan-check: $(CHECK_NETLIST)"
	@$(call scan_run,$(CHECK_NETLIST),$(CHECK_DIR)/scan,$(wildcard $(CHAIN_REPORT))); \
	grep -E '^(chain +[0-9]|FAULT|SCAN|scan structure)' $(CHECK_DIR)/scan/check.log; \
	if [ $$pass -eq 1 ]; then \
	    printf "scan-check: pass in %.1f s\n" $$seconds; \
	else \
	    printf "scan-check: FAIL in %.1f s, log in %s\n" $$seconds $(CHECK_DIR)/scan/check.log; exit 1; \
	fi

scan-check-selftest: $(CHECK_NETLIST)
	@failed=0; \
	for case in $(SCAN_CASES); do \
	    dir=$(CHECK_DIR)/selftest/$${case%.*}; \
	    mkdir -p $$dir; \
	    if [ "$${case##*.}" = tcl ]; then \
	        tclsh tests/cases/$$case $(CHECK_NETLIST) $$dir/netlist.v > /dev/null || exit 1; \
	    else \
	        sed -f tests/cases/$$case $(CHECK_NETLIST) > $$dir/netlist.v || exit 1; \
	    fi; \
	    if cmp -s $(CHECK_NETLIST) $$dir/netlist.v; then \
	        echo "$$case: the case changes nothing in $(CHECK_NETLIST)"; exit 1; \
	    fi; \
	    $(call scan_run,$$dir/netlist.v,$$dir,); \
	    $(call expect_failure,tests/cases/$$case,$$dir); \
	done; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

four-state-check: $(CHECK_NETLIST)
	@echo "four-state-check: $(CHECK_NETLIST)"
	@$(call four_state_run,$(CHECK_NETLIST),$(CHECK_DIR)/four_state); \
	grep -E 'FAIL|rose at|^checked' $(CHECK_DIR)/four_state/check.log; \
	if [ $$pass -eq 1 ]; then \
	    printf "four-state-check: pass in %.1f s\n" $$seconds; \
	else \
	    printf "four-state-check: FAIL in %.1f s, log in %s\n" $$seconds $(CHECK_DIR)/four_state/check.log; exit 1; \
	fi

four-state-check-selftest: $(CHECK_NETLIST)
	@failed=0; \
	dir=$(CHECK_DIR)/selftest/hold_valid_without_reset; \
	mkdir -p $$dir; \
	tclsh tests/cases/hold_valid_without_reset.tcl $(CHECK_NETLIST) $$dir/netlist.v || exit 1; \
	$(call four_state_run,$$dir/netlist.v,$$dir); \
	$(call expect_failure,tests/cases/hold_valid_without_reset.tcl,$$dir); \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Reset fanout
# ------------------------------------------------------------------------------

# NETLIST is the flow's synthesized input unless given on the command line.
# The check reads the slow corner's Liberty files of the layout, which hold
# every logic cell and macro of that netlist.
RESET_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RESET_LIBS    := $(foreach tag,LVT SLVT, \
                     $(RESET_LIB_DIR)/asap7sc7p5t_AO_$(tag)_SS_nldm_211120.lib.gz \
                     $(RESET_LIB_DIR)/asap7sc7p5t_INVBUF_$(tag)_SS_nldm_220122.lib.gz \
                     $(RESET_LIB_DIR)/asap7sc7p5t_OA_$(tag)_SS_nldm_211120.lib.gz \
                     $(RESET_LIB_DIR)/asap7sc7p5t_SIMPLE_$(tag)_SS_nldm_211120.lib.gz \
                     $(RESET_LIB_DIR)/asap7sc7p5t_SEQ_$(tag)_SS_nldm_220123.lib) \
                 $(foreach ram,fakeram7_64x256 fakeram_256x128 fakeram7_256x32,$(RESET_LIB_DIR)/$(ram).lib)
RESET_TABLE   := scripts/reset_fanout.toml

.PHONY: reset-fanout

reset-fanout: $(NETLIST) scripts/check_reset_fanout.py $(RESET_TABLE)
	@mkdir -p $(CHECK_DIR)
	@echo "reset-fanout: $(NETLIST)"
	@start=$$(date +%s.%N); \
	python3 scripts/check_reset_fanout.py --allowed $(RESET_TABLE) $(NETLIST) $(RESET_LIBS) \
	    > $(CHECK_DIR)/reset_fanout.log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	cat $(CHECK_DIR)/reset_fanout.log; \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $(CHECK_DIR)/reset_fanout.log)" = "RESET FANOUT PASS" ]; then \
	    printf "reset-fanout: pass in %.1f s\n" $$seconds; \
	else \
	    printf "reset-fanout: FAIL in %.1f s, log in %s\n" $$seconds $(CHECK_DIR)/reset_fanout.log; exit 1; \
	fi
