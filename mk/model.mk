# ==============================================================================
# model.mk      Murphi models of the handshake and update pipeline
# ==============================================================================

MODEL_SRC     ?= model/murphi
MODEL_OUT     ?= build/model
MODEL_NAMES   := lir_handshake lir_handshake_live lir_pipeline
MODEL_THREADS := 2
MODEL_LIMIT_S ?= 300

RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16 -pthread

.PHONY: model model-flag-fails model-test-mode model-test-mode-fails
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

# The handshake model's liveness run is its source with LIVENESS_RUN at true.
$(MODEL_OUT)/lir_handshake_live.m: $(MODEL_SRC)/lir_handshake.m
	@mkdir -p $(@D)
	sed -e 's/^\(  LIVENESS_RUN *: \)false;/\1true;/' $< > $@
	@grep -q "^  LIVENESS_RUN *: true;" $@ || \
	 { echo "$@: LIVENESS_RUN not found in $<"; rm -f $@; exit 1; }

$(MODEL_OUT)/lir_handshake_live.c: $(MODEL_OUT)/lir_handshake_live.m
	$(RUMUR) --threads $(MODEL_THREADS) --counterexample-trace diff --output $@ $<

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

# ------------------------------------------------------------------------------
# Broken flag paths
# ------------------------------------------------------------------------------

# Each variant is the handshake model's safety run with other values of
# FLAG_FLOPS, ARM_GATE and REFUSE_OWED, and must stop on one of the
# properties named for it.
FLAG_VARIANTS            := two_flops one_flop_ungated two_flops_gated one_flop_unowed

FLAG_two_flops           := 2 false false
FLAG_one_flop_ungated    := 1 false true
FLAG_two_flops_gated     := 2 true true
FLAG_one_flop_unowed     := 1 true false

EXPECT_served            := took effect after the core reset|cleared CORE_RESET
EXPECT_third_edge        := third apb_clk edge after rst_n fell or later

EXPECT_two_flops         := $(EXPECT_served)|$(EXPECT_third_edge)
EXPECT_one_flop_ungated  := $(EXPECT_served)
EXPECT_two_flops_gated   := $(EXPECT_third_edge)
EXPECT_one_flop_unowed   := $(EXPECT_third_edge)

model-flag-fails: $(FLAG_VARIANTS:%=$(MODEL_OUT)/flag/%.fails)

$(MODEL_OUT)/flag/%.fails: $(MODEL_SRC)/lir_handshake.m
	@mkdir -p $(@D)
	@rm -f $@
	sed -e 's/^\(  FLAG_FLOPS *: \)1;/\1$(word 1,$(FLAG_$*));/' \
	    -e 's/^\(  ARM_GATE *: \)true;/\1$(word 2,$(FLAG_$*));/' \
	    -e 's/^\(  REFUSE_OWED *: \)true;/\1$(word 3,$(FLAG_$*));/' \
	    $< > $(@D)/$*.m
	@grep -q "^  FLAG_FLOPS *: $(word 1,$(FLAG_$*));" $(@D)/$*.m && \
	 grep -q "^  ARM_GATE *: $(word 2,$(FLAG_$*));" $(@D)/$*.m && \
	 grep -q "^  REFUSE_OWED *: $(word 3,$(FLAG_$*));" $(@D)/$*.m && \
	 grep -q "^  LIVENESS_RUN *: false;" $(@D)/$*.m || \
	 { echo "$*: switches not found in $<"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --counterexample-trace diff --output $(@D)/$*.c $(@D)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(@D)/$*.verifier $(@D)/$*.c
	@timeout $(MODEL_LIMIT_S) $(@D)/$*.verifier > $(@D)/$*.log 2>&1; \
	status=$$?; \
	grep -E "states, |error\(s\) found|No error found" $(@D)/$*.log; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: cut off after $(MODEL_LIMIT_S) s"; exit 1; \
	elif [ $$status -eq 0 ]; then \
	  echo "$*: passed, but must fail"; exit 1; \
	fi; \
	found=$$(grep -A2 "error trace for the error" $(@D)/$*.log | sed -n 3p); \
	echo "$*: $$found"; \
	echo "$$found" | grep -qE "$(EXPECT_$*)" || \
	{ echo "$*: stopped on another property, trace in $(@D)/$*.log"; exit 1; }
	@touch $@

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------

# Switches are NAME=VALUE words, each setting one constant of the source.
model_switch_name    = $(word 1,$(subst =, ,$(1)))
model_switch_value   = $(word 2,$(subst =, ,$(1)))
model_switches       = $(foreach s,$(1),-e 's/^\(  $(call model_switch_name,$(s)) *: \)[^;]*;/\1$(call model_switch_value,$(s));/')
model_switches_found = $(foreach s,$(1),grep -q "^  $(call model_switch_name,$(s)) *: $(call model_switch_value,$(s));" $(2) &&) true

# The test-mode runs take three clk edges in every apb_clk period, because at
# two CORE_RESET can rise one clk edge after the pslverr that it must cover,
# and an acknowledge of the aborted request can reach the idle bridge. The
# specification's clocks give 5.5. The liveness run takes one transfer
# number, which loses nothing because it writes the numbers but never reads
# them, and brings the run from about 260 s down to about 15 s.
TEST_RUNS              := safety liveness

SWITCH_safety          := TEST_MODE=true CLK_EDGES_MIN=3 EFFECT_CHECK=false LIVENESS_RUN=false
SWITCH_liveness        := TEST_MODE=true CLK_EDGES_MIN=3 EFFECT_CHECK=false LIVENESS_RUN=true ID_COUNT=1

model-test-mode: $(TEST_RUNS:%=$(MODEL_OUT)/test_mode/%.pass)

.PRECIOUS: $(MODEL_OUT)/test_mode/%.m $(MODEL_OUT)/test_mode/%.c

$(MODEL_OUT)/test_mode/%.m: $(MODEL_SRC)/lir_handshake.m
	@mkdir -p $(@D)
	sed $(call model_switches,$(SWITCH_$*)) $< > $@
	@$(call model_switches_found,$(SWITCH_$*),$@) || \
	 { echo "$@: switches not found in $<"; rm -f $@; exit 1; }

$(MODEL_OUT)/test_mode/%.c: $(MODEL_OUT)/test_mode/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --counterexample-trace diff --output $@ $<

# Each variant must stop on one of the properties named for it: the effect
# check that the test-mode runs drop, the period of two clk edges that they
# exclude, and the flag path before its mend, whose core never arms again
# after a rst_n pulse that holds a clk edge but no apb_clk edge.
TEST_VARIANTS          := effect_check two_clk_edges flag_bypass

SWITCH_effect_check    := TEST_MODE=true CLK_EDGES_MIN=3 EFFECT_CHECK=true LIVENESS_RUN=false
SWITCH_two_clk_edges   := TEST_MODE=true CLK_EDGES_MIN=2 EFFECT_CHECK=false LIVENESS_RUN=false
SWITCH_flag_bypass     := $(SWITCH_liveness) FLAG_BYPASS=true

EXPECT_effect_check    := took effect after the core reset
EXPECT_two_clk_edges   := cleared CORE_RESET|left CORE_RESET at 0|acknowledge rose while no request was open
EXPECT_flag_bypass     := liveness property "transfers end and are served" violated

model-test-mode-fails: $(TEST_VARIANTS:%=$(MODEL_OUT)/test_mode_fails/%.fails)

$(MODEL_OUT)/test_mode_fails/%.fails: $(MODEL_SRC)/lir_handshake.m
	@mkdir -p $(@D)
	@rm -f $@
	sed $(call model_switches,$(SWITCH_$*)) $< > $(@D)/$*.m
	@$(call model_switches_found,$(SWITCH_$*),$(@D)/$*.m) || \
	 { echo "$*: switches not found in $<"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --counterexample-trace diff --output $(@D)/$*.c $(@D)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(@D)/$*.verifier $(@D)/$*.c
	@timeout $(MODEL_LIMIT_S) $(@D)/$*.verifier > $(@D)/$*.log 2>&1; \
	status=$$?; \
	grep -E "states, |error\(s\) found|No error found" $(@D)/$*.log; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: cut off after $(MODEL_LIMIT_S) s"; exit 1; \
	elif [ $$status -eq 0 ]; then \
	  echo "$*: passed, but must fail"; exit 1; \
	fi; \
	found=$$( { grep -A2 "error trace for the error" $(@D)/$*.log | sed -n 3p; \
	            grep -m1 "liveness property .* violated" $(@D)/$*.log; } | head -1 ); \
	echo "$*: $$found"; \
	echo "$$found" | grep -qE '$(EXPECT_$*)' || \
	{ echo "$*: stopped on another property, trace in $(@D)/$*.log"; exit 1; }
	@touch $@
