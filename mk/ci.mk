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

# The grade of the node-wide derivative: the same RTL and model at 769 ps
.PHONY: ci-compact-wide-fast-signoff
ci-compact-wide-fast-signoff:
	$(MAKE) --no-print-directory wide-src
	signoff run signoff/lir_compact_wide_fast.toml --only lock,design,bench --out $(CI_OUT)_compact_wide_fast -j 8

# The peak windows of the three gated configurations on their ce traces,
# each with its window moved
.PHONY: ci-peak-windows
ci-peak-windows:
	$(MAKE) --no-print-directory wide-src
	$(MAKE) --no-print-directory lp-peak-window lp-peak-window-fails wide-peak-window wide-peak-window-fails \
	  wide-fast-peak-window wide-fast-peak-window-fails

# The patched sources of every change, written once before the groups start
.PHONY: ci-sources
ci-sources:
	$(MAKE) --no-print-directory wide-src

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
# them in the form that CI reads. The patched sources are written first;
# then three groups that share no build folder run side by side: the 1.1 GHz
# block's build, the late change's and sweep change's databases with the
# compact derivative, and the derivatives with gated macros. Their output is
# shown group by group.
CI_GROUPS := block changes gated
CI_STEPS_block   := ci-signoff reset-flag-bench reset-flag-bench-released reset-test-mode-bench reset-test-mode-bench-unmended \
                    ci-flow check-floorplan-fails check-modes-fails equivalence \
                    check-xprop-test check-xprop-test-fails check-xprop check-xprop-fails check-scan check-scan-fails \
                    ci-early
CI_STEPS_changes := ci-eco-signoff \
                    ci-fast-signoff ci-fast-flow ci-fast-floorplan-fails ci-fast-equivalence ci-fast-early \
                    ci-sweep-signoff \
                    ci-eco-sweep-signoff eco-sweep-bench \
                    ci-compact-flow ci-compact-floorplan-fails ci-compact-equivalence ci-compact-early
CI_STEPS_gated   := ci-compact-lp-signoff \
                    ci-compact-lp-flow ci-compact-lp-floorplan-fails ci-compact-lp-equivalence ci-compact-lp-early \
                    ci-compact-wide-signoff ci-gate-benches \
                    ci-compact-wide-flow ci-compact-wide-floorplan-fails ci-compact-wide-equivalence ci-compact-wide-early \
                    ci-compact-wide-fast-signoff \
                    ci-compact-wide-fast-flow ci-compact-wide-fast-floorplan-fails ci-compact-wide-fast-equivalence \
                    ci-compact-wide-fast-early ci-peak-windows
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
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory ci-sources > $(CI_RESULTS)/sources.log 2>&1; then sources=0; \
	else tail -n 30 $(CI_RESULTS)/sources.log; sources=1; fi; \
	echo "--- ci-sources: $$(( $$(date +%s) - start )) s"; \
	for group in $(CI_GROUPS); do \
	  case $$group in \
	    block)   ( $(call ci_group,$(CI_STEPS_block),$(CI_RESULTS)/block.result) ) > $(CI_RESULTS)/block.log 2>&1 & ;; \
	    changes) ( $(call ci_group,$(CI_STEPS_changes),$(CI_RESULTS)/changes.result) ) > $(CI_RESULTS)/changes.log 2>&1 & ;; \
	    gated)   ( $(call ci_group,$(CI_STEPS_gated),$(CI_RESULTS)/gated.result) ) > $(CI_RESULTS)/gated.log 2>&1 & ;; \
	  esac; \
	done; \
	wait; \
	passed=0; failed=$$sources; failures=""; [ $$sources -eq 0 ] || failures="ci-sources"; \
	for group in $(CI_GROUPS); do \
	  echo "=== group $$group"; \
	  cat $(CI_RESULTS)/$$group.log; \
	  if [ -f $(CI_RESULTS)/$$group.result ]; then \
	    read group_passed group_failed group_failures < $(CI_RESULTS)/$$group.result; \
	    passed=$$((passed + group_passed)); failed=$$((failed + group_failed)); \
	    failures=$$(echo $$failures $$group_failures); \
	  else echo "the $$group steps left no result"; failed=$$((failed + 1)); failures=$$(echo $$failures $$group); fi; \
	done; \
	echo "--- ci: $$(( $$(date +%s) - start )) s in all"; \
	[ $$failed -eq 0 ] || echo "failed steps: $$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
