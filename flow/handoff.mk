# ------------------------------------------------------------------------------
# flow/handoff.mk -- hand-off views of the routed block and their checks
# ------------------------------------------------------------------------------

HANDOFF_FLOW_DIR := $(FLOW_DIR)
HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 4
# mode_corner of each timing model
HANDOFF_MODELS  := func_SS func_TT func_FF shift_SS
STACK_FILES     := asap7_tech_7layer.lef asap7.lyt asap7.lyp asap7.lydrc setRC.tcl make_tracks.tcl

export HANDOFF_DIR

.PHONY: handoff check-handoff check-handoff-selftest compare-models check-stack compare-abstracts compare-abstracts-selftest

# ==============================================================================
# Views
# ==============================================================================

# Each timing model is written in a run of its own, since one run with
# several corners loaded mixes their clock-to-output times.
handoff:
	@for view in final.odb final.gds; do \
	    test -f $(HANDOFF_FLOW_DIR)/$$view || { echo "handoff: no $(HANDOFF_FLOW_DIR)/$$view"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_DIR)/stack
	cp $(HANDOFF_FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(HANDOFF_FLOW_DIR)/final.def $(HANDOFF_DIR)/$(TOP).def
	$(STRAP_CHECK) --gds $(HANDOFF_DIR)/$(TOP).gds
	@start=$$(date +%s); \
	FLOW_DIR=$(HANDOFF_FLOW_DIR) THREADS=$(HANDOFF_THREADS) $(PNR) -exit flow/handoff_views.tcl > $(HANDOFF_DIR)/views.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/views.log; echo "handoff: views failed"; exit 1; }; \
	echo "handoff: abstract, netlists and parasitics in $$(( $$(date +%s) - start )) s"
	@for model in $(HANDOFF_MODELS); do \
	    start=$$(date +%s); \
	    FLOW_DIR=$(HANDOFF_FLOW_DIR) HANDOFF_MODE=$${model%_*} HANDOFF_CORNER=$${model#*_} THREADS=$(HANDOFF_THREADS) \
	        $(PNR) -exit flow/handoff_liberty.tcl > $(HANDOFF_DIR)/liberty_$$model.log 2>&1 \
	        || { tail -20 $(HANDOFF_DIR)/liberty_$$model.log; echo "handoff: model $$model failed"; exit 1; }; \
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

# Port slacks of each model at chip level against flat timing of the block
compare-models:
	@failed=0; \
	for model in $(HANDOFF_MODELS); do \
	    rm -f $(HANDOFF_DIR)/compare_$${model}_*.log; \
	    for side in flat model; do \
	        log=$(HANDOFF_DIR)/compare_$${model}_$$side.log; \
	        FLOW_DIR=$(HANDOFF_FLOW_DIR) COMPARE_SIDE=$$side COMPARE_MODE=$${model%_*} COMPARE_CORNER=$${model#*_} THREADS=$(HANDOFF_THREADS) \
	            $(PNR) -exit scripts/compare_models.tcl > $$log 2>&1 || { failed=1; tail -3 $$log; break; }; \
	    done; \
	    grep -E '^(FAULT|func|shift|compare models)' $(HANDOFF_DIR)/compare_$${model}_model.log; \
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
ABSTRACT_OLD       ?= $(RELEASE_2_0_DIR)/build/handoff
ABSTRACT_NEW       ?= $(HANDOFF_DIR)

RELEASE_MAKE       := env -u FLOW_DIR -u STACK_DIR -u NETLIST -u SDC_FUNC -u HANDOFF_DIR \
                      $(MAKE) --no-print-directory

.PHONY: release-1-1-views release-2-0-views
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
