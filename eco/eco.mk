# ------------------------------------------------------------------------------
# eco/eco.mk -- release 3.1, serial_build as a spare-cell metal ECO
# ------------------------------------------------------------------------------

ECO_DIR        := $(BUILD)/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_PATCH      := eco/serial_build.patch
ECO_FLOW_DIR   := $(ECO_DIR)/flow
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_SYNTH      := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_NAMED      := $(ECO_SYNTH_DIR)/$(TOP).named.v
ECO_CONFIGS    := signoff/$(TOP)_eco.toml signoff/$(TOP)_1ghz_eco.toml
ECO_RTL_FILES  := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SOURCES    := $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/macros/*.v model/*.sv))

.PHONY: eco-src eco-synth eco-route eco-gds eco-function eco-function-1ghz eco-signoff-run \
        eco-signoff-run-1ghz eco-signoff-runs eco-layout-checks eco-scan eco-four-state eco-base-check \
        eco-base-compare eco-base-check-selftest eco-chain-selftest eco-masks eco-masks-selftest

# ==============================================================================
# Patched sources
# ==============================================================================

# rtl/, tb/ and model/ stay those of release 3.0. The patch is applied to a
# copy of them, and fails if any hunk does not apply exactly.
$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; rm -rf $(ECO_SRC); exit 1; }
	@cat $(ECO_DIR)/patch.log
	touch $@

eco-src: $(ECO_SRC)/applied

# Registers that release 3.0 also has take its names, whose suffixes give the
# flip-flop kind that synthesis inferred, so that the equivalence check pairs
# them by name.
eco-synth: synth eco-src
	$(MAKE) --no-print-directory synth BUILD=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)"
	python3 eco/match_register_names.py $(NETLIST) $(ECO_SYNTH) $(ECO_NAMED)

# ==============================================================================
# Layout
# ==============================================================================

# The stage starts from the routed database of release 3.0, as the release
# flow rebuilds it, and writes the 3.1 layout into a folder of its own.
ECO_KEY_INPUTS := eco/serial_build.tcl flow/settings.tcl tools/layout_options.tcl $(FLOW_DIR)/10_finish.key \
                  $(FLOW_DIR)/scan_chains.txt $(ECO_NAMED)

eco-route: finish eco-synth
	@mkdir -p $(ECO_FLOW_DIR)
	@key=$$(cat $(ECO_KEY_INPUTS) | sha256sum | cut -c1-32); \
	if [ -f $(ECO_FLOW_DIR)/final.odb ] && [ "$$key" = "$$(cat $(ECO_FLOW_DIR)/final.key 2>/dev/null)" ]; then \
	    echo "eco: inputs unchanged"; \
	else \
	    rm -f $(ECO_FLOW_DIR)/final.key; \
	    start=$$(date +%s); \
	    if ! ECO_START_DIR=$(abspath $(FLOW_DIR)) ECO_OUT_DIR=$(abspath $(ECO_FLOW_DIR)) \
	        ECO_REGISTER_NAMES=$(abspath $(ECO_NAMED)) THREADS=$(FLOW_THREADS) \
	        $(PNR) -exit eco/serial_build.tcl > $(ECO_FLOW_DIR)/eco.log 2>&1; then \
	        tail -30 $(ECO_FLOW_DIR)/eco.log; echo "eco: failed, see $(ECO_FLOW_DIR)/eco.log"; exit 1; \
	    fi; \
	    grep -q "^saved eco$$" $(ECO_FLOW_DIR)/eco.log || { echo "eco: no database saved"; exit 1; }; \
	    echo "eco: $$(( $$(date +%s) - start )) s"; \
	    echo $$key > $(ECO_FLOW_DIR)/final.key; \
	fi
	@grep -E '^(spare|tap|chain|nets|route|hold|setup)' $(ECO_FLOW_DIR)/eco.log || true

# The GDS is written again only when the DEF changes, so that a sign-off run
# that reads it is never given a file being written.
eco-gds: eco-route
	@if [ ! -f $(ECO_FLOW_DIR)/final.gds ] || [ $(ECO_FLOW_DIR)/final.def -nt $(ECO_FLOW_DIR)/final.gds ]; then \
	    $(PYTHON_EXE) flow/gds.py --tech $(STACK_DIR)/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	        --allow-empty 'fakeram*' --def $(ECO_FLOW_DIR)/final.def --out $(ECO_FLOW_DIR)/final.gds; \
	else \
	    echo "eco-gds: $(ECO_FLOW_DIR)/final.gds is newer than its DEF"; \
	fi

# The start of the ECO is the release 3.0 layout that make rebuilt, and its
# DEF must equal the one of release 3.0 (eco/base_def.sha256).
ECO_BASE_DEF ?= $(FLOW_DIR)/final.def

eco-base-check: finish
	@$(MAKE) --no-print-directory eco-base-compare

eco-base-compare:
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_BASE_DEF) | cut -d' ' -f1 > $(ECO_DIR)/base_def.sha256.now
	@if cmp -s eco/base_def.sha256 $(ECO_DIR)/base_def.sha256.now; then \
	    echo "eco-base-check: $(ECO_BASE_DEF) equals the final DEF of release 3.0 ($$(cat eco/base_def.sha256))"; \
	else \
	    echo "eco-base-check: $(ECO_BASE_DEF) $$(cat $(ECO_DIR)/base_def.sha256.now) differs from release 3.0 $$(cat eco/base_def.sha256)"; \
	    exit 1; \
	fi

# The comparison must fail on the base DEF with one cell moved.
eco-base-check-selftest: finish
	@mkdir -p $(ECO_DIR)/base_selftest
	@awk '/^ *- u_registers.control_enable/ && !done {sub(/\( [0-9]+/, "( 0"); done=1} {print}' $(FLOW_DIR)/final.def \
	    > $(ECO_DIR)/base_selftest/final.def
	@if cmp -s $(FLOW_DIR)/final.def $(ECO_DIR)/base_selftest/final.def; then echo "the case changes nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory eco-base-compare ECO_BASE_DEF=$(ECO_DIR)/base_selftest/final.def \
	    > $(ECO_DIR)/base_selftest/check.log 2>&1; then \
	    cat $(ECO_DIR)/base_selftest/check.log; echo "eco-base-check passed a moved cell"; exit 1; \
	else \
	    grep -m1 differs $(ECO_DIR)/base_selftest/check.log; echo "eco-base-check fails on the moved cell, as it must"; \
	fi

# The ECO stage must stop where the register would join a chain that is
# already of the longer length (chain 1), which unbalances the chains.
eco-chain-selftest: finish eco-synth
	@mkdir -p $(ECO_DIR)/chain_selftest
	@if ECO_STITCH_CHAIN=1 ECO_START_DIR=$(abspath $(FLOW_DIR)) ECO_OUT_DIR=$(abspath $(ECO_DIR)/chain_selftest) \
	    ECO_REGISTER_NAMES=$(abspath $(ECO_NAMED)) THREADS=$(FLOW_THREADS) \
	    $(PNR) -exit eco/serial_build.tcl > $(ECO_DIR)/chain_selftest/eco.log 2>&1; then \
	    echo "the ECO stage passed unbalanced chains"; exit 1; \
	elif grep -q 'clk_fab chains unbalanced' $(ECO_DIR)/chain_selftest/eco.log; then \
	    grep -m1 -o 'clk_fab chains unbalanced.*' $(ECO_DIR)/chain_selftest/eco.log; \
	    echo "the ECO stage stops on the unbalanced chains, as it must"; \
	else \
	    tail -3 $(ECO_DIR)/chain_selftest/eco.log; echo "the ECO stage failed for another reason"; exit 1; \
	fi

# ==============================================================================
# Checks
# ==============================================================================

# Sign-off's function checks of the patched copy
eco-function: eco-src
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench,coverage,mutants --out $(ECO_DIR)/function

eco-function-1ghz: eco-src
	signoff run signoff/$(TOP)_1ghz_eco.toml --only lock,design,bench,coverage,mutants --out $(ECO_DIR)/function_1ghz

eco-signoff-run: eco-gds
	signoff run signoff/$(TOP)_eco.toml --out $(ECO_DIR)/signoff $(SIGNOFF_ARGS)

eco-signoff-run-1ghz: eco-gds
	signoff run signoff/$(TOP)_1ghz_eco.toml --out $(ECO_DIR)/signoff_1ghz $(SIGNOFF_ARGS)

# Each grade records its figures in runs/signoff.csv. The two runs go one
# after the other: side by side, the out-of-memory killer stopped the 800 MHz
# run of the first make signoff of release 3.1 during its equivalence check.
eco-signoff-runs: eco-gds
	@status=0; \
	$(MAKE) --no-print-directory eco-signoff-run-1ghz SIGNOFF_ARGS=--record || status=1; \
	$(MAKE) --no-print-directory eco-signoff-run SIGNOFF_ARGS=--record || status=1; \
	exit $$status

eco-layout-checks:
	$(MAKE) --no-print-directory layout-checks FLOW_DIR=$(ECO_FLOW_DIR) SPEF_DIR=$(ECO_DIR)/signoff_1ghz/parasitics

eco-scan:
	$(MAKE) --no-print-directory scan-check NETLIST=$(ECO_FLOW_DIR)/final.v \
	    CHAIN_REPORT=$(ECO_FLOW_DIR)/scan_chains.txt CHECK_DIR=$(ECO_DIR)/checks

eco-four-state:
	$(MAKE) --no-print-directory four-state-check NETLIST=$(ECO_FLOW_DIR)/final.v CHECK_DIR=$(ECO_DIR)/checks

# ==============================================================================
# Masks
# ==============================================================================

# Every layer of the 3.1 GDS against release 3.0's, flattened. Only M1 to M7
# and the vias between them may differ.
ECO_METAL_LAYERS := M1,M2,M3,M4,M5,M6,M7,V1,V2,V3,V4,V5,V6

eco-masks: gds eco-gds
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/final.gds \
	    --names $(STACK_DIR)/asap7.lyp --metal-only $(ECO_METAL_LAYERS) --out $(ECO_DIR)/masks.txt

# The comparison must fail on a copy of the 3.0 layout with one shape added
# on the active layer.
eco-masks-selftest:
	@mkdir -p $(ECO_DIR)/masks_selftest
	$(PYTHON_EXE) tests/cases/masks_active_shape.py $(FLOW_DIR)/final.gds $(ECO_DIR)/masks_selftest/active.gds
	@if $(PYTHON_EXE) scripts/compare_gds_layers.py $(FLOW_DIR)/final.gds $(ECO_DIR)/masks_selftest/active.gds \
	    --names $(STACK_DIR)/asap7.lyp --metal-only $(ECO_METAL_LAYERS) > $(ECO_DIR)/masks_selftest/compare.log 2>&1; then \
	    cat $(ECO_DIR)/masks_selftest/compare.log; echo "compare_gds_layers passed a shape on the active layer"; exit 1; \
	else \
	    tail -2 $(ECO_DIR)/masks_selftest/compare.log; echo "compare_gds_layers fails on the active shape, as it must"; \
	fi

# ==============================================================================
# Hand-off views
# ==============================================================================

# make handoff writes the views of release 3.1, and HANDOFF_RELEASE=3.0 those
# of release 3.0 from the same tree.
HANDOFF_RELEASE ?= 3.1
ifeq ($(HANDOFF_RELEASE),3.1)
HANDOFF_FLOW_DIR := $(ECO_FLOW_DIR)
else ifneq ($(HANDOFF_RELEASE),3.0)
$(error HANDOFF_RELEASE is 3.0 or 3.1, not $(HANDOFF_RELEASE))
endif

include eco/faults.mk
