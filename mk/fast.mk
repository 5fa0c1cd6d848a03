# ==============================================================================
# fast.mk              Targets of the 1.3 GHz grade
# ==============================================================================

# The grade's build reads the patched RTL, so each target writes it first.
.PHONY: fast fast-picture ci-fast-flow ci-fast-floorplan-fails ci-fast-equivalence ci-fast-early
fast:
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory GRADE=fast gds handoff picture

fast-picture:
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory GRADE=fast picture

# CI takes the grade through placement, where the chains still follow the
# placement, so the floorplan check reads the placed layout.
ci-fast-flow:
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory GRADE=fast place check-modes check-floorplan CHECK_DEF=build/fast/lir_place.def

ci-fast-floorplan-fails:
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory GRADE=fast check-floorplan-fails

ci-fast-equivalence:
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory GRADE=fast equivalence

ci-fast-early:
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory GRADE=fast ci-early

# The bench at the grade's period, with the lookup rate that it must reach.
# Coverage and mutants are those of the patched design, which CI judges on
# the late change's configuration.
.PHONY: ci-fast-signoff
ci-fast-signoff:
	$(MAKE) --no-print-directory eco-src
	signoff run signoff/lir_fast.toml --only lock,design,bench --out build/signoff/ci_fast -j 8
