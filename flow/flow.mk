# ------------------------------------------------------------------------------
# flow/flow.mk -- layout stages, checks of the final layout and sign-off
# ------------------------------------------------------------------------------

FLOW_DIR       := $(BUILD)/flow
STACK_DIR      := $(BUILD)/stack
NETLIST        ?= $(BUILD)/synth/$(TOP).v
SDC_FUNC       ?= constraints/$(TOP)_1ghz_func.sdc
FLOW_THREADS   := 8
OPENROAD       ?= openroad

export FLOW_DIR STACK_DIR NETLIST SDC_FUNC

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes. Its key is a
# hash of the previous stage's key, its script, the shared settings and its
# own inputs; the stage is skipped while its database exists under that key.
#   $(call run_stage,NAME,SCRIPT,PREVIOUS_KEY,INPUTS)
define run_stage
	@mkdir -p $(FLOW_DIR)
	@key=$$(cat $(3) $(2) flow/settings.tcl tools/layout_options.tcl $(4) | sha256sum | cut -c1-32); \
	if [ -f $(FLOW_DIR)/$(1).odb ] && [ "$$key" = "$$(cat $(FLOW_DIR)/$(1).key 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(FLOW_DIR)/$(1).key; \
	    echo "$(1): $(2)"; \
	    start=$$(date +%s); \
	    if ! THREADS=$(FLOW_THREADS) $(PNR) -exit $(2) > $(FLOW_DIR)/$(1).log 2>&1; then \
	        tail -20 $(FLOW_DIR)/$(1).log; echo "$(1): failed, see $(FLOW_DIR)/$(1).log"; exit 1; \
	    fi; \
	    grep -q "^saved $(1)$$" $(FLOW_DIR)/$(1).log || { echo "$(1): no database saved"; exit 1; }; \
	    echo "$(1): $$(( $$(date +%s) - start )) s"; \
	    echo $$key > $(FLOW_DIR)/$(1).key; \
	fi
endef

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: stack floorplan scan_swap pins pdn seed_place scan_stitch place cts route eco finish gds power-sources

STACK_INPUTS := flow/derive_stack.tcl \
                $(addprefix $(FLOW_HOME)/platforms/asap7/, lef/asap7_tech_1x_201209.lef \
                    KLayout/asap7.lyt KLayout/asap7.lyp drc/asap7.lydrc setRC.tcl \
                    openRoad/make_tracks.tcl)

stack:
	@mkdir -p $(STACK_DIR)
	@key=$$(cat $(STACK_INPUTS) | sha256sum | cut -c1-32); \
	if [ -f $(STACK_DIR)/asap7_tech_7layer.lef ] && [ "$$key" = "$$(cat $(STACK_DIR)/stack.key 2>/dev/null)" ]; then \
	    echo "stack: inputs unchanged"; \
	else \
	    rm -f $(STACK_DIR)/stack.key; \
	    tclsh flow/derive_stack.tcl $(STACK_DIR) && echo $$key > $(STACK_DIR)/stack.key; \
	fi

floorplan: stack
	@test -f $(NETLIST) || { echo "floorplan: no netlist $(NETLIST)"; exit 1; }
	$(call run_stage,1_floorplan,flow/floorplan.tcl,$(STACK_DIR)/stack.key,$(NETLIST))

scan_swap: floorplan
	$(call run_stage,2_scan_swap,flow/scan_swap.tcl,$(FLOW_DIR)/1_floorplan.key,)

pins: scan_swap
	$(call run_stage,3_pins,flow/pins.tcl,$(FLOW_DIR)/2_scan_swap.key,flow/pin_order.txt)

pdn: pins
	$(call run_stage,4_pdn,flow/pdn.tcl,$(FLOW_DIR)/3_pins.key,)

seed_place: pdn
	$(call run_stage,5_1_seed_place,flow/seed_place.tcl,$(FLOW_DIR)/4_pdn.key,)

scan_stitch: seed_place
	$(call run_stage,5_2_scan_stitch,flow/scan_stitch.tcl,$(FLOW_DIR)/5_1_seed_place.key,)

place: scan_stitch
	@test -f $(SDC_FUNC) || { echo "place: no constraints $(SDC_FUNC)"; exit 1; }
	$(call run_stage,6_4_repair_timing,flow/place.tcl,$(FLOW_DIR)/5_2_scan_stitch.key,$(SDC_FUNC) flow/spare_cells.tcl)

cts: place
	$(call run_stage,7_cts,flow/cts.tcl,$(FLOW_DIR)/6_4_repair_timing.key,$(SDC_FUNC) flow/scan_order.tcl)

route: cts
	$(call run_stage,8_route,flow/route.tcl,$(FLOW_DIR)/7_cts.key,)

eco: route
	$(call run_stage,9_eco,flow/eco.tcl,$(FLOW_DIR)/8_route.key,flow/reset_budgets.sdc)

finish: eco
	$(call run_stage,10_finish,flow/finish.tcl,$(FLOW_DIR)/9_eco.key,)

PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE    ?= /opt/eda/bin/python3
GDS_LEFS      := $(STACK_DIR)/asap7_tech_7layer.lef \
                 $(foreach tag,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                 $(foreach ram,fakeram7_64x256 fakeram_256x128 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(ram).lef)
GDS_CELLS     := $(foreach tag,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# The kit ships no layout of the SRAM macros, so they stay LEF views.
gds: finish
	$(PYTHON_EXE) flow/gds.py --tech $(STACK_DIR)/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	    --allow-empty 'fakeram*' --def $(FLOW_DIR)/final.def --out $(FLOW_DIR)/final.gds

# The committed feed points follow the grid of the last layout run.
power-sources: pdn
	cp $(FLOW_DIR)/power_sources.toml flow/power_sources.toml

# ------------------------------------------------------------------------------
# Checks and picture
# ------------------------------------------------------------------------------

.PHONY: ci-place check-floorplan check-floorplan-selftest check-outline-selftest check-unchained-selftest \
        ci-unclocked-selftest stack-selftest picture

ci-place: place
	CHECK_STAGE=6_1_global_place THREADS=$(FLOW_THREADS) $(PNR) -exit flow/ci_checks.tcl > $(FLOW_DIR)/ci_checks.log 2>&1 \
	    || { grep -E '^FAULT|ci checks' $(FLOW_DIR)/ci_checks.log; exit 1; }
	@grep -E 'ci checks' $(FLOW_DIR)/ci_checks.log
	$(MAKE) --no-print-directory check-floorplan

check-floorplan:
	THREADS=$(FLOW_THREADS) $(OPENROAD) -exit scripts/check_floorplan.tcl

# The checker must fail on a pin order that swaps the AXI read interfaces.
check-floorplan-selftest:
	@if PIN_ORDER=tests/cases/pin_order_swapped.txt THREADS=$(FLOW_THREADS) $(OPENROAD) -exit scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/check_floorplan_selftest.log 2>&1; then \
	    echo "check_floorplan passed a swapped pin order"; exit 1; \
	else \
	    grep -m3 '^MISS' $(FLOW_DIR)/check_floorplan_selftest.log; echo "check_floorplan fails on the bad case, as it must"; \
	fi

# The checker must fail on the outline of the first layout, whose width is
# 1.728 um short of 1.2 times its height.
check-outline-selftest:
	@if OUTLINE_DEF=tests/cases/outline_first_layout.def THREADS=$(FLOW_THREADS) $(OPENROAD) -exit scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/check_outline_selftest.log 2>&1; then \
	    echo "check_floorplan passed the first layout's outline"; exit 1; \
	elif grep -q '^MISS aspect' $(FLOW_DIR)/check_outline_selftest.log; then \
	    grep -m1 '^MISS aspect' $(FLOW_DIR)/check_outline_selftest.log; echo "check_floorplan fails on the bad outline, as it must"; \
	else \
	    tail -3 $(FLOW_DIR)/check_outline_selftest.log; echo "check_floorplan failed on the bad outline for another reason"; exit 1; \
	fi

# The checker leaves out the spare flip-flops by name alone, so it must fail on
# a functional scan flip-flop taken off its chain and wired as a spare, SI and
# clock on a spare tie (tests/cases/flop_wired_as_spare.tcl).
check-unchained-selftest:
	@CASE_DB=$(FLOW_DIR)/6_4_repair_timing.odb CASE_DEF_OUT=$(FLOW_DIR)/selftest_unchained.def \
	    $(PNR) -exit tests/cases/flop_wired_as_spare.tcl > $(FLOW_DIR)/check_unchained_case.log 2>&1 \
	    || { tail -3 $(FLOW_DIR)/check_unchained_case.log; echo "check-unchained-selftest: no bad case written"; exit 1; }
	@if PLACED_DEF=$(FLOW_DIR)/selftest_unchained.def THREADS=$(FLOW_THREADS) $(OPENROAD) -exit scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/check_unchained_selftest.log 2>&1; then \
	    echo "check_floorplan passed a functional flip-flop on no chain"; exit 1; \
	elif grep -q '^MISS 1 scan flip-flops are on no chain' $(FLOW_DIR)/check_unchained_selftest.log; then \
	    grep -m1 '^MISS 1 scan' $(FLOW_DIR)/check_unchained_selftest.log; echo "check_floorplan fails on the bad case, as it must"; \
	else \
	    tail -3 $(FLOW_DIR)/check_unchained_selftest.log; echo "check_floorplan failed on the bad case for another reason"; exit 1; \
	fi

# The landing checks leave out the clock pins of spare flip-flops by name
# alone, so they must fail on the same case made from the stage that ci-place
# checks: one unclocked register besides the spares.
ci-unclocked-selftest:
	@CASE_DB=$(FLOW_DIR)/6_1_global_place.odb CASE_DB_OUT=$(FLOW_DIR)/selftest_unclocked.odb \
	    $(PNR) -exit tests/cases/flop_wired_as_spare.tcl > $(FLOW_DIR)/ci_unclocked_case.log 2>&1 \
	    || { tail -3 $(FLOW_DIR)/ci_unclocked_case.log; echo "ci-unclocked-selftest: no bad case written"; exit 1; }
	@if CHECK_STAGE=selftest_unclocked THREADS=$(FLOW_THREADS) $(PNR) -exit flow/ci_checks.tcl \
	    > $(FLOW_DIR)/ci_unclocked_selftest.log 2>&1; then \
	    echo "ci_checks passed a functional flip-flop with a tied clock"; exit 1; \
	elif grep -q '^FAULT check_setup: 1 unclocked register/latch pins besides' $(FLOW_DIR)/ci_unclocked_selftest.log; then \
	    grep -m1 '^FAULT check_setup: 1 unclocked' $(FLOW_DIR)/ci_unclocked_selftest.log; echo "ci_checks fails on the bad case, as it must"; \
	else \
	    tail -3 $(FLOW_DIR)/ci_unclocked_selftest.log; echo "ci_checks failed on the bad case for another reason"; exit 1; \
	fi

# The flow's spare check must stop on a spare inverter whose output drives a net.
.PHONY: spare-cells-selftest
spare-cells-selftest:
	@if CASE_DB=$(FLOW_DIR)/6_4_repair_timing.odb THREADS=$(FLOW_THREADS) $(PNR) -exit tests/cases/spare_output_used.tcl \
	    > $(FLOW_DIR)/spare_cells_selftest.log 2>&1; then \
	    echo "the spare check passed a spare whose output drives a net"; exit 1; \
	elif grep -q 'spare cells: spare_00_INVx1_0/Y drives spare_00_tie_net' $(FLOW_DIR)/spare_cells_selftest.log; then \
	    grep -m1 -o 'spare cells: spare_00_INVx1_0/Y drives spare_00_tie_net' $(FLOW_DIR)/spare_cells_selftest.log; \
	    echo "the spare check fails on the bad case, as it must"; \
	else \
	    tail -3 $(FLOW_DIR)/spare_cells_selftest.log; echo "the spare check failed on the bad case for another reason"; exit 1; \
	fi

# The stack check must fail on a derived RC file that keeps V7.
stack-selftest:
	@if tclsh flow/derive_stack.tcl -check $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	    tests/cases/stack_setRC_keeps_v7.tcl > /dev/null; then \
	    echo "derive_stack passed a file that keeps V7"; exit 1; \
	else \
	    echo "derive_stack fails on the bad case, as it must"; \
	fi

# Cells coloured by unit, laid under the macros, straps, spare clusters and
# legend, and kept to a small palette for the README
picture:
	$(PYTHON_EXE) flow/picture.py --def $(FLOW_DIR)/final.def --lef $(GDS_LEFS) \
	    --settings flow/settings.tcl --out $(FLOW_DIR)/layout.mvg
	magick mvg:$(FLOW_DIR)/layout.mvg +dither -colors 64 -strip PNG8:doc/layout.png
	@ls -l doc/layout.png

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: signoff-run signoff-run-1ghz

# The whole sign-off of each grade on the same final layout, both modes and
# every corner. One run with its timing sessions took about 20 GB.
SIGNOFF_OUT      ?= $(BUILD)/signoff_full
SIGNOFF_OUT_1GHZ ?= $(BUILD)/signoff_1ghz
SIGNOFF_ARGS     ?=

signoff-run: gds bench-src
	signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

signoff-run-1ghz: gds bench-src
	signoff run signoff/$(TOP)_1ghz.toml --out $(SIGNOFF_OUT_1GHZ) $(SIGNOFF_ARGS)

# ------------------------------------------------------------------------------
# Checks of the final layout
# ------------------------------------------------------------------------------

.PHONY: layout-checks check-straps check-straps-selftest utilization slvt-share slvt-share-selftest

STRAP_CHECK = $(PYTHON_EXE) scripts/check_straps.py --tech $(STACK_DIR)/asap7.lyt \
              --kit-tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
              --tech-lef $(STACK_DIR)/asap7_tech_7layer.lef --tracks $(STACK_DIR)/make_tracks.tcl

layout-checks: check-straps utilization slvt-share clock-report

check-straps:
	$(STRAP_CHECK) --gds $(FLOW_DIR)/final.gds

# The strap check must fail on a layout with dense M7 straps and M8 and V7 shapes.
check-straps-selftest: stack
	@if $(STRAP_CHECK) --gds tests/cases/straps_on_removed_layers.gds.txt > $(FLOW_DIR)/check_straps_selftest.log 2>&1; then \
	    echo "check_straps passed a bad layout"; exit 1; \
	else \
	    grep -E 'shapes|straps' $(FLOW_DIR)/check_straps_selftest.log; echo "check_straps fails on the bad case, as it must"; \
	fi

utilization:
	THREADS=$(FLOW_THREADS) $(OPENROAD) -exit scripts/utilization.tcl

slvt-share:
	THREADS=$(FLOW_THREADS) $(OPENROAD) -exit scripts/slvt_share.tcl

# The share check must fail on a layout that is three quarters SLVT.
slvt-share-selftest:
	@if LAYOUT_DEF=tests/cases/slvt_heavy.def THREADS=$(FLOW_THREADS) $(OPENROAD) -exit scripts/slvt_share.tcl \
	    > $(FLOW_DIR)/slvt_share_selftest.log 2>&1; then \
	    echo "slvt_share passed a bad layout"; exit 1; \
	else \
	    grep -E '^SLVT' $(FLOW_DIR)/slvt_share_selftest.log; echo "slvt_share fails on the bad case, as it must"; \
	fi

.PHONY: clock-report clock-report-selftest hold-classes

# Hold cells of the final layout by the class of their endpoint
hold-classes:
	THREADS=$(FLOW_THREADS) $(PNR) -exit scripts/hold_classes.tcl

# One session for each mode and corner, on the parasitics of the sign-off run
SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics

# A session passes only when its log ends in the pass line, so a crash or a
# missing input fails the report.
clock-report:
	@failed=0; \
	for mode in func shift; do for corner in slow typical fast; do \
	    log=$(FLOW_DIR)/clock_report_$${mode}_$$corner.log; \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner SPEF_DIR=$(SPEF_DIR) THREADS=$(FLOW_THREADS) \
	        $(OPENROAD) -exit scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(clk_|OVER|Error)' $$log; \
	    tail -1 $$log | grep -q '^clock report: pass$$' || failed=1; \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "clock report: pass"; else echo "clock report: FAIL"; exit 1; fi

# The report must fail where the constraints bound the clock slew at 10 ps,
# and where the spread targets are 5 ps.
clock-report-selftest:
	@if CLOCK_MODE=func CLOCK_CORNER=slow SPEF_DIR=$(SPEF_DIR) CLOCK_SDC_EXTRA=tests/cases/clock_slew_limit_10ps.sdc \
	    THREADS=$(FLOW_THREADS) $(OPENROAD) -exit scripts/clock_report.tcl > $(FLOW_DIR)/clock_report_selftest.log 2>&1; then \
	    echo "clock_report passed a slew over its limit"; exit 1; \
	else \
	    grep -m3 -E '^OVER|^clock report' $(FLOW_DIR)/clock_report_selftest.log; echo "clock_report fails on the bad case, as it must"; \
	fi
	@if CLOCK_MODE=func CLOCK_CORNER=slow SPEF_DIR=$(SPEF_DIR) CLOCK_TARGETS_EXTRA=tests/cases/clock_spread_target_5ps.txt \
	    THREADS=$(FLOW_THREADS) $(OPENROAD) -exit scripts/clock_report.tcl > $(FLOW_DIR)/clock_report_spread_selftest.log 2>&1; then \
	    echo "clock_report passed a spread over its target"; exit 1; \
	elif ! grep -q '^clock report: FAIL.* spread .* over its target of 5 ps' $(FLOW_DIR)/clock_report_spread_selftest.log; then \
	    tail -3 $(FLOW_DIR)/clock_report_spread_selftest.log; echo "clock_report failed, but not on the spread"; exit 1; \
	else \
	    grep -E '^clk_|^clock report' $(FLOW_DIR)/clock_report_spread_selftest.log; echo "clock_report fails on the bad case, as it must"; \
	fi

# The routed layout with every layer, cut to a small palette picture for the
# run records.
.PHONY: picture-route
picture-route:
	QT_QPA_PLATFORM=offscreen THREADS=$(FLOW_THREADS) $(OPENROAD) -exit flow/picture_route.tcl
	magick $(FLOW_DIR)/layout_route_full.png -resize 700x -colors 64 runs/layout_routed.png
	@ls -l runs/layout_routed.png
