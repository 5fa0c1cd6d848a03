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

# ------------------------------------------------------------------------------
# Released layout and the reset flag's mend
# ------------------------------------------------------------------------------
# The derivative's layout of the mended RTL covers more cell area than its
# goal allows, so the database is the released layout, rebuilt from the
# released RTL in build/released/compact, with the mend taken as an ECO into
# build/compact_mend with the late change's stages.
COMPACT_RELEASED = GRADE=compact BUILD=build/released/compact GRADE_SRC=build/released/fast_eco/src
COMPACT_MEND     = ECO_BUILD=build/compact_mend ECO_CLOSED=build/released/compact \
                   ECO_START=build/released/compact/14_eco.odb ECO_SRC=build/fast_eco/src
COMPACT_ENV      = LIR_GRADE_CONFIG=flow/compact/config.tcl LIR_ECO_PATCH_TIMING=1

.PHONY: compact-mend compact-mend-checks compact-mend-handoff
compact-mend:
	$(MAKE) --no-print-directory released-sweep-src
	$(MAKE) --no-print-directory $(COMPACT_RELEASED) final
	$(MAKE) --no-print-directory sweep-src
	$(COMPACT_ENV) $(MAKE) --no-print-directory $(COMPACT_MEND) eco-layout

compact-mend-checks: SHELL := /bin/bash
compact-mend-checks:
	@failed=""; \
	$(COMPACT_ENV) $(MAKE) --no-print-directory $(COMPACT_MEND) GRADE=compact eco-checks || failed="$$failed eco-checks"; \
	$(MAKE) --no-print-directory GRADE=compact LOGS=build/compact_mend/logs CHECKS_DIR=build/compact_mend/checks \
	  check-xprop-test XCHECK_NETLIST=build/compact_mend/final/lir.v || failed="$$failed check-xprop-test"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every own check passed on the derivative's mended layout"

compact-mend-handoff:
	$(COMPACT_ENV) $(MAKE) --no-print-directory $(COMPACT_MEND) GRADE=compact handoff-eco
