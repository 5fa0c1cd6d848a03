# ==============================================================================
# compact_wide_fast.mk Targets of the 1.3 GHz grade of the node-wide
#                      derivative
# ==============================================================================

# The grade's build reads the node-wide derivative's patched RTL, so each
# target writes it first.
.PHONY: compact-wide-fast compact-wide-fast-picture ci-compact-wide-fast-flow \
        ci-compact-wide-fast-floorplan-fails ci-compact-wide-fast-equivalence ci-compact-wide-fast-early
compact-wide-fast:
	$(MAKE) --no-print-directory wide-src
	$(MAKE) --no-print-directory GRADE=compact_wide_fast gds handoff picture

compact-wide-fast-picture:
	$(MAKE) --no-print-directory wide-src
	$(MAKE) --no-print-directory GRADE=compact_wide_fast picture

# CI takes the grade through placement, where the chains still follow the
# placement, so the floorplan check reads the placed layout.
ci-compact-wide-fast-flow:
	$(MAKE) --no-print-directory wide-src
	$(MAKE) --no-print-directory GRADE=compact_wide_fast place check-modes check-floorplan \
	  CHECK_DEF=build/compact_wide_fast/lir_place.def

ci-compact-wide-fast-floorplan-fails:
	$(MAKE) --no-print-directory wide-src
	$(MAKE) --no-print-directory GRADE=compact_wide_fast check-floorplan-fails check-modes-fails

ci-compact-wide-fast-equivalence:
	$(MAKE) --no-print-directory wide-src
	$(MAKE) --no-print-directory GRADE=compact_wide_fast equivalence

ci-compact-wide-fast-early:
	$(MAKE) --no-print-directory wide-src
	$(MAKE) --no-print-directory GRADE=compact_wide_fast ci-early

# ------------------------------------------------------------------------------
# Bench at the grade's period
# ------------------------------------------------------------------------------
# The locked bench on the derivative's RTL at 769 ps, in a folder of its own.
WIDE_FAST_BENCH_DIR := build/compact_wide_fast/bench

.PHONY: wide-fast-bench
wide-fast-bench: SHELL := /bin/bash
wide-fast-bench: BENCH_PERIOD := 0.769
wide-fast-bench: BENCH_RUNS = $(file < $(WIDE_SRC)/tb/runs.txt)
wide-fast-bench: wide-bench-build
	@echo "runs: $(WIDE_SRC)/tb/runs.txt, binary $(WIDE_BENCH_BINARY), clk $(BENCH_PERIOD) ns"
	$(call bench_run_all,env -C $(WIDE_SRC) $(abspath $(WIDE_BENCH_BINARY)),$(abspath $(WIDE_FAST_BENCH_DIR)))
	@$(call esw_ready_lines,$(WIDE_FAST_BENCH_DIR))
