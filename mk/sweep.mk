# ==============================================================================
# sweep.mk             Patched sources and bench of the sweep change (1.2)
# ==============================================================================

# The sweep change applies to the function as released, the frozen sources
# with the late change's patches (make eco-src), and never to the frozen
# sources themselves.
SWEEP_BUILD   := build/fast_eco
SWEEP_SRC     := $(SWEEP_BUILD)/src
SWEEP_STAMPS  := $(SWEEP_BUILD)/stamps
SWEEP_BASE    := build/eco/src
SWEEP_ORDER   := model rtl tb
SWEEP_PATCHES  = $(foreach name,$(SWEEP_ORDER),eco/sweep/$(name).patch)
SWEEP_RTL      = $(filter %_pkg.sv,$(wildcard $(SWEEP_SRC)/rtl/*.sv)) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard $(SWEEP_SRC)/rtl/*.sv)))

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
$(SWEEP_STAMPS)/src.sha256: $(ECO_BUILD)/src.done $(SWEEP_PATCHES) FORCE
	@for patch in $(SWEEP_PATCHES); do \
	  [ -f $$patch ] || { echo "$$patch is missing"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@( cd $(SWEEP_BASE) && find . -type f ! -path '*/__pycache__/*' | sort | xargs sha256sum ) > $@.new.$$$$; \
	  sha256sum $(SWEEP_PATCHES) mk/sweep.mk >> $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# The cases hold the model's results, so they are written again from the
# patched model and case generator.
$(SWEEP_BUILD)/src.done: $(SWEEP_STAMPS)/src.sha256
	@rm -rf $(SWEEP_SRC) && mkdir -p $(SWEEP_SRC)
	@cp -r $(SWEEP_BASE)/. $(SWEEP_SRC)/
	@find $(SWEEP_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(SWEEP_PATCHES); do \
	  [ -s $$patch ] || { echo "patch: $$patch is empty"; continue; }; \
	  echo "patch: $$patch"; \
	  patch -d $(SWEEP_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@echo "cases: written again from the patched model"
	@cd $(SWEEP_SRC) && python3 model/lir_model.py > $(abspath $(SWEEP_BUILD))/model.log \
	  && python3 model/gen_cases.py || { tail -n 20 $(abspath $(SWEEP_BUILD))/model.log; exit 1; }
	@touch $@

.PHONY: sweep-src
sweep-src: eco-src
	@$(MAKE) --no-print-directory $(SWEEP_BUILD)/src.done

# ------------------------------------------------------------------------------
# Bench on the patched RTL, at the grade's period
# ------------------------------------------------------------------------------
# The run list is that of the grade's sign-off: the patched copy's
# tb/runs.txt where the bench patch brings one, else the frozen list.
SWEEP_BENCH_DIR    := $(SWEEP_BUILD)/bench
SWEEP_BENCH_BINARY := $(SWEEP_BENCH_DIR)/verilator/lir_tb
SWEEP_BENCH_LIST    = $(shell test -f $(SWEEP_SRC)/tb/runs.txt && echo $(SWEEP_SRC)/tb/runs.txt)

$(SWEEP_STAMPS)/bench.sha256: $(SWEEP_BUILD)/src.done
	@cd $(SWEEP_SRC) && sha256sum rtl/*.sv tb/*.sv tb/models/*.sv > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SWEEP_BENCH_BINARY): $(SWEEP_STAMPS)/bench.sha256
	@mkdir -p $(@D)
	cd $(SWEEP_SRC) && verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lir_tb -Mdir $(abspath $(@D)) -o lir_tb \
	  $$(ls rtl/*_pkg.sv) $$(ls rtl/*.sv | grep -v '_pkg\.sv$$') tb/models/*.sv tb/lir_tb.sv \
	  > $(abspath $(@D))/build.log 2>&1 \
	  || { tail -n 30 $(abspath $(@D))/build.log; exit 1; }
	@touch $@

.PHONY: sweep-bench sweep-bench-build
sweep-bench-build: sweep-src
	@$(MAKE) --no-print-directory $(SWEEP_BENCH_BINARY)

sweep-bench: SHELL := /bin/bash
sweep-bench: BENCH_PERIOD := 0.769
sweep-bench: BENCH_RUNS = $(if $(SWEEP_BENCH_LIST),$(file < $(SWEEP_BENCH_LIST)),$(ECO_FROZEN_RUNS))
sweep-bench: sweep-bench-build
	@echo "runs: $(or $(SWEEP_BENCH_LIST),the frozen list)"
	$(call bench_run_all,env -C $(SWEEP_SRC) $(abspath $(SWEEP_BENCH_BINARY)),$(abspath $(SWEEP_BENCH_DIR)))

# The same bench on the released RTL, without the change's RTL patch. Its
# core_reset run must fail on the sweep phases: that is the fault's figure.
.PHONY: sweep-bench-released
sweep-bench-released: SHELL := /bin/bash
sweep-bench-released:
	@if $(MAKE) --no-print-directory sweep-bench SWEEP_BUILD=$(SWEEP_BUILD)/released SWEEP_ORDER="model tb" \
	      > $(SWEEP_BUILD)/released.log 2>&1; then \
	    echo "the sweep bench passed on the released RTL"; exit 1; \
	fi
	@grep -m 3 'READY' $(SWEEP_BUILD)/released/bench/core_reset.log || { echo "no READY fault in core_reset"; exit 1; }
	@grep -E '^[a-z_]+ +(PASS|FAIL)' $(SWEEP_BUILD)/released.log
	@echo "the sweep bench fails on the released RTL, as it must"

# The protocol and pipeline models of the patched copy
.PHONY: sweep-model
sweep-model: sweep-src
	$(MAKE) --no-print-directory model MODEL_SRC=$(SWEEP_SRC)/model/murphi MODEL_OUT=$(SWEEP_BUILD)/model
