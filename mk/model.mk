# ==============================================================================
# model.mk      Murphi models of the handshake and update pipeline
# ==============================================================================

MODEL_SRC     ?= model/murphi
MODEL_OUT     ?= build/model
MODEL_NAMES   := lir_handshake lir_pipeline
MODEL_THREADS := 2
MODEL_LIMIT_S ?= 300

RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16 -pthread

.PHONY: model
.PRECIOUS: $(MODEL_OUT)/%.c $(MODEL_OUT)/%.verifier
model: $(MODEL_NAMES:%=$(MODEL_OUT)/%.pass)

# ------------------------------------------------------------------------------
# Verifier source and binary
# ------------------------------------------------------------------------------

$(MODEL_OUT)/%.c: $(MODEL_SRC)/%.m
	@mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --counterexample-trace diff --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

# A run cut off at the time limit exits with 124 and fails like a check.
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.verifier
	@rm -f $@
	@timeout $(MODEL_LIMIT_S) $< > $(MODEL_OUT)/$*.log 2>&1; \
	status=$$?; \
	grep -E "states, |error\(s\) found|No error found" $(MODEL_OUT)/$*.log; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: cut off after $(MODEL_LIMIT_S) s"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  echo "$*: failed (exit $$status), trace in $(MODEL_OUT)/$*.log"; exit 1; \
	fi
	@grep -q "No error found" $(MODEL_OUT)/$*.log
	@touch $@
