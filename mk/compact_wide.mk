# ==============================================================================
# compact_wide.mk      Targets of the derivative with node-wide SRAMs
# ==============================================================================

# The derivative's build reads the patched RTL with one node macro per
# level, so each target writes it first.
.PHONY: compact-wide compact-wide-picture ci-compact-wide-flow ci-compact-wide-floorplan-fails \
        ci-compact-wide-equivalence ci-compact-wide-early
compact-wide:
	$(MAKE) --no-print-directory wide-src
	$(MAKE) --no-print-directory GRADE=compact_wide gds handoff picture

compact-wide-picture:
	$(MAKE) --no-print-directory wide-src
	$(MAKE) --no-print-directory GRADE=compact_wide picture

# CI takes the derivative through placement, where the chains still follow
# the placement, so the floorplan check reads the placed layout.
ci-compact-wide-flow:
	$(MAKE) --no-print-directory wide-src
	$(MAKE) --no-print-directory GRADE=compact_wide place check-modes check-floorplan CHECK_DEF=build/compact_wide/lir_place.def

ci-compact-wide-floorplan-fails:
	$(MAKE) --no-print-directory wide-src
	$(MAKE) --no-print-directory GRADE=compact_wide check-floorplan-fails check-modes-fails

ci-compact-wide-equivalence:
	$(MAKE) --no-print-directory wide-src
	$(MAKE) --no-print-directory GRADE=compact_wide equivalence

ci-compact-wide-early:
	$(MAKE) --no-print-directory wide-src
	$(MAKE) --no-print-directory GRADE=compact_wide ci-early

# The frozen pin order is read from the power change's final DEF, without
# its 256x128 half macros, which this layout does not load.
WIDE_FROZEN_START := build/compact_wide/frozen/lir_compact_lp.def

$(WIDE_FROZEN_START): build/compact_lp/final/lir.def flow/def_without_macros.py
	@mkdir -p $(@D)
	python3 flow/def_without_macros.py $< $@ fakeram_256x128

.PHONY: wide-frozen-start
wide-frozen-start: $(WIDE_FROZEN_START)
