# ------------------------------------------------------------------------------
# tools/tools.mk -- tool commands, synthesis and equivalence
# ------------------------------------------------------------------------------

# ==============================================================================
# Tools
# ==============================================================================

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

NLDM_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The RTL file list is kept once, in design.json, leaves first.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: FORCE
FORCE:

# ==============================================================================
# Synthesis
# ==============================================================================

READ_TAGS     ?= 45
SYNTH_THREADS ?= 8
SYNTH_DIR     := $(BUILD)/synth
SYNTH_SDC     := constraints/$(TOP)_1ghz_func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Rewritten only when a setting changes, so that a new READ_TAGS synthesizes again.
$(SYNTH_DIR)/settings: FORCE
	@mkdir -p $(SYNTH_DIR)
	@echo "READ_TAGS=$(READ_TAGS)" | cmp -s - $@ || echo "READ_TAGS=$(READ_TAGS)" > $@

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) design.json $(RTL_FILES) $(SYNTH_DIR)/settings
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in design.json"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages $@
	set -o pipefail; \
	SYNTH_TOP=$(TOP) READ_TAGS=$(READ_TAGS) SYNTH_SDC=$(SYNTH_SDC) SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) RTL_FILES="$(RTL_FILES)" \
	$(SYNTH) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/$(TOP).cells.rpt

# Each unit alone, without timing constraints, for the cell count per unit.
# Flat synthesis shares and restructures logic across units, so the sum
# differs from the flat count.
SYNTH_UNITS := skj_ingress skj_packet_ring skj_resolver skj_line_staging skj_materializer \
               skj_tracker skj_slot_store skj_dispatch_fifo skj_formatter skj_completion_fifo \
               skj_registers skj_reset_control

.PHONY: synth-units
synth-units:
	@test -n "$(RTL_FILES)" || { echo "synth-units: no RTL files in design.json"; exit 1; }
	@for unit in $(SYNTH_UNITS); do \
	    mkdir -p $(SYNTH_DIR)/units/$$unit; \
	    SYNTH_TOP=$$unit READ_TAGS=$(READ_TAGS) SYNTH_SDC= SYNTH_OUT=$(SYNTH_DIR)/units/$$unit \
	    SYNTH_THREADS=$(SYNTH_THREADS) RTL_FILES="$(RTL_FILES)" \
	    $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/units/$$unit/synth.log 2>&1 \
	        || { tail -5 $(SYNTH_DIR)/units/$$unit/synth.log; echo "synth-units: $$unit failed"; exit 1; }; \
	done
	@printf "%-22s %8s %10s %8s\n" unit cells area_um2 flops; \
	for unit in $(SYNTH_UNITS); do \
	    rpt=$(SYNTH_DIR)/units/$$unit/$$unit.cells.rpt; \
	    test -f $$rpt || { echo "synth-units: no report for $$unit"; exit 1; }; \
	    printf "%-22s %8s %10s %8s\n" $$unit $$(awk '$$1=="cells"{c=$$2} $$1=="area_um2"{a=$$2} $$1=="flip_flops"{f=$$2} END{print c, a, f}' $$rpt); \
	done | tee $(SYNTH_DIR)/units/units.txt

# ==============================================================================
# Equivalence
# ==============================================================================

# EQUIV_NETLIST may name a netlist of the flow. Its scan outputs are turned into
# wires, and scan_en is held at 0, so the comparison is in functional mode.
EQUIV_DIR     := $(BUILD)/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS   ?= $(SYNTH_DIR)/stages
EQUIV_THREADS ?= 8
EQUIV_WALL_S  ?= 3600

EQUIV_LIBS := \
	$(NLDM_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(NLDM_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(NLDM_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(NLDM_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(NLDM_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(NLDM_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
	$(NLDM_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	$(NLDM_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
	$(NLDM_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
	$(NLDM_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
	$(NLDM_DIR)/fakeram7_64x256.lib \
	$(NLDM_DIR)/fakeram_256x128.lib \
	$(NLDM_DIR)/fakeram7_256x32.lib

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	@test -n "$(RTL_FILES)" || { echo "equiv: no RTL files in design.json"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) -G READ_TAGS=$(READ_TAGS) $(addprefix --lib ,$(EQUIV_LIBS)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings \
		-o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	tclsh tools/equiv_strip_port.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v $(TOP) scan_out
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	sed -e "s|TOP|$(TOP)|g" \
	    -e "s|LIBERTY|'$(subst $(space),'$(comma) ',$(strip $(EQUIV_LIBS)))'|" \
	    -e "s|THREADS|$(EQUIV_THREADS)|" \
	    -e "s|WALL|$(EQUIV_WALL_S)|" \
	    -e "/^#/d" \
	    tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml

# ==============================================================================
# Mutant proof
# ==============================================================================

include tools/mutant_proof.mk
