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
# Released layout and the reset flag's mend
# ------------------------------------------------------------------------------
# The grade's layout of the mended RTL covers more cell area than its goal
# allows, so the database is the released layout, rebuilt from the released
# RTL in build/released/compact_wide_fast, with the mend taken as an ECO
# into build/compact_wide_fast_mend with the late change's stages.
CWF_RELEASED = GRADE=compact_wide_fast BUILD=build/released/compact_wide_fast GRADE_SRC=build/released/compact_wide/src
CWF_MEND     = ECO_BUILD=build/compact_wide_fast_mend ECO_CLOSED=build/released/compact_wide_fast \
               ECO_START=build/released/compact_wide_fast/15_leaves.odb ECO_SRC=build/compact_wide/src \
               ECO_SYNTH_SDC=constraints/lir_compact_wide_fast_func.sdc \
               ECO_SDC="constraints/lir_compact_wide_fast_func.sdc constraints/lir_compact_wide_fast_shift.sdc constraints/lir_compact_wide_common.sdc constraints/lir_common.sdc" \
               LIR_SRAM_MASTERS="fakeram7_256x256 fakeram_256x64 fakeram7_2048x39"
CWF_ENV      = LIR_GRADE_CONFIG=flow/compact_wide_fast/config.tcl LIR_GATED_MACROS=1 LIR_ECO_PATCH_TIMING=1

.PHONY: compact-wide-fast-mend compact-wide-fast-mend-checks compact-wide-fast-mend-handoff
compact-wide-fast-mend:
	$(MAKE) --no-print-directory released-wide-src
	$(MAKE) --no-print-directory $(CWF_RELEASED) final
	$(MAKE) --no-print-directory wide-src
	$(CWF_ENV) $(MAKE) --no-print-directory $(CWF_MEND) eco-layout

compact-wide-fast-mend-checks: SHELL := /bin/bash
compact-wide-fast-mend-checks:
	@failed=""; \
	$(CWF_ENV) $(MAKE) --no-print-directory $(CWF_MEND) GRADE=compact_wide_fast eco-checks || failed="$$failed eco-checks"; \
	$(MAKE) --no-print-directory GRADE=compact_wide_fast LOGS=build/compact_wide_fast_mend/logs CHECKS_DIR=build/compact_wide_fast_mend/checks \
	  check-xprop-test XCHECK_NETLIST=build/compact_wide_fast_mend/final/lir.v || failed="$$failed check-xprop-test"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every own check passed on the grade's mended layout"

compact-wide-fast-mend-handoff:
	$(CWF_ENV) $(MAKE) --no-print-directory $(CWF_MEND) GRADE=compact_wide_fast handoff-eco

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
