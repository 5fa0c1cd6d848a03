# ==============================================================================
# eco.mk               Patched sources and bench of the late change
# ==============================================================================

ECO_BUILD  := build/eco
ECO_SRC     = $(ECO_BUILD)/src
ECO_STAMPS  = $(ECO_BUILD)/stamps
ECO_COPY   := rtl model tb tests doc design.json

# The released late change's copy takes its RTL from the released sources
# (make released-src) in place of the frozen RTL.
ECO_RTL_BASE ?= .
ECO_INPUTS := $(sort $(wildcard $(ECO_RTL_BASE)/rtl/*.sv model/*.py tb/*.sv tb/models/*.sv tests/cases/* doc/*.rst)) \
              design.json mk/eco.mk

# Patches apply in this order, and a missing one stops the copy.
ECO_ORDER    := model rtl tb doc
ECO_PATCHES   = $(wildcard $(foreach name,$(ECO_ORDER),eco/$(name).patch))

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
$(ECO_STAMPS)/src.sha256: $(ECO_INPUTS) $(ECO_PATCHES) FORCE
	@for name in $(ECO_ORDER); do \
	  [ -f eco/$$name.patch ] || { echo "eco/$$name.patch is missing"; exit 1; }; \
	done
	$(content_stamp)

# The cases hold the model's results, so they are written again whenever a
# patch changes the model or the case generator.
$(ECO_BUILD)/src.done: $(ECO_STAMPS)/src.sha256
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPY) $(ECO_SRC)/
	@if [ "$(ECO_RTL_BASE)" != . ]; then rm -rf $(ECO_SRC)/rtl && cp -r $(ECO_RTL_BASE)/rtl $(ECO_SRC)/; fi
	@find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for name in $(ECO_ORDER); do \
	  [ -f eco/$$name.patch ] || exit 1; \
	  echo "patch: eco/$$name.patch"; \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < eco/$$name.patch || exit 1; \
	done
	@if diff -rq -x __pycache__ model $(ECO_SRC)/model > /dev/null; then \
	  echo "cases: model unchanged, kept"; \
	else \
	  echo "cases: written again from the patched model"; \
	  cd $(ECO_SRC) && python3 model/lir_model.py > $(abspath $(ECO_BUILD))/model.log \
	    && python3 model/gen_cases.py || { tail -n 20 $(abspath $(ECO_BUILD))/model.log; exit 1; }; \
	fi
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_BUILD)/src.done

# ------------------------------------------------------------------------------
# Bench on the patched RTL
# ------------------------------------------------------------------------------
# The bench opens its cases by relative path, so every run starts in the
# patched copy. The run list is the copy's own tb/runs.txt where the bench
# patch brings one, in the form of BENCH_RUNS.
ECO_BENCH_DIR    = $(ECO_BUILD)/bench
ECO_BENCH_BINARY = $(ECO_BENCH_DIR)/verilator/lir_tb
ECO_BENCH_LIST   = $(shell test -f $(ECO_SRC)/tb/runs.txt && echo $(ECO_SRC)/tb/runs.txt)
ECO_FROZEN_RUNS := $(BENCH_RUNS)

# The binary is built again only when the patched sources it compiles change.
$(ECO_STAMPS)/bench.sha256: $(ECO_BUILD)/src.done
	@cd $(ECO_SRC) && sha256sum rtl/*.sv tb/*.sv tb/models/*.sv > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BENCH_BINARY): $(ECO_STAMPS)/bench.sha256
	@mkdir -p $(@D)
	cd $(ECO_SRC) && verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lir_tb -Mdir $(abspath $(@D)) -o lir_tb \
	  $$(ls rtl/*_pkg.sv) $$(ls rtl/*.sv | grep -v '_pkg\.sv$$') tb/models/*.sv tb/lir_tb.sv \
	  > $(abspath $(@D))/build.log 2>&1 \
	  || { tail -n 30 $(abspath $(@D))/build.log; exit 1; }
	@touch $@

.PHONY: eco-bench eco-bench-frozen
eco-bench: SHELL := /bin/bash
eco-bench: BENCH_RUNS = $(if $(ECO_BENCH_LIST),$(file < $(ECO_BENCH_LIST)),$(ECO_FROZEN_RUNS))
eco-bench: $(ECO_BENCH_BINARY)
	@echo "runs: $(or $(ECO_BENCH_LIST),the frozen list)"
	$(call bench_run_all,env -C $(ECO_SRC) $(abspath $(ECO_BENCH_BINARY)),$(abspath $(ECO_BENCH_DIR)))

# The frozen bench on the patched RTL, where every port keeps the option at 0
eco-bench-frozen:
	$(MAKE) --no-print-directory eco-bench ECO_BUILD=$(ECO_BUILD)/frozen_bench ECO_ORDER="model rtl"

# ------------------------------------------------------------------------------
# Trial synthesis
# ------------------------------------------------------------------------------
ECO_SYNTH = $(ECO_BUILD)/synth_trial

.PHONY: eco-synth-trial
eco-synth-trial: $(ECO_BUILD)/src.done
	@mkdir -p $(ECO_SYNTH)
	$(call run_synthesis,$(ECO_SYNTH),lir,constraints/lir_func.sdc,$$(ls $(ECO_SRC)/rtl/*_pkg.sv) $$(ls $(ECO_SRC)/rtl/*.sv | grep -v '_pkg\.sv$$')) \
	  > $(ECO_SYNTH)/synth.log 2>&1 || { tail -n 40 $(ECO_SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(ECO_SYNTH)/results.rpt
