# ==============================================================================
# power.mk             Patched sources and bench of the power change
# ==============================================================================

# The power change applies to the function of the compact derivative, the
# sweep change's patched copy (make sweep-src), and never to the frozen
# sources themselves.
POWER_BUILD   := build/compact_lp
POWER_SRC     := $(POWER_BUILD)/src
POWER_STAMPS  := $(POWER_BUILD)/stamps
POWER_BASE    := build/fast_eco/src
POWER_ORDER   := model rtl
POWER_PATCHES  = $(foreach name,$(POWER_ORDER),$(wildcard eco/power/$(name).patch))

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
$(POWER_STAMPS)/src.sha256: build/fast_eco/src.done eco/power/rtl.patch FORCE
	@mkdir -p $(@D)
	@( cd $(POWER_BASE) && find . -type f ! -path '*/__pycache__/*' | sort | xargs sha256sum ) > $@.new.$$$$; \
	  sha256sum $(POWER_PATCHES) mk/power.mk >> $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# The cases hold the model's results, so they are written again from the
# patched model and case generator.
$(POWER_BUILD)/src.done: $(POWER_STAMPS)/src.sha256
	@rm -rf $(POWER_SRC) && mkdir -p $(POWER_SRC)
	@cp -r $(POWER_BASE)/. $(POWER_SRC)/
	@find $(POWER_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(POWER_PATCHES); do \
	  echo "patch: $$patch"; \
	  patch -d $(POWER_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@echo "cases: written again from the patched model"
	@cd $(POWER_SRC) && python3 model/lir_model.py > $(abspath $(POWER_BUILD))/model.log \
	  && python3 model/gen_cases.py || { tail -n 20 $(abspath $(POWER_BUILD))/model.log; exit 1; }
	@touch $@

.PHONY: power-src
power-src: sweep-src
	@$(MAKE) --no-print-directory $(POWER_BUILD)/src.done

# ------------------------------------------------------------------------------
# Bench on the patched RTL, at the derivative's period
# ------------------------------------------------------------------------------
POWER_BENCH_DIR    := $(POWER_BUILD)/bench
POWER_BENCH_BINARY := $(POWER_BENCH_DIR)/verilator/lir_tb
POWER_BENCH_PERIOD := 0.909

$(POWER_STAMPS)/bench.sha256: $(POWER_BUILD)/src.done
	@cd $(POWER_SRC) && sha256sum rtl/*.sv tb/*.sv tb/models/*.sv > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_BENCH_BINARY): $(POWER_STAMPS)/bench.sha256
	@mkdir -p $(@D)
	cd $(POWER_SRC) && verilator --binary --timing --assert -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lir_tb -Mdir $(abspath $(@D)) -o lir_tb \
	  $$(ls rtl/*_pkg.sv) $$(ls rtl/*.sv | grep -v '_pkg\.sv$$') tb/models/*.sv tb/lir_tb.sv \
	  > $(abspath $(@D))/build.log 2>&1 \
	  || { tail -n 30 $(abspath $(@D))/build.log; exit 1; }
	@touch $@

.PHONY: power-bench power-bench-build
power-bench-build: power-src
	@$(MAKE) --no-print-directory $(POWER_BENCH_BINARY)

# The run list is the sweep change's, the derivative's sign-off runs.
power-bench: SHELL := /bin/bash
power-bench: BENCH_PERIOD := $(POWER_BENCH_PERIOD)
power-bench: BENCH_RUNS = $(file < $(POWER_SRC)/tb/runs.txt)
power-bench: power-bench-build
	@echo "runs: $(POWER_SRC)/tb/runs.txt, binary $(POWER_BENCH_BINARY), clk $(BENCH_PERIOD) ns"
	$(call bench_run_all,env -C $(POWER_SRC) $(abspath $(POWER_BENCH_BINARY)),$(abspath $(POWER_BENCH_DIR)))
	@$(call esw_ready_lines,$(POWER_BENCH_DIR))

# ------------------------------------------------------------------------------
# Gate check
# ------------------------------------------------------------------------------
# Each macro wrapper asserts that its gate passes every edge on which ce is
# high. A copy whose level gates take ce one cycle late must stop on it.
POWER_BAD_DIR := $(POWER_BUILD)/tests/gate_late

.PHONY: power-gate-fails
power-gate-fails: SHELL := /bin/bash
power-gate-fails: power-src
	@rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)
	@cp -r $(POWER_SRC)/rtl $(POWER_SRC)/tb $(POWER_SRC)/tests $(POWER_BAD_DIR)/
	sed -i -f tests/cases/macro_gate_late.sed $(POWER_BAD_DIR)/rtl/lir_sram_256x128.sv
	@grep -q 'ce_late' $(POWER_BAD_DIR)/rtl/lir_sram_256x128.sv || { echo "the late gate was not written"; exit 1; }
	cd $(POWER_BAD_DIR) && verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lir_tb -Mdir obj -o lir_tb \
	  $$(ls rtl/*_pkg.sv) $$(ls rtl/*.sv | grep -v '_pkg\.sv$$') tb/models/*.sv tb/lir_tb.sv > build.log 2>&1 \
	  || { tail -n 30 build.log; exit 1; }
	@cd $(POWER_BAD_DIR) && ./obj/lir_tb +test=workload +cases=tests/cases +period_ns=$(POWER_BENCH_PERIOD) > run.log 2>&1; \
	  if grep -q 'gate_opens' run.log; then grep -m 1 'gate_opens' run.log; \
	    echo "the gate check stopped on a macro gate enabled one cycle late, as it must"; \
	  else tail -n 5 run.log; echo "the gate check passed a macro gate enabled one cycle late"; exit 1; fi

# A gate held open passes every edge to its macro, which ignores them with ce
# low, so no result changes and only the gate check can see it. A copy with
# every macro gate held open must stop on it.
POWER_OPEN_DIR := $(POWER_BUILD)/tests/gate_open

.PHONY: power-gate-open-fails
power-gate-open-fails: SHELL := /bin/bash
power-gate-open-fails: power-src
	@rm -rf $(POWER_OPEN_DIR) && mkdir -p $(POWER_OPEN_DIR)
	@cp -r $(POWER_SRC)/rtl $(POWER_SRC)/tb $(POWER_SRC)/tests $(POWER_OPEN_DIR)/
	sed -i -f tests/cases/macro_gate_open.sed $(POWER_OPEN_DIR)/rtl/lir_sram_*.sv
	@for wrapper in $(POWER_OPEN_DIR)/rtl/lir_sram_*.sv; do \
	  grep -q "\.enable *(1'b1)" $$wrapper || { echo "the open gate was not written in $$wrapper"; exit 1; }; \
	done
	cd $(POWER_OPEN_DIR) && verilator --binary --timing --assert -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lir_tb -Mdir obj -o lir_tb \
	  $$(ls rtl/*_pkg.sv) $$(ls rtl/*.sv | grep -v '_pkg\.sv$$') tb/models/*.sv tb/lir_tb.sv > build.log 2>&1 \
	  || { tail -n 30 build.log; exit 1; }
	@cd $(POWER_OPEN_DIR) && ./obj/lir_tb +test=workload +cases=tests/cases +period_ns=$(POWER_BENCH_PERIOD) > run.log 2>&1; \
	  if grep -q 'gate_closes' run.log; then grep -m 1 'gate_closes' run.log; \
	    echo "the gate check stopped on macro gates held open, as it must"; \
	  else tail -n 5 run.log; echo "the gate check passed macro gates held open"; exit 1; fi
