# ==============================================================================
# compact.mk           Targets of the compact derivative
# ==============================================================================

# The derivative's build reads the patched RTL of the sweep change, so each
# target writes it first.
.PHONY: compact compact-picture ci-compact-flow ci-compact-floorplan-fails ci-compact-equivalence ci-compact-early
compact:
	$(MAKE) --no-print-directory sweep-src
	$(MAKE) --no-print-directory GRADE=compact gds handoff picture

compact-picture:
	$(MAKE) --no-print-directory sweep-src
	$(MAKE) --no-print-directory GRADE=compact picture

# CI takes the derivative through placement, where the chains still follow
# the placement, so the floorplan check reads the placed layout.
ci-compact-flow:
	$(MAKE) --no-print-directory sweep-src
	$(MAKE) --no-print-directory GRADE=compact place check-modes check-floorplan CHECK_DEF=build/compact/lir_place.def

ci-compact-floorplan-fails:
	$(MAKE) --no-print-directory sweep-src
	$(MAKE) --no-print-directory GRADE=compact check-floorplan-fails check-modes-fails

ci-compact-equivalence:
	$(MAKE) --no-print-directory sweep-src
	$(MAKE) --no-print-directory GRADE=compact equivalence

ci-compact-early:
	$(MAKE) --no-print-directory sweep-src
	$(MAKE) --no-print-directory GRADE=compact ci-early
