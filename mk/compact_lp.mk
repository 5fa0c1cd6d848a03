# ==============================================================================
# compact_lp.mk        Targets of the power change
# ==============================================================================

# The power change's build reads the patched RTL with the gated macro
# clocks, so each target writes it first.
.PHONY: compact-lp compact-lp-picture ci-compact-lp-flow ci-compact-lp-floorplan-fails ci-compact-lp-equivalence ci-compact-lp-early
compact-lp:
	$(MAKE) --no-print-directory power-src
	$(MAKE) --no-print-directory GRADE=compact_lp gds handoff picture

compact-lp-picture:
	$(MAKE) --no-print-directory power-src
	$(MAKE) --no-print-directory GRADE=compact_lp picture

# CI takes the power change through placement, where the chains still
# follow the placement, so the floorplan check reads the placed layout.
ci-compact-lp-flow:
	$(MAKE) --no-print-directory power-src
	$(MAKE) --no-print-directory GRADE=compact_lp place check-modes check-floorplan CHECK_DEF=build/compact_lp/lir_place.def

ci-compact-lp-floorplan-fails:
	$(MAKE) --no-print-directory power-src
	$(MAKE) --no-print-directory GRADE=compact_lp check-floorplan-fails check-modes-fails

ci-compact-lp-equivalence:
	$(MAKE) --no-print-directory power-src
	$(MAKE) --no-print-directory GRADE=compact_lp equivalence

ci-compact-lp-early:
	$(MAKE) --no-print-directory power-src
	$(MAKE) --no-print-directory GRADE=compact_lp ci-early
