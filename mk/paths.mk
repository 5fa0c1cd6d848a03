# ==============================================================================
# paths.mk             Worst-path excerpts of the routed block
# ==============================================================================

PATHS_DB        ?= $(BUILD)/$(LAST_STAGE).odb
PATHS_SPEF      ?= $(FINAL)/lir.spef
PATHS_FUNC_SDC  ?= $(FUNC_SDC)
PATHS_SHIFT_SDC ?= $(SHIFT_SDC)
PATHS_REPORT    ?= $(BUILD)/reports/paths.txt

# The report and its log take the same name, so a run on a bad input leaves
# the report of the routed block in place.
.PHONY: paths paths-fails
paths:
	@mkdir -p $(dir $(PATHS_REPORT)) $(LOGS)
	@LIR_PATHS_DB=$(PATHS_DB) LIR_PATHS_SPEF=$(PATHS_SPEF) LIR_PATHS_REPORT=$(PATHS_REPORT) \
	    LIR_PATHS_FUNC_SDC=$(PATHS_FUNC_SDC) LIR_PATHS_SHIFT_SDC=$(PATHS_SHIFT_SDC) \
	    $(call run_report,flow/report_paths.tcl) > $(LOGS)/$(basename $(notdir $(PATHS_REPORT))).log 2>&1; \
	    status=$$?; grep -E '^  |^(PASS|FAIL)' $(LOGS)/$(basename $(notdir $(PATHS_REPORT))).log; exit $$status

# Functional constraints that declare the clocks unrelated leave the crossing
# sections empty, and the report must fail on them.
paths-fails:
	@mkdir -p $(TESTS)
	$(call must_fail,paths,PATHS_FUNC_SDC=tests/cases/no_crossing.sdc PATHS_REPORT=$(TESTS)/paths_no_crossing.txt,constraints that bound no crossing)
