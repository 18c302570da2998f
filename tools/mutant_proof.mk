# ------------------------------------------------------------------------------
# tools/mutant_proof.mk -- equivalence proofs of sign-off's surviving mutants
# ------------------------------------------------------------------------------

# ==============================================================================
# Settings
# ==============================================================================

# MUTANT_UNIT is tracker, alloc_pair or top. The whole block found no answer
# within the budget, so the tracker, which holds the clock gate mutant, is
# proved alone. The materializer's slot flag mutant depends on the tracker's
# slot offer, so it is proved on the two units joined (tests/proof).
MUTANT_UNIT    ?= tracker
MUTANT_FILE    ?= rtl/skj_tracker.v
MUTANT_THREADS ?= 4
MUTANT_WALL_S  ?= 1800
MUTANT_UNSET   ?= coupled
MUTANT_GATES   ?= as_enables

MUTANT_EXTRA  :=
ifeq ($(MUTANT_UNIT),top)
MUTANT_TOP    := $(TOP)
MUTANT_PARAMS := -G READ_TAGS=$(READ_TAGS)
else ifeq ($(MUTANT_UNIT),alloc_pair)
MUTANT_TOP    := skj_alloc_pair
MUTANT_PARAMS :=
MUTANT_EXTRA  := tests/proof/skj_alloc_pair.v
else
MUTANT_TOP    := skj_tracker
MUTANT_PARAMS :=
endif

MUTANT_DIR = $(BUILD)/mutant_proof/$(MUTANT_UNIT)_$(basename $(notdir $(MUTANT_CASE)))

mutant-proof:      MUTANT_CASE   := tests/cases/mutant_25_enable_held.sed
mutant-proof:      MUTANT_EXPECT := 0
mutant-proof-fail: MUTANT_CASE   := tests/cases/mutant_25_enable_dropped.sed
mutant-proof-fail: MUTANT_EXPECT := 1

# Sign-off's mutant 20 of release 3.0, with its failing case. Run as
# make mutant-proof-20 MUTANT_UNIT=alloc_pair (the unit is read when the
# include is, so it is given on the command line).
mutant-proof-20 mutant-proof-20-fail: MUTANT_FILE := rtl/skj_materializer.v
mutant-proof-20:      MUTANT_CASE   := tests/cases/mutant_20_need_slot_held.sed
mutant-proof-20:      MUTANT_EXPECT := 0
mutant-proof-20-fail: MUTANT_CASE   := tests/cases/mutant_20_slot_flag_misplaced.sed
mutant-proof-20-fail: MUTANT_EXPECT := 1

# ==============================================================================
# Proof
# ==============================================================================

# mutant-proof passes on exit 0 alone and mutant-proof-fail on exit 1 alone,
# so no answer (exit 2) or a refused input fails both.
.PHONY: mutant-proof mutant-proof-fail mutant-proof-20 mutant-proof-20-fail
mutant-proof mutant-proof-fail mutant-proof-20 mutant-proof-20-fail:
	@test -n "$(RTL_FILES)" || { echo "$@: no RTL files in design.json"; exit 1; }
	@test -f tools/mutant_proof_$(MUTANT_UNIT).yaml || { echo "$@: no job for unit $(MUTANT_UNIT)"; exit 1; }
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)/in $(MUTANT_DIR)/rtl

# mutated copy of the RTL
	cp $(RTL_FILES) $(MUTANT_DIR)/rtl/
	sed -f $(MUTANT_CASE) $(MUTANT_FILE) > $(MUTANT_DIR)/rtl/$(notdir $(MUTANT_FILE))
	@changed=$$(diff $(MUTANT_FILE) $(MUTANT_DIR)/rtl/$(notdir $(MUTANT_FILE)) | grep -c '^>'); \
	test "$$changed" -eq 1 || { echo "$@: $(MUTANT_CASE) changed $$changed lines, not 1"; exit 1; }

# references
	$(SYNTH) ref --top $(MUTANT_TOP) $(MUTANT_PARAMS) $(addprefix --lib ,$(EQUIV_LIBS)) \
		--findings $(MUTANT_DIR)/in/golden.findings -o $(MUTANT_DIR)/in/golden.v $(RTL_FILES) $(MUTANT_EXTRA)
	$(SYNTH) ref --top $(MUTANT_TOP) $(MUTANT_PARAMS) $(addprefix --lib ,$(EQUIV_LIBS)) \
		--findings $(MUTANT_DIR)/mutant.findings -o $(MUTANT_DIR)/mutant_words.v \
		$(patsubst rtl/%,$(MUTANT_DIR)/rtl/%,$(RTL_FILES)) $(MUTANT_EXTRA)

# The checker takes word cells in the golden alone, so the mutant is lowered
# to gate cells. It also refuses an x in the candidate, and the mutant's x
# constants, the unreachable default arms of two selectors, become 0. The
# golden keeps its x, which the job leaves free.
	yosys -q -l $(MUTANT_DIR)/lower.log -p "$(foreach lib,$(EQUIV_LIBS),read_liberty -lib $(lib);) \
		read_verilog -icells $(MUTANT_DIR)/mutant_words.v; hierarchy -top $(MUTANT_TOP); \
		techmap; setundef -zero; opt_clean; \
		write_verilog -noattr -noexpr $(MUTANT_DIR)/in/mutant.v" > /dev/null

# job
	sed -e "s|LIBERTY|'$(subst $(space),'$(comma) ',$(strip $(EQUIV_LIBS)))'|" \
	    -e "s|UNSET|$(MUTANT_UNSET)|" \
	    -e "s|GATES|$(MUTANT_GATES)|" \
	    -e "s|THREADS|$(MUTANT_THREADS)|" \
	    -e "s|WALL|$(MUTANT_WALL_S)|" \
	    -e "/^#/d" \
	    tools/mutant_proof_$(MUTANT_UNIT).yaml > $(MUTANT_DIR)/job.yaml

# check
	@cd $$(realpath $(MUTANT_DIR)) && start=$$(date +%s); \
	$(EQUIV) --config job.yaml > equiv.out 2>&1; status=$$?; \
	grep -v 'search is at work' equiv.out | tail -12; \
	echo "$@: $(MUTANT_CASE) on $(MUTANT_TOP), exit $$status (expected $(MUTANT_EXPECT)) after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq $(MUTANT_EXPECT)
