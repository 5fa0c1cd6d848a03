# ==============================================================================
# wide.mk              Patched sources and bench of the derivative with
#                      node-wide SRAMs
# ==============================================================================

# The derivative's function is the power change's (make power-src) with each
# level's two 256x128 wrappers replaced by one 256x256 wrapper. The patch
# applies to a copy and never to the frozen sources or the power change's.
WIDE_BUILD   := build/compact_wide
WIDE_SRC     := $(WIDE_BUILD)/src
WIDE_STAMPS  := $(WIDE_BUILD)/stamps
WIDE_BASE    := build/compact_lp/src
WIDE_PATCHES := eco/wide/rtl.patch

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
$(WIDE_STAMPS)/src.sha256: build/compact_lp/src.done $(WIDE_PATCHES) FORCE
	@mkdir -p $(@D)
	@( cd $(WIDE_BASE) && find . -type f ! -path '*/__pycache__/*' | sort | xargs sha256sum ) > $@.new.$$$$; \
	  sha256sum $(WIDE_PATCHES) mk/wide.mk >> $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# The patch removes the 256x128 wrapper, which no level instantiates any
# more. The cases carry over, as the model is unchanged.
$(WIDE_BUILD)/src.done: $(WIDE_STAMPS)/src.sha256
	@rm -rf $(WIDE_SRC) && mkdir -p $(WIDE_SRC)
	@cp -r $(WIDE_BASE)/. $(WIDE_SRC)/
	@find $(WIDE_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(WIDE_PATCHES); do \
	  echo "patch: $$patch"; \
	  patch -d $(WIDE_SRC) -p1 -s -E --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@test ! -e $(WIDE_SRC)/rtl/lir_sram_256x128.sv || { echo "the 256x128 wrapper is still in the copy"; exit 1; }
	@touch $@

.PHONY: wide-src
wide-src: power-src
	@$(MAKE) --no-print-directory $(WIDE_BUILD)/src.done

# ------------------------------------------------------------------------------
# Bench on the patched RTL, at the derivative's period
# ------------------------------------------------------------------------------
# The simulations take the project's model of the node macro from tb/models.
WIDE_BENCH_DIR    := $(WIDE_BUILD)/bench
WIDE_BENCH_BINARY := $(WIDE_BENCH_DIR)/verilator/lir_tb
WIDE_BENCH_PERIOD := 0.909

# $(call wide_build_bench,FOLDER) builds the locked bench of FOLDER's copy
# into FOLDER/obj.
define wide_build_bench
	cd $(1) && verilator --binary --timing --assert -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lir_tb -Mdir obj -o lir_tb \
	  $$(ls rtl/*_pkg.sv) $$(ls rtl/*.sv | grep -v '_pkg\.sv$$') tb/models/*.sv tb/lir_tb.sv > build.log 2>&1 \
	  || { tail -n 30 build.log; exit 1; }
endef

$(WIDE_STAMPS)/bench.sha256: $(WIDE_BUILD)/src.done
	@cd $(WIDE_SRC) && sha256sum rtl/*.sv tb/*.sv tb/models/*.sv > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(WIDE_BENCH_BINARY): $(WIDE_STAMPS)/bench.sha256
	@mkdir -p $(@D)
	cd $(WIDE_SRC) && verilator --binary --timing --assert -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lir_tb -Mdir $(abspath $(@D)) -o lir_tb \
	  $$(ls rtl/*_pkg.sv) $$(ls rtl/*.sv | grep -v '_pkg\.sv$$') tb/models/*.sv tb/lir_tb.sv \
	  > $(abspath $(@D))/build.log 2>&1 \
	  || { tail -n 30 $(abspath $(@D))/build.log; exit 1; }
	@touch $@

.PHONY: wide-bench wide-bench-build
wide-bench-build: wide-src
	@$(MAKE) --no-print-directory $(WIDE_BENCH_BINARY)

# The run list is the power change's, the derivative's sign-off runs.
wide-bench: SHELL := /bin/bash
wide-bench: BENCH_PERIOD := $(WIDE_BENCH_PERIOD)
wide-bench: BENCH_RUNS = $(file < $(WIDE_SRC)/tb/runs.txt)
wide-bench: wide-bench-build
	@echo "runs: $(WIDE_SRC)/tb/runs.txt, binary $(WIDE_BENCH_BINARY), clk $(BENCH_PERIOD) ns"
	$(call bench_run_all,env -C $(WIDE_SRC) $(abspath $(WIDE_BENCH_BINARY)),$(abspath $(WIDE_BENCH_DIR)))
	@$(call esw_ready_lines,$(WIDE_BENCH_DIR))

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# The kit's model of the node macro ORs the written data into the word. A
# copy of the project's model with that behaviour must make the locked bench
# fail, so the bench tells the two apart.
WIDE_OR_DIR := $(WIDE_BUILD)/tests/or_write

.PHONY: wide-model-fails
wide-model-fails: SHELL := /bin/bash
wide-model-fails: wide-src
	@rm -rf $(WIDE_OR_DIR) && mkdir -p $(WIDE_OR_DIR)
	@cp -r $(WIDE_SRC)/rtl $(WIDE_SRC)/tb $(WIDE_SRC)/tests $(WIDE_OR_DIR)/
	sed -i -f tests/cases/or_write_model.sed $(WIDE_OR_DIR)/tb/models/fakeram7_256x256.sv
	@grep -q 'memory\[addr_in\] | wd_in' $(WIDE_OR_DIR)/tb/models/fakeram7_256x256.sv \
	  || { echo "the OR-write model was not written"; exit 1; }
	$(call wide_build_bench,$(WIDE_OR_DIR))
	@cd $(WIDE_OR_DIR) && ./obj/lir_tb +test=workload +cases=tests/cases +period_ns=$(WIDE_BENCH_PERIOD) > run.log 2>&1; \
	  status=$$?; last=$$(grep -v '^- ' run.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "the locked bench passed with a node macro model that ORs writes into the word"; exit 1; \
	  else grep -m 3 -E 'ERROR|Error|error' run.log; echo "last line: $$last"; \
	    echo "the locked bench failed with a node macro model that ORs writes into the word, as it must"; fi

# The node wrapper asserts that its gate passes every edge on which ce is
# high. A copy whose gate takes ce one cycle late must stop on it.
WIDE_LATE_DIR := $(WIDE_BUILD)/tests/gate_late

.PHONY: wide-gate-fails
wide-gate-fails: SHELL := /bin/bash
wide-gate-fails: wide-src
	@rm -rf $(WIDE_LATE_DIR) && mkdir -p $(WIDE_LATE_DIR)
	@cp -r $(WIDE_SRC)/rtl $(WIDE_SRC)/tb $(WIDE_SRC)/tests $(WIDE_LATE_DIR)/
	sed -i -f tests/cases/macro_gate_late.sed $(WIDE_LATE_DIR)/rtl/lir_sram_256x256.sv
	@grep -q 'ce_late' $(WIDE_LATE_DIR)/rtl/lir_sram_256x256.sv || { echo "the late gate was not written"; exit 1; }
	$(call wide_build_bench,$(WIDE_LATE_DIR))
	@cd $(WIDE_LATE_DIR) && ./obj/lir_tb +test=workload +cases=tests/cases +period_ns=$(WIDE_BENCH_PERIOD) > run.log 2>&1; \
	  if grep -q 'gate_opens' run.log; then grep -m 1 'gate_opens' run.log; \
	    echo "the gate check stopped on a node macro gate enabled one cycle late, as it must"; \
	  else tail -n 5 run.log; echo "the gate check passed a node macro gate enabled one cycle late"; exit 1; fi

# The node wrapper also asserts that its gate stays closed through every
# edge on which ce and the test enable are low. A copy whose gate is held
# open must stop on it.
WIDE_OPEN_DIR := $(WIDE_BUILD)/tests/gate_open

.PHONY: wide-gate-open-fails
wide-gate-open-fails: SHELL := /bin/bash
wide-gate-open-fails: wide-src
	@rm -rf $(WIDE_OPEN_DIR) && mkdir -p $(WIDE_OPEN_DIR)
	@cp -r $(WIDE_SRC)/rtl $(WIDE_SRC)/tb $(WIDE_SRC)/tests $(WIDE_OPEN_DIR)/
	sed -i -f tests/cases/macro_gate_open.sed $(WIDE_OPEN_DIR)/rtl/lir_sram_256x256.sv
	@grep -q "\.enable *(1'b1)" $(WIDE_OPEN_DIR)/rtl/lir_sram_256x256.sv || { echo "the open gate was not written"; exit 1; }
	$(call wide_build_bench,$(WIDE_OPEN_DIR))
	@cd $(WIDE_OPEN_DIR) && ./obj/lir_tb +test=workload +cases=tests/cases +period_ns=$(WIDE_BENCH_PERIOD) > run.log 2>&1; \
	  if grep -q 'gate_closes' run.log; then grep -m 1 'gate_closes' run.log; \
	    echo "the gate check stopped on a node macro gate held open, as it must"; \
	  else tail -n 5 run.log; echo "the gate check passed a node macro gate held open"; exit 1; fi
