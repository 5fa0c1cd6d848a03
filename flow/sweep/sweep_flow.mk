# ==============================================================================
# sweep_flow.mk        Sweep change in metal on the grade's routed layout
# ==============================================================================

# The change starts from the grade's released DEF, which make fast rebuilds
# to its recorded hash. Every stage runs with the grade's settings.
SWEEP_START   := build/fast/final/lir.def
SWEEP_LOGS    := $(SWEEP_BUILD)/logs
SWEEP_FINAL   := $(SWEEP_BUILD)/final
SWEEP_ENV     := LIR_BUILD=$(SWEEP_BUILD) LIR_GRADE_CONFIG=flow/fast/config.tcl
SWEEP_FLOW    := flow/config.tcl flow/util.tcl flow/fast/config.tcl
SWEEP_LEFS     = $(shell echo 'source flow/config.tcl; puts [concat $$tech_lef $$cell_lefs]' | tclsh)

# $(call sweep_logged,NAME,COMMAND)
define sweep_logged
	@mkdir -p $(SWEEP_LOGS)
	@echo "$(1): $(SWEEP_LOGS)/$(1).log"
	@$(2) > $(SWEEP_LOGS)/$(1).log 2>&1 || { tail -n 40 $(SWEEP_LOGS)/$(1).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Netlist change, trim, route and splice
# ------------------------------------------------------------------------------
$(SWEEP_STAMPS)/1_patch.sha256: flow/sweep/patch.tcl flow/sweep/patch.tsv $(SWEEP_FLOW) $(SWEEP_START) FORCE
	$(content_stamp)

$(SWEEP_BUILD)/1_patch.def $(SWEEP_BUILD)/patch_nets.txt &: $(SWEEP_STAMPS)/1_patch.sha256
	$(call sweep_logged,1_patch,$(SWEEP_ENV) LIR_SWEEP_START=$(SWEEP_START) $(call run_layout,flow/sweep/patch.tcl))

$(SWEEP_STAMPS)/2_trim.sha256: flow/sweep/trim.py $(SWEEP_BUILD)/1_patch.def $(SWEEP_BUILD)/patch_nets.txt FORCE
	$(content_stamp)

$(SWEEP_BUILD)/2_trim.def: $(SWEEP_STAMPS)/2_trim.sha256
	$(call sweep_logged,2_trim,python3 flow/sweep/trim.py $(SWEEP_BUILD)/patch_nets.txt $(SWEEP_BUILD)/1_patch.def $@ $(SWEEP_LEFS))

$(SWEEP_STAMPS)/3_route.sha256: flow/sweep/route.tcl $(SWEEP_FLOW) $(SWEEP_BUILD)/2_trim.def FORCE
	$(content_stamp)

$(SWEEP_BUILD)/3_route_session.def: $(SWEEP_STAMPS)/3_route.sha256
	$(call sweep_logged,3_route,$(SWEEP_ENV) $(call run_layout,flow/sweep/route.tcl))

$(SWEEP_STAMPS)/4_splice.sha256: flow/sweep/splice.py $(SWEEP_BUILD)/2_trim.def $(SWEEP_BUILD)/3_route_session.def FORCE
	$(content_stamp)

$(SWEEP_BUILD)/4_splice.def: $(SWEEP_STAMPS)/4_splice.sha256
	$(call sweep_logged,4_splice,python3 flow/sweep/splice.py $(SWEEP_BUILD)/patch_nets.txt $(SWEEP_BUILD)/2_trim.def $(SWEEP_BUILD)/3_route_session.def $@)

$(SWEEP_STAMPS)/5_sweep.sha256: flow/sweep/load.tcl $(SWEEP_FLOW) $(SWEEP_BUILD)/4_splice.def FORCE
	$(content_stamp)

$(SWEEP_BUILD)/5_sweep.odb: $(SWEEP_STAMPS)/5_sweep.sha256
	$(call sweep_logged,5_sweep,$(SWEEP_ENV) $(call run_layout,flow/sweep/load.tcl))

# ------------------------------------------------------------------------------
# Final views and GDS
# ------------------------------------------------------------------------------
$(SWEEP_FINAL)/lir.def $(SWEEP_FINAL)/lir.v $(SWEEP_FINAL)/lir.spef $(SWEEP_FINAL)/lir_func.sdc &: $(SWEEP_BUILD)/5_sweep.odb flow/final.tcl
	$(call sweep_logged,final,$(SWEEP_ENV) LIR_FINAL_STAGE=5_sweep $(call run_layout,flow/final.tcl))

$(SWEEP_FINAL)/lir_shift.sdc: $(SWEEP_BUILD)/5_sweep.odb flow/final_shift.tcl constraints/lir_shift.sdc constraints/lir_common.sdc
	$(call sweep_logged,final_shift,$(SWEEP_ENV) LIR_FINAL_STAGE=5_sweep $(call run_layout,flow/final_shift.tcl))

$(SWEEP_FINAL)/lir.gds: $(SWEEP_FINAL)/lir.def flow/gds.py
	$(call sweep_logged,gds,$(call run_gds,flow/gds.py,$<,$@))

$(SWEEP_BUILD)/lir_place.def: $(SWEEP_BUILD)/5_sweep.odb flow/eco/place_view.tcl
	$(call sweep_logged,place_view,$(SWEEP_ENV) LIR_FINAL_STAGE=5_sweep $(call run_layout,flow/eco/place_view.tcl))

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference of the sign-off's equivalence
# ------------------------------------------------------------------------------
$(SWEEP_STAMPS)/synth.sha256: $(SWEEP_BUILD)/src.done $(SWEEP_RTL) constraints/lir_fast_func.sdc $(SYNTH_SCRIPT) FORCE
	$(content_stamp)

$(SWEEP_BUILD)/synth/lir_synth.v: $(SWEEP_STAMPS)/synth.sha256
	@mkdir -p $(@D)
	$(call sweep_logged,synth,$(call run_synthesis,$(@D),lir,constraints/lir_fast_func.sdc,$(SWEEP_RTL)))

# ------------------------------------------------------------------------------
# Change report: spares taken into service, nets rerouted, new paths
# ------------------------------------------------------------------------------
# The instance list fails where the layout breaks the change's own goals,
# which signoff/lir_fast_eco.toml derives: spares in service and nets
# rerouted.
SWEEP_MAX_SPARES := 44
SWEEP_MAX_NETS   := 75
SWEEP_INSTANCES  := $(SWEEP_BUILD)/reports/instances.txt
SWEEP_PATHS     := $(SWEEP_BUILD)/reports/paths.txt
SWEEP_SESSIONS  := func_ss func_ff shift_ss shift_ff

$(SWEEP_INSTANCES): $(SWEEP_START) $(SWEEP_FINAL)/lir.def flow/sweep/patch.tsv flow/sweep/instances.py
	@mkdir -p $(@D)
	python3 flow/sweep/instances.py $(SWEEP_START) $(SWEEP_FINAL)/lir.def flow/sweep/patch.tsv $@ \
	  $(SWEEP_MAX_SPARES) $(SWEEP_MAX_NETS)

# Paths into the change's endpoints before the change (the grade's routed
# database) and after it, one session a mode and corner.
$(SWEEP_PATHS): $(SWEEP_BUILD)/5_sweep.odb $(SWEEP_FINAL)/lir.spef flow/sweep/timing.tcl build/fast/14_eco.odb build/fast/final/lir.spef
	@mkdir -p $(@D)
	@rm -f $@.part
	@for stage in before after; do \
	  if [ $$stage = before ]; then db=build/fast/14_eco.odb; spef=build/fast/final/lir.spef; \
	  else db=$(SWEEP_BUILD)/5_sweep.odb; spef=$(SWEEP_FINAL)/lir.spef; fi; \
	  for session in $(SWEEP_SESSIONS); do \
	    log=$(SWEEP_LOGS)/paths_$${stage}_$$session.log; \
	    $(SWEEP_ENV) LIR_HOOK_TIMING=$(LIR_HOOK_TIMING) LIR_SWEEP_DB=$$db LIR_SWEEP_SPEF=$$spef LIR_SWEEP_SESSION=$$session \
	      $(call run_layout,flow/sweep/timing.tcl) > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    echo "$$stage: $$(grep -m1 '^SESSION' $$log)" >> $@.part; \
	    grep '^  [a-z_]* *worst slack' $$log >> $@.part || { echo "no slack in $$log"; exit 1; }; \
	  done; \
	done
	@mv $@.part $@
	@cat $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: sweep sweep-layout sweep-report sweep-checks sweep-handoff
sweep:
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory GRADE=fast gds
	$(MAKE) --no-print-directory sweep-src
	$(MAKE) --no-print-directory sweep-layout sweep-report

sweep-layout: $(SWEEP_FINAL)/lir.gds $(SWEEP_FINAL)/lir.v $(SWEEP_FINAL)/lir.spef $(SWEEP_FINAL)/lir_func.sdc \
              $(SWEEP_FINAL)/lir_shift.sdc $(SWEEP_BUILD)/lir_place.def $(SWEEP_BUILD)/synth/lir_synth.v

sweep-report: $(SWEEP_INSTANCES) $(SWEEP_PATHS)
	@tail -n 8 $(SWEEP_INSTANCES)

# The grade's settings reach the hand-off's pattern rules through the
# environment.
sweep-handoff: export LIR_GRADE_CONFIG := flow/fast/config.tcl
sweep-handoff: $(call handoff_files,$(SWEEP_BUILD))

# ------------------------------------------------------------------------------
# Picture of the change
# ------------------------------------------------------------------------------
$(SWEEP_BUILD)/lir_sweep.png $(SWEEP_BUILD)/lir_sweep_zoom.png &: $(SWEEP_FINAL)/lir.def $(SWEEP_BUILD)/patch_nets.txt flow/sweep/patch.tsv flow/picture_sweep.tcl
	$(call sweep_logged,picture_sweep,LIR_PICTURE_DEF=$< LIR_PICTURE=$@ LIR_PICTURE_NETS=$(SWEEP_BUILD)/patch_nets.txt \
	  LIR_PICTURE_TABLE=flow/sweep/patch.tsv LIR_PICTURE_ZOOM=$(SWEEP_BUILD)/lir_sweep_zoom.png LIR_PICTURE_CAPTION="$(call picture_caption,$(SWEEP_BUILD))" \
	  $(call run_picture,flow/picture_sweep.tcl))
	@echo "Nets and spare cells of the sweep change in $(SWEEP_BUILD)$(if $(PICTURE_RUN), (run $(PICTURE_RUN))) at commit $(picture_commit), drawn from $<" \
	  > $(SWEEP_BUILD)/lir_sweep.txt

.PHONY: sweep-picture
sweep-picture: $(SWEEP_BUILD)/lir_sweep.png

# ------------------------------------------------------------------------------
# Own checks on the changed layout
# ------------------------------------------------------------------------------
# Each runs whatever the others gave, with the grade's settings and the
# change's files. The floorplan check reads the spares in service from the
# patch table.
SWEEP_CHECK_RUN = $(MAKE) --no-print-directory GRADE=fast LOGS=$(SWEEP_LOGS) CHECKS_DIR=$(SWEEP_BUILD)/checks

sweep-checks: SHELL := /bin/bash
sweep-checks: sweep-layout
	@mkdir -p $(SWEEP_LOGS)
	@failed=""; \
	$(SWEEP_CHECK_RUN) check-clock CLOCK_DB=$(SWEEP_BUILD)/5_sweep.odb CLOCK_SPEF=$(SWEEP_FINAL)/lir.spef || failed="$$failed check-clock"; \
	$(SWEEP_CHECK_RUN) check-vt ROUTED_DEF=$(SWEEP_FINAL)/lir.def || failed="$$failed check-vt"; \
	$(SWEEP_CHECK_RUN) check-utilization ROUTED_DEF=$(SWEEP_FINAL)/lir.def || failed="$$failed check-utilization"; \
	LIR_SPARE_TABLE=flow/sweep/patch.tsv $(SWEEP_CHECK_RUN) check-floorplan CHECK_DEF=$(SWEEP_BUILD)/lir_place.def || failed="$$failed check-floorplan"; \
	for sdc in constraints/lir_fast_func.sdc constraints/lir_shift.sdc; do \
	  log=$(SWEEP_LOGS)/mode_$$(basename $$sdc .sdc).log; \
	  $(SWEEP_ENV) LIR_MODE_STAGE=5_sweep LIR_MODE_SDC=$$sdc $(call run_layout,flow/check_mode.tcl) > $$log 2>&1 \
	    && tail -n 1 $$log || { tail -n 5 $$log; failed="$$failed check-modes"; }; \
	done; \
	$(SWEEP_CHECK_RUN) check-scan SCAN_NETLIST=$(SWEEP_FINAL)/lir.v || failed="$$failed check-scan"; \
	$(SWEEP_CHECK_RUN) check-xprop XCHECK_NETLIST=$(SWEEP_FINAL)/lir.v CHECK_RTL="$(SWEEP_RTL)" || failed="$$failed check-xprop"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every own check passed on the sweep change's layout"

# Without the patch table, the floorplan check must fail on the spares in
# service, and the instance list on goals the change breaks.
.PHONY: sweep-checks-fails
sweep-checks-fails: SHELL := /bin/bash
sweep-checks-fails: $(SWEEP_BUILD)/lir_place.def $(SWEEP_FINAL)/lir.def
	@mkdir -p $(SWEEP_BUILD)/tests
	@if $(SWEEP_ENV) LIR_CHECK_DEF=$(SWEEP_BUILD)/lir_place.def $(call run_layout,flow/check_floorplan.tcl) \
	      > $(SWEEP_BUILD)/tests/floorplan_no_table.log 2>&1; then \
	    echo "check-floorplan passed spares in service without their table"; exit 1; \
	else grep -m 1 'not tied low' $(SWEEP_BUILD)/tests/floorplan_no_table.log; echo "check-floorplan failed without the patch table, as it must"; fi
	@if python3 flow/sweep/instances.py $(SWEEP_START) $(SWEEP_FINAL)/lir.def flow/sweep/patch.tsv \
	      $(SWEEP_BUILD)/tests/instances_tight.txt 41 68 > $(SWEEP_BUILD)/tests/instances_tight.log 2>&1; then \
	    echo "the instance list passed goals one under the figures"; exit 1; \
	else grep FAIL $(SWEEP_BUILD)/tests/instances_tight.log; echo "the instance list failed on goals one under the figures, as it must"; fi
