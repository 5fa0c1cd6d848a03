# ==============================================================================
# signoff.mk           Whole sign-off with the project's own checks
# ==============================================================================

SIGNOFF_LOG   := build/signoff/lir.log
FINAL_NETLIST  = $(BUILD)/final/lir.v

# Own checks of the routed design, each run whatever the others gave
SIGNOFF_OWN = check-clock check-vt check-utilization check-floorplan check-modes \
              check-xprop@XCHECK_NETLIST=$(FINAL_NETLIST) \
              check-scan@SCAN_NETLIST=$(FINAL_NETLIST)

# Only SIGNOFF PASS counts: an open item on the pending list fails here too.
.PHONY: signoff
signoff: SHELL := /bin/bash
signoff:
	$(MAKE) --no-print-directory gds handoff
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@failed=""; \
	signoff run signoff/lir.toml -j 8 2>&1 | tee $(SIGNOFF_LOG); \
	tail -n 1 $(SIGNOFF_LOG) | grep -q '^SIGNOFF PASS' || failed="$$failed signoff"; \
	for entry in $(SIGNOFF_OWN); do \
	  target=$${entry%%@*}; setting=$${entry#*@}; \
	  [ "$$setting" = "$$entry" ] && setting=""; \
	  echo "=== $$target $$setting"; \
	  $(MAKE) --no-print-directory $$target $$setting || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "not signed off:$$failed"; exit 1; fi; \
	echo "signed off: SIGNOFF PASS and every own check passed"
