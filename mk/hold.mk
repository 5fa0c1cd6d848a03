# ==============================================================================
# hold.mk              Hold buffer and spare clock tables of lir_fast
# ==============================================================================

HOLD_BUILD    ?= build/fast
HOLD_CONFIG   ?= flow/fast/config.tcl
HOLD_SIGNOFF  ?= build/signoff/fast_r05
HOLD_REPORTS  ?= $(HOLD_BUILD)/reports/hold
HOLD_THREADS  ?= 4
HOLD_PYTHON   ?= python3
HOLD_CORNERS  := ff tt ss

HOLD_SESSION = LIR_BUILD=$(HOLD_BUILD) LIR_GRADE_CONFIG=$(HOLD_CONFIG) LIR_HOLD_THREADS=$(HOLD_THREADS)

# $(call hold_session,NAME,DATABASE,PARASITICS,CORNER,RUN) runs one timing
# session into paths_NAME.txt and stops on its failure with the log's end.
define hold_session
	@echo "hold paths $(1)"
	@$(HOLD_SESSION) LIR_HOLD_DB=$(2) LIR_HOLD_PARASITICS=$(3) LIR_HOLD_CORNER=$(4) \
	    LIR_HOLD_REPORT=$(HOLD_REPORTS)/paths_$(1).txt $(5) \
	    > $(HOLD_BUILD)/logs/hold_$(1).log 2>&1 || { tail -n 5 $(HOLD_BUILD)/logs/hold_$(1).log; exit 1; }

endef

# The record reads the grade as built and one sign-off run of it, which no
# target makes, so a missing run folder stops the target before any session.
# The sign-off view takes the report hook and the aimed view leaves it out.
.PHONY: hold-record
hold-record:
	@for path in $(HOLD_BUILD)/14_eco.odb $(HOLD_BUILD)/10_cts.odb $(HOLD_BUILD)/final/lir.def \
	             $(HOLD_SIGNOFF)/report.json $(HOLD_SIGNOFF)/power/instances.tsv; do \
	    [ -e $$path ] || { echo "FAIL  hold record: $$path is missing"; exit 1; }; \
	done
	@mkdir -p $(HOLD_REPORTS) $(HOLD_BUILD)/logs
	$(foreach corner,$(HOLD_CORNERS),$(call hold_session,signoff_$(corner),$(HOLD_BUILD)/14_eco.odb,$(HOLD_SIGNOFF)/parasitics/$(shell echo $(corner) | tr a-z A-Z).spef,$(corner),$(call run_report,flow/hold/hold_paths.tcl)))
	$(foreach corner,$(HOLD_CORNERS),$(call hold_session,aimed_$(corner),$(HOLD_BUILD)/14_eco.odb,$(HOLD_SIGNOFF)/parasitics/$(shell echo $(corner) | tr a-z A-Z).spef,$(corner),LIR_HOOK_REPORT= $(call run_layout,flow/hold/hold_paths.tcl)))
	$(foreach corner,$(HOLD_CORNERS),$(call hold_session,tree_$(corner),$(HOLD_BUILD)/10_cts.odb,placement,$(corner),LIR_HOOK_REPORT= $(call run_layout,flow/hold/hold_paths.tcl)))
	@echo "clock power"
	@$(HOLD_SESSION) LIR_HOLD_DB=$(HOLD_BUILD)/14_eco.odb LIR_HOLD_SIGNOFF=$(HOLD_SIGNOFF) \
	    LIR_HOLD_REPORT=$(HOLD_REPORTS)/clock_power.txt LIR_HOOK_REPORT= $(call run_layout,flow/hold/clock_power.tcl) \
	    > $(HOLD_BUILD)/logs/hold_clock_power.log 2>&1 || { tail -n 5 $(HOLD_BUILD)/logs/hold_clock_power.log; exit 1; }
	$(HOLD_PYTHON) flow/hold/hold_classes.py $(HOLD_REPORTS) $(HOLD_SIGNOFF) $(HOLD_BUILD)/final/lir.def \
	    $(HOLD_REPORTS)/hold_tables.txt
	$(HOLD_PYTHON) flow/hold/spare_clock.py $(HOLD_REPORTS)/clock_power.txt $(HOLD_SIGNOFF) \
	    $(HOLD_REPORTS)/spare_clock.txt
