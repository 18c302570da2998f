# ------------------------------------------------------------------------------
# tools/serial_zero_proof.mk -- release 3.1 at serial_build 0 against 3.0
# ------------------------------------------------------------------------------

# ==============================================================================
# Settings
# ==============================================================================

# The job is the whole-block job of the mutant proofs, with its reset, its
# held inputs and both clocks.
SERIAL_FILE    := rtl/skj_registers.v
SERIAL_JOB     := tools/mutant_proof_top.yaml
SERIAL_THREADS ?= 4
SERIAL_WALL_S  ?= 1800
SERIAL_UNSET   ?= coupled
SERIAL_GATES   ?= as_enables

SERIAL_DIR = $(BUILD)/serial_zero_proof/$(basename $(notdir $(SERIAL_CASE)))

serial-zero-proof:      SERIAL_CASE   := tests/cases/serial_build_zero.sed
serial-zero-proof:      SERIAL_EXPECT := EQUIVALENT
serial-zero-proof:      SERIAL_EXIT   := 0
serial-zero-proof-fail: SERIAL_CASE   := tests/cases/serial_build_one.sed
serial-zero-proof-fail: SERIAL_EXPECT := NOT-EQUIVALENT
serial-zero-proof-fail: SERIAL_EXIT   := 1

# ==============================================================================
# Proof
# ==============================================================================

# Each target passes only when the exit code and the verdict of the report
# are those expected, so no answer, a refused input, a crash or a run cut off
# by the time limit fails both.
.PHONY: serial-zero-proof serial-zero-proof-fail
serial-zero-proof serial-zero-proof-fail: eco-src
	@test -n "$(RTL_FILES)" || { echo "$@: no RTL files in design.json"; exit 1; }
	rm -rf $(SERIAL_DIR)
	mkdir -p $(SERIAL_DIR)/in $(SERIAL_DIR)/rtl

# held copy of the patched RTL
	cp $(ECO_RTL_FILES) $(SERIAL_DIR)/rtl/
	sed -f $(SERIAL_CASE) $(ECO_SRC)/$(SERIAL_FILE) > $(SERIAL_DIR)/rtl/$(notdir $(SERIAL_FILE))
	@expected=$$(grep -c '^s' $(SERIAL_CASE)); \
	changed=$$(diff $(ECO_SRC)/$(SERIAL_FILE) $(SERIAL_DIR)/rtl/$(notdir $(SERIAL_FILE)) | grep -c '^>'); \
	test "$$changed" -eq "$$expected" || { echo "$@: $(SERIAL_CASE) changed $$changed lines, not $$expected"; exit 1; }

# references
	$(SYNTH) ref --top $(TOP) -G READ_TAGS=$(READ_TAGS) --threads $(SERIAL_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
		--findings $(SERIAL_DIR)/in/golden.findings -o $(SERIAL_DIR)/in/golden.v $(RTL_FILES)
	$(SYNTH) ref --top $(TOP) -G READ_TAGS=$(READ_TAGS) --threads $(SERIAL_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
		--findings $(SERIAL_DIR)/held.findings -o $(SERIAL_DIR)/held_words.v \
		$(patsubst rtl/%,$(SERIAL_DIR)/rtl/%,$(RTL_FILES))

# The held copy is lowered to gate cells and its x constants become 0, as the
# mutant is in mutant_proof.mk, and the job names it in/mutant.v. No
# opt_clean follows, because it removes register bits that nothing reads
# (u_formatter.event_data[31:16] among them), which the golden keeps, and the
# search then finds no relation between the registers.
	yosys -q -l $(SERIAL_DIR)/lower.log -p "$(foreach lib,$(EQUIV_LIBS),read_liberty -lib $(lib);) \
		read_verilog -icells $(SERIAL_DIR)/held_words.v; hierarchy -top $(TOP); \
		techmap; setundef -zero; \
		write_verilog -noattr -noexpr $(SERIAL_DIR)/in/mutant.v" > /dev/null

# job
	sed -e "s|LIBERTY|'$(subst $(space),'$(comma) ',$(strip $(EQUIV_LIBS)))'|" \
	    -e "s|UNSET|$(SERIAL_UNSET)|" \
	    -e "s|GATES|$(SERIAL_GATES)|" \
	    -e "s|THREADS|$(SERIAL_THREADS)|" \
	    -e "s|WALL|$(SERIAL_WALL_S)|" \
	    -e "/^#/d" \
	    $(SERIAL_JOB) > $(SERIAL_DIR)/job.yaml

# The outer time limit only catches a run that overstays its own budget.
	@cd $$(realpath $(SERIAL_DIR)) && start=$$(date +%s); \
	timeout --kill-after=60 $$(( $(SERIAL_WALL_S) + 300 )) $(EQUIV) --config job.yaml > equiv.out 2>&1; status=$$?; \
	grep -E 'Found difference|diagnosis|Verdict' equiv.out | cut -c1-400; \
	verdict=$$(python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print(r["verdict"] if r["exit_code"] is not None else "UNFINISHED")' \
	    report.json 2>/dev/null || echo NO-REPORT); \
	echo "$@: $$verdict (exit $$status) in $$(( $$(date +%s) - start )) s, expected $(SERIAL_EXPECT) (exit $(SERIAL_EXIT))"; \
	test $$status -eq $(SERIAL_EXIT) && test "$$verdict" = "$(SERIAL_EXPECT)"
