# ==============================================================================
# signoff.mk           Whole sign-off of both databases with own checks
# ==============================================================================

SIGNOFF_LOGS   := build/signoff
FINAL_NETLIST   = $(BUILD)/final/lir.v
SIGNOFF_JOBS   := 8

# Own checks of the closed layout, each run whatever the others gave
SIGNOFF_OWN = check-clock check-vt check-utilization check-floorplan check-modes \
              check-xprop@XCHECK_NETLIST=$(FINAL_NETLIST) \
              check-scan@SCAN_NETLIST=$(FINAL_NETLIST)

# Both configurations run with the release bars, so an open item fails too.
# Only SIGNOFF PASS on both, and every own check on both, signs off.
.PHONY: signoff
signoff: SHELL := /bin/bash
signoff:
	$(MAKE) --no-print-directory gds handoff
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory handoff-eco
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	for config in lir lir_eco; do \
	  echo "=== signoff/$$config.toml"; \
	  signoff run signoff/$$config.toml --release -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_LOGS)/$$config.log; \
	  tail -n 1 $(SIGNOFF_LOGS)/$$config.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$config"; \
	done; \
	for entry in $(SIGNOFF_OWN); do \
	  target=$${entry%%@*}; setting=$${entry#*@}; \
	  [ "$$setting" = "$$entry" ] && setting=""; \
	  echo "=== $$target $$setting"; \
	  $(MAKE) --no-print-directory $$target $$setting || failed="$$failed $$target"; \
	done; \
	echo "=== eco-checks"; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
	if [ -n "$$failed" ]; then echo "not signed off:$$failed"; exit 1; fi; \
	echo "signed off: SIGNOFF PASS on both configurations and every own check passed on both"
