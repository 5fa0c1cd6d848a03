# ==============================================================================
# ci.mk                Checks run on every landing
# ==============================================================================

CI_OUT := build/signoff/ci

# Sign-off's function group: lock, design, bench, coverage and mutants
.PHONY: ci-signoff ci-early ci
ci-signoff:
	signoff run signoff/lir.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT) -j 8

# The same group on the patched design of the late change
.PHONY: ci-eco-signoff
ci-eco-signoff:
	$(MAKE) --no-print-directory eco-src
	signoff run signoff/lir_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)_eco -j 8

# The sweep change's patched bench and model, at the grade's period
.PHONY: ci-sweep-signoff
ci-sweep-signoff:
	$(MAKE) --no-print-directory sweep-src
	signoff run signoff/lir_fast_eco.toml --only lock,design,bench --out $(CI_OUT)_sweep -j 8

# The same on the 1.1 GHz database of the sweep change, whose RTL and bench
# are the grade's at 909 ps
.PHONY: ci-eco-sweep-signoff
ci-eco-sweep-signoff:
	$(MAKE) --no-print-directory sweep-src
	signoff run signoff/lir_eco_sweep.toml --only lock,design,bench --out $(CI_OUT)_eco_sweep -j 8

# The power change's patched RTL, with the macro gate assertions, at 909 ps
.PHONY: ci-compact-lp-signoff
ci-compact-lp-signoff:
	$(MAKE) --no-print-directory power-src
	signoff run signoff/lir_compact_lp.toml --only lock,design,bench --out $(CI_OUT)_compact_lp -j 8

# The node-wide derivative's patched RTL and the project's node macro model
.PHONY: ci-compact-wide-signoff
ci-compact-wide-signoff:
	$(MAKE) --no-print-directory wide-src
	signoff run signoff/lir_compact_wide.toml --only lock,design,bench --out $(CI_OUT)_compact_wide -j 8

# The bad inputs of both derivatives' gate assertions and of the node macro
# model, each in a folder of its own, side by side
.PHONY: ci-gate-benches
ci-gate-benches:
	$(MAKE) --no-print-directory wide-src
	$(MAKE) --no-print-directory -k -j 5 power-gate-fails power-gate-open-fails \
	  wide-model-fails wide-gate-fails wide-gate-open-fails

# The layout's folder is set in flow.mk, which make reads after this file.
ci-early:
	$(MAKE) --no-print-directory $(BUILD)/lir_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/lir_place.def --out $(BUILD)/signoff_early -j 8

# Each step runs even when an earlier one fails, and the last line counts
# them in the form that CI reads. The steps of the 1.1 GHz block's build
# share no file with the others, so its group runs beside them, with its
# output shown after theirs.
CI_STEPS_BLOCK := ci-signoff ci-flow check-floorplan-fails check-modes-fails equivalence \
                  check-xprop-test check-xprop-test-fails check-xprop check-xprop-fails check-scan check-scan-fails \
                  ci-early
CI_STEPS := ci-eco-signoff \
            ci-fast-signoff ci-fast-flow ci-fast-floorplan-fails ci-fast-equivalence ci-fast-early \
            ci-sweep-signoff \
            ci-eco-sweep-signoff eco-sweep-bench \
            ci-compact-flow ci-compact-floorplan-fails ci-compact-equivalence ci-compact-early \
            ci-compact-lp-signoff \
            ci-compact-lp-flow ci-compact-lp-floorplan-fails ci-compact-lp-equivalence ci-compact-lp-early \
            ci-compact-wide-signoff ci-gate-benches \
            ci-compact-wide-flow ci-compact-wide-floorplan-fails ci-compact-wide-equivalence ci-compact-wide-early
CI_RESULTS := build/ci

# $(call ci_group,STEPS,RESULT) runs the steps one after another and writes
# the counts of passed and failed steps and the failed steps' names.
define ci_group
passed=0; failed=0; failures=""; \
for step in $(1); do \
  echo "=== $$step"; \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory $$step; then \
    passed=$$((passed + 1)); \
  else \
    failed=$$((failed + 1)); failures="$$failures $$step"; \
  fi; \
  echo "--- $$step: $$(( $$(date +%s) - start )) s"; \
done; \
echo "$$passed $$failed$$failures" > $(2)
endef

ci: SHELL := /bin/bash
ci:
	@rm -rf $(CI_RESULTS) && mkdir -p $(CI_RESULTS)
	@( $(call ci_group,$(CI_STEPS_BLOCK),$(CI_RESULTS)/block.result) ) > $(CI_RESULTS)/block.log 2>&1 & block=$$!; \
	( $(call ci_group,$(CI_STEPS),$(CI_RESULTS)/rest.result) ); \
	wait $$block; \
	echo "=== steps of the 1.1 GHz block's build, run beside the others"; \
	cat $(CI_RESULTS)/block.log; \
	for group in block rest; do \
	  [ -f $(CI_RESULTS)/$$group.result ] || { echo "the $$group steps left no result"; exit 1; }; \
	done; \
	read passed_block failed_block failures_block < $(CI_RESULTS)/block.result; \
	read passed_rest failed_rest failures_rest < $(CI_RESULTS)/rest.result; \
	passed=$$((passed_block + passed_rest)); failed=$$((failed_block + failed_rest)); \
	failures=$$(echo $$failures_block $$failures_rest); \
	[ $$failed -eq 0 ] || echo "failed steps: $$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
