# ==============================================================================
# signoff.mk           Whole sign-off of every database with own checks
# ==============================================================================

SIGNOFF_LOGS  := build/signoff

# The configurations are signed off in lanes side by side beside the own
# checks, and the logs are shown in order when all have ended. One whole
# sign-off run took the machine's
# used memory to about 15 GB at eight threads and a power and drop run to
# about 8 GB (run record r36), and in release 1.6 four runs side by side ran
# out of memory, so two lanes take the whole runs and a third the peak
# configurations' power and drop.
SIGNOFF_LANES  := A B C
SIGNOFF_LANE_A := lir lir_fast lir_eco_sweep lir_compact_lp lir_compact_wide_fast
SIGNOFF_LANE_B := lir_eco lir_fast_eco lir_compact lir_compact_wide
SIGNOFF_LANE_C := lir_compact_lp_peak lir_compact_wide_peak lir_compact_wide_fast_peak
SIGNOFF_JOBS_A := 6
SIGNOFF_JOBS_B := 6
SIGNOFF_JOBS_C := 3

# Own checks of a routed layout, each run whatever the others gave. FOLDER
# stands for the build folder of the database.
SIGNOFF_OWN = check-clock check-vt check-utilization check-floorplan check-modes \
              check-xprop@XCHECK_NETLIST=FOLDER/final/lir.v \
              check-scan@SCAN_NETLIST=FOLDER/final/lir.v

# Databases: configuration, make options and build folder
SIGNOFF_DATABASES := lir@@build/lir_mend lir_eco@@build/eco lir_fast@GRADE=fast@build/fast lir_fast_eco@GRADE=fast_eco@build/fast_eco \
                     lir_eco_sweep@@build/eco_sweep lir_compact@GRADE=compact@build/compact_mend \
                     lir_compact_lp@GRADE=compact_lp@build/compact_lp \
                     lir_compact_wide@GRADE=compact_wide@build/compact_wide \
                     lir_compact_wide_fast@GRADE=compact_wide_fast@build/compact_wide_fast_mend

# The drop of the databases with gated macro clocks is judged at peak by a
# configuration of each one's own, which runs only the power and drop
# checks on the same layout.
SIGNOFF_PEAKS := lir_compact_lp_peak lir_compact_wide_peak lir_compact_wide_fast_peak

# The peak window of each peak configuration, judged on a trace of every
# macro's ce on its own RTL and period
SIGNOFF_WINDOWS := lp-peak-window wide-peak-window wide-fast-peak-window

# Every configuration runs with the release bars, so an open item fails too.
# Only SIGNOFF PASS on each, and every own check on each, signs off.
.PHONY: signoff
signoff: SHELL := /bin/bash
signoff:
	$(MAKE) --no-print-directory lir-mend
	$(MAKE) --no-print-directory lir-mend-handoff
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory handoff-eco
	$(MAKE) --no-print-directory GRADE=fast gds handoff
	$(MAKE) --no-print-directory sweep-src
	$(MAKE) --no-print-directory GRADE=fast_eco gds handoff
	$(MAKE) --no-print-directory eco-sweep
	$(MAKE) --no-print-directory eco-sweep-handoff eco-sweep-report
	$(MAKE) --no-print-directory compact-mend
	$(MAKE) --no-print-directory compact-mend-handoff
	$(MAKE) --no-print-directory power-src
	$(MAKE) --no-print-directory GRADE=compact_lp gds handoff
	$(MAKE) --no-print-directory wide-src
	$(MAKE) --no-print-directory GRADE=compact_wide gds handoff
	$(MAKE) --no-print-directory compact-wide-fast-mend
	$(MAKE) --no-print-directory compact-wide-fast-mend-handoff
	$(MAKE) --no-print-directory wide-frozen-start
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/own_checks.failed; \
	( own_failed=""; \
	  for database in $(SIGNOFF_DATABASES); do \
	    config=$${database%%@*}; rest=$${database#*@}; options=$${rest%%@*}; folder=$${rest#*@}; \
	    if [ $$config = lir ]; then \
	      echo "=== lir-mend-checks"; \
	      $(MAKE) --no-print-directory lir-mend-checks || own_failed="$$own_failed lir-mend-checks"; \
	      continue; \
	    fi; \
	    if [ $$config = lir_eco ]; then \
	      echo "=== eco-checks"; \
	      $(MAKE) --no-print-directory eco-checks || own_failed="$$own_failed eco-checks"; \
	      continue; \
	    fi; \
	    if [ $$config = lir_eco_sweep ]; then \
	      echo "=== eco-sweep-checks"; \
	      $(MAKE) --no-print-directory eco-sweep-checks || own_failed="$$own_failed eco-sweep-checks"; \
	      continue; \
	    fi; \
	    if [ $$config = lir_compact ]; then \
	      echo "=== compact-mend-checks"; \
	      $(MAKE) --no-print-directory compact-mend-checks || own_failed="$$own_failed compact-mend-checks"; \
	      continue; \
	    fi; \
	    if [ $$config = lir_compact_wide_fast ]; then \
	      echo "=== compact-wide-fast-mend-checks"; \
	      $(MAKE) --no-print-directory compact-wide-fast-mend-checks || own_failed="$$own_failed compact-wide-fast-mend-checks"; \
	      continue; \
	    fi; \
	    extra=""; \
	    case $$config in lir_fast_eco|lir_compact|lir_compact_lp|lir_compact_wide|lir_compact_wide_fast) extra="check-xprop-test@XCHECK_NETLIST=FOLDER/final/lir.v";; esac; \
	    for entry in $(SIGNOFF_OWN) $$extra; do \
	      target=$${entry%%@*}; setting=$${entry#*@}; \
	      [ "$$setting" = "$$entry" ] && setting=""; \
	      setting=$${setting/FOLDER/$$folder}; \
	      echo "=== $$config: $$target $$setting"; \
	      $(MAKE) --no-print-directory $$options $$target $$setting || own_failed="$$own_failed $$config:$$target"; \
	    done; \
	  done; \
	  for window in $(SIGNOFF_WINDOWS); do \
	    echo "=== $$window"; \
	    $(MAKE) --no-print-directory $$window || own_failed="$$own_failed $$window"; \
	  done; \
	  echo "$$own_failed" > $(SIGNOFF_LOGS)/own_checks.failed ) > $(SIGNOFF_LOGS)/own_checks.log 2>&1 & \
	for lane in $(foreach lane,$(SIGNOFF_LANES),"$(SIGNOFF_JOBS_$(lane)) $(SIGNOFF_LANE_$(lane))"); do \
	  ( set -- $$lane; jobs=$$1; shift; \
	    for config in "$$@"; do \
	      case $$config in \
	        *_peak) signoff run signoff/$$config.toml --only power,ir -j $$jobs --out $(SIGNOFF_LOGS)/$$config \
	                  > $(SIGNOFF_LOGS)/$$config.log 2>&1;; \
	        *) signoff run signoff/$$config.toml --release -j $$jobs > $(SIGNOFF_LOGS)/$$config.log 2>&1;; \
	      esac; \
	    done ) & \
	done; \
	wait; \
	failed=""; \
	for database in $(SIGNOFF_DATABASES); do \
	  config=$${database%%@*}; \
	  echo "=== signoff/$$config.toml"; \
	  cat $(SIGNOFF_LOGS)/$$config.log; \
	  tail -n 1 $(SIGNOFF_LOGS)/$$config.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$config"; \
	done; \
	for peak in $(SIGNOFF_PEAKS); do \
	  echo "=== signoff/$$peak.toml --only power,ir"; \
	  cat $(SIGNOFF_LOGS)/$$peak.log; \
	  tail -n 1 $(SIGNOFF_LOGS)/$$peak.log | grep -q '^SIGNOFF PARTIAL .*: 2 passed; not run:' \
	    || failed="$$failed $$peak"; \
	done; \
	cat $(SIGNOFF_LOGS)/own_checks.log; \
	[ -f $(SIGNOFF_LOGS)/own_checks.failed ] || failed="$$failed own-checks-unfinished"; \
	failed="$$failed $$(cat $(SIGNOFF_LOGS)/own_checks.failed 2>/dev/null)"; failed=$$(echo $$failed); \
	if [ -n "$$failed" ]; then echo "not signed off: $$failed"; exit 1; fi; \
	echo "signed off: SIGNOFF PASS on every configuration and every own check passed on each"
