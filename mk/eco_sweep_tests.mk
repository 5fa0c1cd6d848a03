# ==============================================================================
# eco_sweep_tests.mk   Sweep change's bench at the 1.1 GHz period
# ==============================================================================

# The sweep change on the 1.1 GHz database takes the RTL and bench of the
# grade's change (make sweep-src), so the bench binary of sweep.mk is run
# here at 909 ps with logs of its own. This file is read ahead of sweep.mk,
# which sets every SWEEP_ name used below, so they appear only in recipes.
ESW_TEST_DIR      := build/eco_sweep
ESW_TEST_BENCH    := $(ESW_TEST_DIR)/bench
ESW_TEST_RELEASED := $(ESW_TEST_DIR)/released
ESW_TEST_PERIOD   := 0.909

# READY edges of the sweep phases, as the bench measured or bounded them
esw_ready_lines = grep -h -E '^(lir_tb: (sweep|input idle|READY)|ERROR: .*READY)' $(1)/core_reset.log

# ------------------------------------------------------------------------------
# Patched RTL
# ------------------------------------------------------------------------------
.PHONY: eco-sweep-bench eco-sweep-bench-released
eco-sweep-bench: SHELL := /bin/bash
eco-sweep-bench: BENCH_PERIOD := $(ESW_TEST_PERIOD)
eco-sweep-bench: BENCH_RUNS = $(if $(SWEEP_BENCH_LIST),$(file < $(SWEEP_BENCH_LIST)),$(ECO_FROZEN_RUNS))
eco-sweep-bench: sweep-bench-build
	@echo "runs: $(or $(SWEEP_BENCH_LIST),the frozen list), binary $(SWEEP_BENCH_BINARY), clk $(BENCH_PERIOD) ns"
	$(call bench_run_all,env -C $(SWEEP_SRC) $(abspath $(SWEEP_BENCH_BINARY)),$(abspath $(ESW_TEST_BENCH)))
	@$(call esw_ready_lines,$(ESW_TEST_BENCH))

# ------------------------------------------------------------------------------
# Released RTL
# ------------------------------------------------------------------------------
# The late change's RTL without the sweep patch. The core_reset run must fail
# on the READY edges and every other run must pass, or the fault is not the
# one looked for.
eco-sweep-bench-released: SHELL := /bin/bash
eco-sweep-bench-released:
	@mkdir -p $(ESW_TEST_DIR)
	@if $(MAKE) --no-print-directory eco-sweep-bench SWEEP_BUILD=$(SWEEP_BUILD)/released SWEEP_ORDER="model tb" \
	      ESW_TEST_BENCH=$(ESW_TEST_RELEASED)/bench > $(ESW_TEST_RELEASED).log 2>&1; then \
	    echo "the sweep bench passed on the released RTL at $(ESW_TEST_PERIOD) ns"; exit 1; \
	fi
	@grep -E '^[a-z0-9_]+ +(PASS|FAIL)' $(ESW_TEST_RELEASED).log
	@grep -q -E '^bench failed: core_reset$$' $(ESW_TEST_RELEASED).log \
	  || { echo "the released RTL failed other than in core_reset alone, see $(ESW_TEST_RELEASED).log"; exit 1; }
	@grep -q 'READY is 0 at a STATUS read' $(ESW_TEST_RELEASED)/bench/core_reset.log \
	  || { echo "no READY fault in core_reset"; exit 1; }
	@$(call esw_ready_lines,$(ESW_TEST_RELEASED)/bench)
	@echo "the sweep bench fails on the released RTL at $(ESW_TEST_PERIOD) ns, as it must"
