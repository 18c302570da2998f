# ------------------------------------------------------------------------------
# model/model.mk -- protocol model checks
# ------------------------------------------------------------------------------

MODEL_SRC      := model/murphi
MODEL_DIR      := $(BUILD)/model
MODEL_NAMES    := launch_protocol tracker_pipeline
MODEL_CASES    := $(sort $(wildcard tests/cases/murphi_*.patch))
MODEL_THREADS  := 2
MODEL_SECONDS  := 300
MODEL_CFLAGS   := -O2 -mcx16
MODEL_CC       ?= gcc
RUMUR          ?= rumur

# The message model has no clock, so a state with no move is a deadlock. The
# pipeline model ticks every cycle, so it checks a liveness property instead.
MODEL_DEADLOCK_launch_protocol  := stuck
MODEL_DEADLOCK_tracker_pipeline := off

export MODEL_DIR MODEL_THREADS MODEL_SECONDS MODEL_CFLAGS MODEL_CC RUMUR

# ------------------------------------------------------------------------------
# Checker build and run
# ------------------------------------------------------------------------------

# Generate, compile and run one checker. Leaves the exit code in $rc and the
# checker output in DIR/NAME.log.
#   $(call model_checker,NAME,SOURCE,DIR)
define model_checker
	mkdir -p $(3) && \
	$(RUMUR) --quiet --threads $(MODEL_THREADS) \
	    --deadlock-detection $(MODEL_DEADLOCK_$(1)) \
	    --output $(3)/$(1).c $(2) && \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(3)/$(1) $(3)/$(1).c -lpthread && \
	start=$$(date +%s.%N) && \
	{ timeout $(MODEL_SECONDS) $(3)/$(1) > $(3)/$(1).log 2>&1; rc=$$?; } && \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }') && \
	states=$$(grep -Eo '^[[:space:]]*[0-9]+ states' $(3)/$(1).log | tr -dc '0-9')
endef

.PHONY: model model-tools $(MODEL_NAMES:%=model-%) model-cases

model: $(MODEL_NAMES:%=model-%) model-cases

model-tools:
	@command -v $(RUMUR) > /dev/null || \
	    { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || \
	    { echo "model: $(MODEL_CC) not found"; exit 1; }
	@command -v timeout > /dev/null && command -v patch > /dev/null || \
	    { echo "model: timeout and patch are needed"; exit 1; }

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

$(MODEL_NAMES:%=model-%): model-%: model-tools
	@$(call model_checker,$*,$(MODEL_SRC)/$*.m,$(MODEL_DIR)) || exit 1; \
	if [ $$rc -eq 124 ]; then \
	    echo "model $*: FAIL, ran past $(MODEL_SECONDS) s"; exit 1; \
	fi; \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	    grep -A4 'error trace for the error' $(MODEL_DIR)/$*.log; \
	    grep 'not hit' $(MODEL_DIR)/$*.log; \
	    echo "model $*: FAIL (exit $$rc), see $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	if [ -z "$$states" ]; then \
	    echo "model $*: FAIL, no state count in $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	echo "model $*: pass, $$states states in $$seconds s"

# ------------------------------------------------------------------------------
# Seen-to-fail cases
# ------------------------------------------------------------------------------

# Each case is a patch on one model with an "Expect:" line naming the failure
# that the checker must report. A case that applies badly, passes, times out
# or fails for another reason fails the target.
model-cases: model-tools
	@[ -n "$(MODEL_CASES)" ] || { echo "model cases: FAIL, none found"; exit 1; }
	@for case in $(MODEL_CASES); do \
	    label=$$(basename $$case .patch); \
	    dir=$(MODEL_DIR)/cases/$$label; \
	    name=$$(sed -n 's|^+++ b/$(MODEL_SRC)/\(.*\)\.m.*|\1|p' $$case | head -n 1); \
	    expect=$$(sed -n 's/^Expect: //p' $$case | head -n 1); \
	    if [ -z "$$name" ] || [ -z "$$expect" ]; then \
	        echo "model case $$label: FAIL, no target model or Expect line"; exit 1; \
	    fi; \
	    rm -rf $$dir && mkdir -p $$dir/$(MODEL_SRC) && \
	    cp $(MODEL_SRC)/$$name.m $$dir/$(MODEL_SRC)/ && \
	    patch -s -p1 -d $$dir --no-backup-if-mismatch < $$case || \
	        { echo "model case $$label: FAIL, patch does not apply"; exit 1; }; \
	    case $$name in \
	        launch_protocol)  mode=$(MODEL_DEADLOCK_launch_protocol) ;; \
	        tracker_pipeline) mode=$(MODEL_DEADLOCK_tracker_pipeline) ;; \
	        *) echo "model case $$label: FAIL, unknown model $$name"; exit 1 ;; \
	    esac; \
	    $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $$mode \
	        --output $$dir/$$name.c $$dir/$(MODEL_SRC)/$$name.m && \
	    $(MODEL_CC) $(MODEL_CFLAGS) -o $$dir/$$name $$dir/$$name.c -lpthread || exit 1; \
	    timeout $(MODEL_SECONDS) $$dir/$$name > $$dir/$$name.log 2>&1; rc=$$?; \
	    if [ $$rc -eq 124 ]; then \
	        echo "model case $$label: FAIL, ran past $(MODEL_SECONDS) s"; exit 1; \
	    fi; \
	    if [ $$rc -ne 1 ] || ! grep -qF "$$expect" $$dir/$$name.log \
	       || ! grep -q 'error trace for the error' $$dir/$$name.log; then \
	        echo "model case $$label: FAIL, expected \"$$expect\" (exit $$rc)"; exit 1; \
	    fi; \
	    echo "model case $$label: caught, \"$$expect\""; \
	done
