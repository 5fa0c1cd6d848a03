# ==============================================================================
# reset_flag.mk        Core reset flag and test-mode reset tests
# ==============================================================================

RF_BUILD    := build/reset_flag
RF_SRC      := $(RF_BUILD)/src
RF_STAMPS   := $(RF_BUILD)/stamps
RF_COPY     := rtl tb tests model
RF_PATCH    := eco/reset_flag/tb.patch
RF_PERIOD   := 0.909

# One run for each apb_clk period, each with its own log. The ports are timed
# at 5 ns, and 2 ns is the shortest period that still gives two clk edges in
# every apb_clk period (Protocol models, H1), where a transfer can wait in
# the bridge for an old acknowledge through the whole time the flag is seen.
define RF_RUNS
flag_5ns   +test=reset_flag +apb_period_ns=5
flag_10ns  +test=reset_flag +apb_period_ns=10
flag_2ns   +test=reset_flag +apb_period_ns=2
endef

# $(call rf_verilate,RTL FOLDER,MODEL FOLDER,BENCH FILE,OUTPUT FOLDER)
define rf_verilate
	@mkdir -p $(4)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lir_tb -Mdir $(4) -o lir_tb \
	  $$(ls $(1)/*_pkg.sv) $$(ls $(1)/*.sv | grep -v '_pkg\.sv$$') $(2)/*.sv $(3) \
	  > $(4)/build.log 2>&1 || { tail -n 30 $(4)/build.log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
$(RF_STAMPS)/src.sha256: $(RF_PATCH) mk/reset_flag.mk FORCE
	@test -f $(RF_PATCH) || { echo "$(RF_PATCH) is missing"; exit 1; }
	@mkdir -p $(@D)
	@( find $(RF_COPY) -type f ! -path '*/__pycache__/*' | sort | xargs sha256sum; \
	   sha256sum $(RF_PATCH) mk/reset_flag.mk ) > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(RF_BUILD)/src.done: $(RF_STAMPS)/src.sha256
	@rm -rf $(RF_SRC) && mkdir -p $(RF_SRC)
	@cp -r $(RF_COPY) $(RF_SRC)/
	@find $(RF_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@echo "patch: $(RF_PATCH)"
	@patch -d $(RF_SRC) -p1 -s --no-backup-if-mismatch < $(RF_PATCH)
	@touch $@

.PHONY: reset-flag-src
reset-flag-src: $(RF_BUILD)/src.done

# ------------------------------------------------------------------------------
# Bench on the mended RTL
# ------------------------------------------------------------------------------
RF_BENCH  := $(RF_BUILD)/bench
RF_BINARY := $(RF_BENCH)/verilator/lir_tb

$(RF_STAMPS)/bench.sha256: $(RF_BUILD)/src.done
	@cd $(RF_SRC) && sha256sum rtl/*.sv tb/lir_tb.sv tb/models/*.sv > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RF_BINARY): $(RF_STAMPS)/bench.sha256
	$(call rf_verilate,$(RF_SRC)/rtl,$(RF_SRC)/tb/models,$(RF_SRC)/tb/lir_tb.sv,$(@D))

# The runs of one binary, named by RF_RUN_BINARY, into RF_RUN_LOGS
RF_RUN_BINARY = $(RF_BINARY)
RF_RUN_LOGS   = $(RF_BENCH)

.PHONY: reset-flag-bench reset-flag-run reset-flag-bench-frozen
reset-flag-run: SHELL := /bin/bash
reset-flag-run: BENCH_PERIOD := $(RF_PERIOD)
reset-flag-run: BENCH_RUNS = $(RF_RUNS)
reset-flag-run:
	@test -x $(RF_RUN_BINARY) || { echo "$(RF_RUN_BINARY) is not built"; exit 1; }
	@echo "runs: reset_flag at apb_clk 5, 10 and 2 ns, clk $(BENCH_PERIOD) ns, binary $(RF_RUN_BINARY)"
	$(call bench_run_all,$(abspath $(RF_RUN_BINARY)),$(abspath $(RF_RUN_LOGS)))

reset-flag-bench: $(RF_BINARY)
	@$(MAKE) --no-print-directory reset-flag-run

# The frozen run list on the patched bench, at the default apb_clk period
reset-flag-bench-frozen: SHELL := /bin/bash
reset-flag-bench-frozen: $(RF_BINARY)
	@echo "runs: the frozen list, binary $(RF_BINARY)"
	$(call bench_run_all,env -C $(RF_SRC) $(abspath $(RF_BINARY)),$(abspath $(RF_BUILD)/frozen))

# ------------------------------------------------------------------------------
# Bench on the released flag path
# ------------------------------------------------------------------------------
# The mend is taken back out of a copy of rtl/. Both runs must fail, each
# on the flag path: a STATUS write that clears CORE_RESET after the pulse,
# or a transfer served at the third apb_clk edge after the fall.
RF_RELEASED        := $(RF_BUILD)/released
RF_RELEASED_INPUT  := eco/reset_flag/rtl.patch
RF_RELEASED_BINARY := $(RF_RELEASED)/verilator/lir_tb

$(RF_STAMPS)/released.sha256: $(sort $(wildcard rtl/*.sv)) $(RF_RELEASED_INPUT) FORCE
	$(content_stamp)

$(RF_RELEASED)/rtl.done: $(RF_STAMPS)/released.sha256
	@rm -rf $(RF_RELEASED)/rtl && mkdir -p $(RF_RELEASED)
	@cp -r rtl $(RF_RELEASED)/
	@echo "patch: $(RF_RELEASED_INPUT) taken back"
	@patch -d $(RF_RELEASED) -p1 -R -s --no-backup-if-mismatch < $(RF_RELEASED_INPUT)
	@if diff -q rtl $(RF_RELEASED)/rtl > /dev/null; then \
	  echo "$(RF_RELEASED_INPUT) no longer changes the RTL"; exit 1; fi
	@touch $@

$(RF_RELEASED_BINARY): $(RF_RELEASED)/rtl.done $(RF_STAMPS)/bench.sha256
	$(call rf_verilate,$(RF_RELEASED)/rtl,$(RF_SRC)/tb/models,$(RF_SRC)/tb/lir_tb.sv,$(@D))

.PHONY: reset-flag-bench-released
reset-flag-bench-released: SHELL := /bin/bash
reset-flag-bench-released: $(RF_RELEASED_BINARY)
	@if $(MAKE) --no-print-directory reset-flag-run RF_RUN_BINARY=$(RF_RELEASED_BINARY) \
	      RF_RUN_LOGS=$(RF_RELEASED)/bench > $(RF_RELEASED)/bench.log 2>&1; then \
	  echo "the reset_flag runs passed on the released flag path"; exit 1; \
	fi
	@grep -E '^flag_[0-9]+ns +(PASS|FAIL)' $(RF_RELEASED)/bench.log
	@grep -q -E '^bench failed: flag_5ns flag_10ns flag_2ns$$' $(RF_RELEASED)/bench.log \
	  || { echo "not every run failed, see $(RF_RELEASED)/bench.log"; exit 1; }
	@for log in $(RF_RELEASED)/bench/flag_*.log; do \
	  grep -q -E 'CORE_RESET is 0|completed without apb_pslverr' $$log \
	    || { echo "$$log fails other than on the flag path"; exit 1; }; \
	  echo "$$(basename $$log .log): $$(grep -o '[0-9]* errors$$' $$log)"; \
	  grep -E '^lir_tb: (STATUS write|DATA0 read) .* width ' $$log; \
	  grep -m 2 '^ERROR' $$log; \
	done
	@echo "the reset_flag runs fail on the released flag path, as they must"

# ------------------------------------------------------------------------------
# Core reset in test mode
# ------------------------------------------------------------------------------
# The patched bench keeps test_mode at 1, so rst_n bypasses the reset
# synchronizers and reaches the core's flops directly, and pulses it between
# STATUS reads at the same apb_clk periods as the flag runs. timeout stops a
# run that never ends and leaves its message as the log's last line.
RTM_TIMEOUT := 120

define RTM_RUNS
bypass_5ns   +test=reset_test_mode +apb_period_ns=5
bypass_10ns  +test=reset_test_mode +apb_period_ns=10
bypass_2ns   +test=reset_test_mode +apb_period_ns=2
endef

# The runs of one binary, named by RTM_RUN_BINARY, into RTM_RUN_LOGS
RTM_RUN_BINARY = $(RF_BINARY)
RTM_RUN_LOGS   = $(RF_BUILD)/test_mode

.PHONY: reset-test-mode-bench reset-test-mode-run
reset-test-mode-run: SHELL := /bin/bash
reset-test-mode-run: BENCH_PERIOD := $(RF_PERIOD)
reset-test-mode-run: BENCH_RUNS = $(RTM_RUNS)
reset-test-mode-run:
	@test -x $(RTM_RUN_BINARY) || { echo "$(RTM_RUN_BINARY) is not built"; exit 1; }
	@echo "runs: reset_test_mode at apb_clk 5, 10 and 2 ns, clk $(BENCH_PERIOD) ns, binary $(RTM_RUN_BINARY)"
	$(call bench_run_all,timeout -v $(RTM_TIMEOUT) $(abspath $(RTM_RUN_BINARY)),$(abspath $(RTM_RUN_LOGS)))

reset-test-mode-bench: $(RF_BINARY)
	@$(MAKE) --no-print-directory reset-test-mode-run

# ------------------------------------------------------------------------------
# Core reset in test mode on the unmended RTL
# ------------------------------------------------------------------------------
# The test-mode mend is taken back out of a copy of rtl/. Every run must fail,
# on the three checks that the mend answers and on no other: a STATUS read
# that hangs after a pulse between two apb_clk edges, CORE_RESET at 0 after a
# pulse that no clk edge sees, and out_desc holding a result after a pulse
# with one clk edge. The bench's own line for a transfer that is not served
# goes with the first.
RTM_UNMENDED        := $(RF_BUILD)/unmended
RTM_UNMENDED_INPUT  := eco/test_mode_reset/rtl.patch
RTM_UNMENDED_BINARY := $(RTM_UNMENDED)/verilator/lir_tb
RTM_CHECK_HANG      := STATUS read did not complete within 32 apb_clk cycles of its setup phase
RTM_CHECK_FLAG      := CORE_RESET is 0 after the pulse
RTM_CHECK_DESC      := out_desc is not 0 while out_valid is 0

$(RF_STAMPS)/unmended.sha256: $(sort $(wildcard rtl/*.sv)) $(RTM_UNMENDED_INPUT) FORCE
	$(content_stamp)

$(RTM_UNMENDED)/rtl.done: $(RF_STAMPS)/unmended.sha256
	@rm -rf $(RTM_UNMENDED)/rtl && mkdir -p $(RTM_UNMENDED)
	@cp -r rtl $(RTM_UNMENDED)/
	@echo "patch: $(RTM_UNMENDED_INPUT) taken back"
	@patch -d $(RTM_UNMENDED) -p1 -R -s --no-backup-if-mismatch < $(RTM_UNMENDED_INPUT)
	@if diff -q rtl $(RTM_UNMENDED)/rtl > /dev/null; then \
	  echo "$(RTM_UNMENDED_INPUT) no longer changes the RTL"; exit 1; fi
	@touch $@

$(RTM_UNMENDED_BINARY): $(RTM_UNMENDED)/rtl.done $(RF_STAMPS)/bench.sha256
	$(call rf_verilate,$(RTM_UNMENDED)/rtl,$(RF_SRC)/tb/models,$(RF_SRC)/tb/lir_tb.sv,$(@D))

.PHONY: reset-test-mode-bench-unmended
reset-test-mode-bench-unmended: SHELL := /bin/bash
reset-test-mode-bench-unmended: $(RTM_UNMENDED_BINARY)
	@if $(MAKE) --no-print-directory reset-test-mode-run RTM_RUN_BINARY=$(RTM_UNMENDED_BINARY) \
	      RTM_RUN_LOGS=$(RTM_UNMENDED)/bench > $(RTM_UNMENDED)/bench.log 2>&1; then \
	  echo "the reset_test_mode runs passed on the unmended RTL"; exit 1; \
	fi
	@grep -E '^bypass_[0-9]+ns +(PASS|FAIL)' $(RTM_UNMENDED)/bench.log
	@grep -q -E '^bench failed: bypass_5ns bypass_10ns bypass_2ns$$' $(RTM_UNMENDED)/bench.log \
	  || { echo "not every run failed, see $(RTM_UNMENDED)/bench.log"; exit 1; }
	@for log in $(RTM_UNMENDED)/bench/bypass_*.log; do \
	  for check in "$(RTM_CHECK_HANG)" "$(RTM_CHECK_FLAG)" "$(RTM_CHECK_DESC)"; do \
	    grep -q -F "pulses: $$check" $$log || { echo "$$log lacks the failed check: $$check"; exit 1; }; \
	  done; \
	  if grep '^lir_tb: failed check' $$log | grep -v -F -e "$(RTM_CHECK_HANG)" -e "$(RTM_CHECK_FLAG)" \
	       -e "$(RTM_CHECK_DESC)"; then echo "$$log fails on other checks too"; exit 1; fi; \
	  if grep '^ERROR' $$log | grep -v -F -e "$(RTM_CHECK_HANG)" -e "$(RTM_CHECK_FLAG)" -e "$(RTM_CHECK_DESC)" \
	       -e 'transfer to 0x004 started at' -e 'further errors are counted only'; then \
	    echo "$$log has other ERROR lines"; exit 1; fi; \
	  echo "$$(basename $$log .log): $$(grep -o '[0-9]* errors$$' $$log)"; \
	  grep '^lir_tb: failed check' $$log; \
	  for check in "$(RTM_CHECK_HANG)" "$(RTM_CHECK_FLAG)" "$(RTM_CHECK_DESC)"; do \
	    grep '^ERROR' $$log | grep -m 1 -F "$$check"; \
	  done; \
	done
	@echo "the reset_test_mode runs fail on the unmended RTL, as they must"

# ------------------------------------------------------------------------------
# Bench on the derivatives' RTL
# ------------------------------------------------------------------------------
# The sweep change (lir_eco_sweep) and the node-wide derivative
# (lir_compact_wide) are read from their own patched copies, which their
# targets write. The bench patch must apply to each bench without fuzz, and
# each bench runs both the reset_flag and the reset_test_mode runs.
RF_DERIVED := lir_eco_sweep lir_compact_wide

# $(call rf_derived,NAME,RTL FOLDER,MODEL FOLDER,BENCH FILE)
define rf_derived
$(RF_BUILD)/derived/$(1)/tb.done: $(4) $(RF_PATCH)
	@rm -rf $$(@D)/tb && mkdir -p $$(@D)/tb
	@cp $(4) $$(@D)/tb/lir_tb.sv
	@echo "patch: $(RF_PATCH) on $(4)"
	@patch -d $$(@D) -p1 -s -F 0 --no-backup-if-mismatch < $(RF_PATCH)
	@touch $$@

$(RF_BUILD)/derived/$(1)/verilator/lir_tb: $(RF_BUILD)/derived/$(1)/tb.done $(wildcard $(2)/*.sv)
	$$(call rf_verilate,$(2),$(3),$(RF_BUILD)/derived/$(1)/tb/lir_tb.sv,$$(@D))
endef

$(eval $(call rf_derived,lir_eco_sweep,build/fast_eco/src/rtl,build/fast_eco/src/tb/models,build/fast_eco/src/tb/lir_tb.sv))
$(eval $(call rf_derived,lir_compact_wide,build/compact_wide/src/rtl,tb/models,build/compact_wide/src/tb/lir_tb.sv))

.PHONY: reset-flag-bench-derived
reset-flag-bench-derived: SHELL := /bin/bash
reset-flag-bench-derived: $(foreach name,$(RF_DERIVED),$(RF_BUILD)/derived/$(name)/verilator/lir_tb)
	@failed=""; \
	for name in $(RF_DERIVED); do \
	  echo "$$name:"; \
	  $(MAKE) --no-print-directory reset-flag-run RF_RUN_BINARY=$(RF_BUILD)/derived/$$name/verilator/lir_tb \
	    RF_RUN_LOGS=$(RF_BUILD)/derived/$$name/bench || failed="$$failed $$name:reset_flag"; \
	  $(MAKE) --no-print-directory reset-test-mode-run RTM_RUN_BINARY=$(RF_BUILD)/derived/$$name/verilator/lir_tb \
	    RTM_RUN_LOGS=$(RF_BUILD)/derived/$$name/test_mode || failed="$$failed $$name:reset_test_mode"; \
	done; \
	if [ -n "$$failed" ]; then echo "runs failed on:$$failed"; exit 1; fi
