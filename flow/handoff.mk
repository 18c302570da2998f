# ------------------------------------------------------------------------------
# flow/handoff.mk -- hand-off views of the routed block and their checks
# ------------------------------------------------------------------------------

HANDOFF_FLOW_DIR := $(FLOW_DIR)
HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 4
# mode_corner of each timing model
HANDOFF_MODELS  := func_SS func_TT func_FF shift_SS shift_TT shift_FF
HANDOFF_SDCS    := func 1ghz_func shift
STACK_FILES     := asap7_tech_7layer.lef asap7.lyt asap7.lyp asap7.lydrc setRC.tcl make_tracks.tcl

export HANDOFF_DIR

.PHONY: handoff check-handoff check-handoff-selftest compare-models compare-models-selftest check-stack compare-abstracts compare-abstracts-selftest

# ==============================================================================
# Views
# ==============================================================================

# Each timing model is written in a run of its own, since one run with
# several corners loaded mixes their clock-to-output times. The constraints are
# read less their driving cells, so that no driver of the block's own counts
# into the arcs. The 1.0 GHz functional constraints give the same models as
# the 800 MHz ones and serve only the comparison.
handoff:
	@for view in final.odb final.gds; do \
	    test -f $(HANDOFF_FLOW_DIR)/$$view || { echo "handoff: no $(HANDOFF_FLOW_DIR)/$$view"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_DIR)/stack
	cp $(HANDOFF_FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(HANDOFF_FLOW_DIR)/final.def $(HANDOFF_DIR)/$(TOP).def
	$(STRAP_CHECK) --gds $(HANDOFF_DIR)/$(TOP).gds
	@for sdc in $(HANDOFF_SDCS); do \
	    grep -v '^[[:space:]]*set_driving_cell\b' constraints/$(TOP)_$$sdc.sdc > $(HANDOFF_DIR)/$(TOP)_$${sdc}_views.sdc; \
	done
	@start=$$(date +%s); \
	FLOW_DIR=$(HANDOFF_FLOW_DIR) THREADS=$(HANDOFF_THREADS) $(PNR) -exit flow/handoff_views.tcl > $(HANDOFF_DIR)/views.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/views.log; echo "handoff: views failed"; exit 1; }; \
	echo "handoff: abstract, netlists and parasitics in $$(( $$(date +%s) - start )) s"
	@for model in $(HANDOFF_MODELS); do \
	    start=$$(date +%s); \
	    work=$(HANDOFF_DIR)/models/$(TOP)_$$model; \
	    FLOW_DIR=$(HANDOFF_FLOW_DIR) HANDOFF_MODE=$${model%_*} HANDOFF_CORNER=$${model#*_} THREADS=$(HANDOFF_THREADS) \
	        $(PNR) -exit flow/handoff_liberty.tcl > $(HANDOFF_DIR)/liberty_$$model.log 2>&1 \
	        || { tail -20 $(HANDOFF_DIR)/liberty_$$model.log; echo "handoff: model $$model failed"; exit 1; }; \
	    python3 flow/model_arcs.py $$work.written $(HANDOFF_DIR)/$(TOP)_$$model.lib \
	        --session $$work.session --constraints $(HANDOFF_DIR)/$(TOP)_$${model%_*}_views.sdc \
	        >> $(HANDOFF_DIR)/liberty_$$model.log 2>&1 \
	        || { tail -5 $(HANDOFF_DIR)/liberty_$$model.log; echo "handoff: arcs of model $$model failed"; exit 1; }; \
	    echo "handoff: model $$model in $$(( $$(date +%s) - start )) s"; \
	done
	cp constraints/$(TOP)_func.sdc constraints/$(TOP)_1ghz_func.sdc constraints/$(TOP)_shift.sdc flow/pin_order.txt $(HANDOFF_DIR)/
	cp flow/derive_stack.tcl $(addprefix $(STACK_DIR)/,$(STACK_FILES)) $(HANDOFF_DIR)/stack/
	@ls -l $(HANDOFF_DIR)

# ==============================================================================
# Read-back checks
# ==============================================================================

# Eight copies of the abstract and the models at chip level
check-handoff:
	@THREADS=$(HANDOFF_THREADS) $(PNR) -exit scripts/check_handoff.tcl > $(HANDOFF_DIR)/check_handoff.log 2>&1; \
	status=$$?; \
	grep -E '^(MISS|u_[0-9]|model|block|[0-9]+ signal|check handoff|Error)' $(HANDOFF_DIR)/check_handoff.log; \
	exit $$status

# The check must fail where one copy sits 5 um off the supply grid.
check-handoff-selftest:
	@if HANDOFF_PLACEMENT=tests/cases/handoff_off_grid.txt THREADS=$(HANDOFF_THREADS) \
	    $(PNR) -exit scripts/check_handoff.tcl > $(HANDOFF_DIR)/check_handoff_selftest.log 2>&1; then \
	    echo "check_handoff passed a copy off the grid"; exit 1; \
	elif grep -q '^MISS u_2 .* off the chip' $(HANDOFF_DIR)/check_handoff_selftest.log; then \
	    grep -E '^MISS u_2|^u_2|^check handoff' $(HANDOFF_DIR)/check_handoff_selftest.log; \
	    echo "check_handoff fails on the copy off the grid, as it must"; \
	else \
	    tail -5 $(HANDOFF_DIR)/check_handoff_selftest.log; \
	    echo "check_handoff failed on the bad case for another reason"; exit 1; \
	fi

# Port slacks of each model at chip level against flat timing of the block,
# under each set of constraints (constraints/model)
COMPARE_RUNS := func/func_SS func/func_TT func/func_FF shift/shift_SS shift/shift_TT shift/shift_FF \
                1ghz_func/func_SS 1ghz_func/func_TT 1ghz_func/func_FF

# $(call compare_run,CONSTRAINTS,MODEL_CORNER,MODEL_FILE,COMPARE_DIR)
define compare_run
	for side in flat model; do \
	    FLOW_DIR=$(HANDOFF_FLOW_DIR) COMPARE_SIDE=$$side COMPARE_CONSTRAINTS=$(1) COMPARE_CORNER=$$(echo $(2) | sed 's/.*_//') \
	    COMPARE_MODEL=$(3) COMPARE_DIR=$(4) THREADS=$(HANDOFF_THREADS) \
	        $(PNR) -exit scripts/compare_models.tcl > $(4)/$(1)_$(2)_$$side.log 2>&1 || break; \
	done
endef

compare-models:
	@mkdir -p $(HANDOFF_DIR)/compare
	@failed=0; \
	for run in $(COMPARE_RUNS); do \
	    constraints=$${run%/*}; model=$${run#*/}; \
	    $(call compare_run,$${constraints},$${model},$(HANDOFF_DIR)/$(TOP)_$${model}.lib,$(HANDOFF_DIR)/compare); \
	    log=$(HANDOFF_DIR)/compare/$${constraints}_$${model}_model.log; \
	    test -f $$log || log=$(HANDOFF_DIR)/compare/$${constraints}_$${model}_flat.log; \
	    grep -E '^(FAULT|MISS|func|shift|1ghz_func|compare models|Error)' $$log || tail -3 $$log; \
	    grep -q '^compare models: pass' $$log || failed=$$((failed + 1)); \
	done; \
	echo "compare-models: $$failed of $(words $(COMPARE_RUNS)) runs failed"; \
	test $$failed -eq 0

# The comparison must fail on a copy of the functional SS model with one arc
# moved, at a budget port to either side and at a reset pin to the optimistic
# side, and on that row alone. Each case file lists the moved arcs, the row
# and the side.
COMPARE_SELFTEST_CASES := model_budget_optimistic model_budget_pessimistic model_reset_optimistic
COMPARE_SELFTEST_DIR   := $(HANDOFF_DIR)/compare_selftest

compare-models-selftest:
	@mkdir -p $(COMPARE_SELFTEST_DIR)
	@failed=0; \
	for case in $(COMPARE_SELFTEST_CASES); do \
	    moves=$$(awk '$$1 == "move" {printf " --move %s %s %s %s", $$2, $$3, $$4, $$5}' tests/cases/$$case.txt); \
	    expected=$$(awk '$$1 == "miss" {$$1 = ""; sub(/^ +/, ""); print}' tests/cases/$$case.txt); \
	    direction=$$(awk '$$1 == "side" {print $$2}' tests/cases/$$case.txt); \
	    if [ -z "$$moves" ] || [ -z "$$expected" ] || [ -z "$$direction" ]; then echo "$$case: no move, miss or side in the case"; failed=1; continue; fi; \
	    python3 flow/model_arcs.py $(HANDOFF_DIR)/$(TOP)_func_SS.lib $(COMPARE_SELFTEST_DIR)/$$case.lib $$moves \
	        || { failed=1; continue; }; \
	    $(call compare_run,func,func_SS,$(COMPARE_SELFTEST_DIR)/$$case.lib,$(COMPARE_SELFTEST_DIR)); \
	    log=$(COMPARE_SELFTEST_DIR)/func_func_SS_model.log; \
	    cp $$log $(COMPARE_SELFTEST_DIR)/$$case.log; \
	    if grep -q '^compare models: pass' $$log; then \
	        echo "$$case: compare_models passed the moved arc"; failed=1; \
	    elif [ "$$(grep -c '^MISS' $$log)" = 1 ] && grep -F "MISS $$expected: model" $$log | grep -q " ps $$direction,"; then \
	        grep -E '^(MISS|compare models)' $$log; \
	        echo "$$case: compare_models fails on the moved arc, as it must"; \
	    else \
	        grep -E '^(FAULT|MISS|compare models|Error)' $$log | head -5; \
	        echo "$$case: compare_models failed for another reason"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

# The stack script on a clean copy of the kit files against the stack in use
check-stack:
	scripts/check_stack.sh $(STACK_DIR) $(STACK_INPUTS)

# ==============================================================================
# Views of earlier releases
# ==============================================================================

# A release keeps every pin and the outline of the one before it, so that the
# chip floorplan needs no change. An earlier release's views are built from its
# commit in a clone under the build folder, with its own flow and defaults, so
# the flow's exported settings are left out of its make.
RELEASE_1_1_COMMIT := 774dc6b
RELEASE_1_1_DIR    := $(BUILD)/release_1_1
RELEASE_2_0_COMMIT := cbb640a
RELEASE_2_0_DIR    := $(BUILD)/release_2_0
RELEASE_3_0_COMMIT := 381d72e
RELEASE_3_0_DIR    := $(BUILD)/release_3_0
ABSTRACT_OLD       ?= $(RELEASE_3_0_DIR)/build/handoff
ABSTRACT_NEW       ?= $(HANDOFF_DIR)

RELEASE_MAKE       := env -u FLOW_DIR -u STACK_DIR -u NETLIST -u SDC_FUNC -u HANDOFF_DIR \
                      $(MAKE) --no-print-directory

.PHONY: release-1-1-views release-2-0-views release-3-0-views
release-1-1-views:
	rm -rf $(RELEASE_1_1_DIR)
	git clone --quiet --no-checkout . $(RELEASE_1_1_DIR)
	git -C $(RELEASE_1_1_DIR) checkout --quiet $(RELEASE_1_1_COMMIT)
	$(RELEASE_MAKE) -C $(RELEASE_1_1_DIR) synth
	$(RELEASE_MAKE) -C $(RELEASE_1_1_DIR) eco-gds
	$(RELEASE_MAKE) -C $(RELEASE_1_1_DIR) handoff

release-2-0-views:
	rm -rf $(RELEASE_2_0_DIR)
	git clone --quiet --no-checkout . $(RELEASE_2_0_DIR)
	git -C $(RELEASE_2_0_DIR) checkout --quiet $(RELEASE_2_0_COMMIT)
	$(RELEASE_MAKE) -C $(RELEASE_2_0_DIR) synth
	$(RELEASE_MAKE) -C $(RELEASE_2_0_DIR) gds
	$(RELEASE_MAKE) -C $(RELEASE_2_0_DIR) handoff

# Release 3.1 changed only metal of the 3.0 layout and kept its abstract, so
# the views of release 3.0 stand for both.
release-3-0-views:
	rm -rf $(RELEASE_3_0_DIR)
	git clone --quiet --no-checkout . $(RELEASE_3_0_DIR)
	git -C $(RELEASE_3_0_DIR) checkout --quiet $(RELEASE_3_0_COMMIT)
	$(RELEASE_MAKE) -C $(RELEASE_3_0_DIR) synth
	$(RELEASE_MAKE) -C $(RELEASE_3_0_DIR) gds
	$(RELEASE_MAKE) -C $(RELEASE_3_0_DIR) handoff

compare-abstracts:
	python3 scripts/compare_abstracts.py $(ABSTRACT_OLD)/$(TOP).lef $(ABSTRACT_NEW)/$(TOP).lef \
	    $(ABSTRACT_OLD)/$(TOP).def $(ABSTRACT_NEW)/$(TOP).def

# The comparison must fail on an abstract with one pin shape moved by one
# M3 track.
compare-abstracts-selftest:
	@mkdir -p $(BUILD)/compare_abstracts_selftest
	@awk '/^ *PIN /{pin++} pin==5 && /RECT/ && !done {$$2 = $$2 + 0.072; $$4 = $$4 + 0.072; done=1} {print}' \
	    $(ABSTRACT_OLD)/$(TOP).lef > $(BUILD)/compare_abstracts_selftest/moved.lef
	@if python3 scripts/compare_abstracts.py $(ABSTRACT_OLD)/$(TOP).lef $(BUILD)/compare_abstracts_selftest/moved.lef \
	    $(ABSTRACT_OLD)/$(TOP).def $(ABSTRACT_OLD)/$(TOP).def; then \
	    echo "compare_abstracts passed a moved pin"; exit 1; \
	else \
	    echo "compare_abstracts fails on the moved pin, as it must"; \
	fi
