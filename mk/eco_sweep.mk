# ==============================================================================
# eco_sweep.mk         Sweep change placed on the late change's layout
# ==============================================================================

# The change starts from the routed database of the late change as
# released, whose DEF make rebuilds to its recorded hash, and takes the
# released RTL of the grade's sweep change with the 1.1 GHz constraints, so
# that make rebuilds the released layout in build/released/eco_sweep. The
# reset flag's mend is then taken as a second ECO on that layout into
# build/eco_sweep, with the stages of the late change's flow.
ESW_BUILD   := build/released/eco_sweep
ESW_CLOSED  := build/released/eco
ESW_START   := $(ESW_CLOSED)/6_repair.odb
ESW_SRC     := build/released/fast_eco/src
ESW_STAMPS  := $(ESW_BUILD)/stamps
ESW_LOGS    := $(ESW_BUILD)/logs
ESW_FINAL   := $(ESW_BUILD)/final
ESW_RTL      = $(filter %_pkg.sv,$(wildcard $(ESW_SRC)/rtl/*.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(ESW_SRC)/rtl/*.sv)))
ESW_SDC     := $(filter-out constraints/lir_fast_%,$(sort $(wildcard constraints/*.sdc)))
ESW_FLOW    := flow/config.tcl flow/util.tcl
ESW_COMMON  := $(ESW_FLOW) flow/eco/common.tcl $(LIR_HOOK_TIMING)
ESW_ENV      = LIR_BUILD=$(ESW_BUILD) LIR_ECO_START=$(ESW_START) $(ECO_HOOKS)

# $(call esw_logged,NAME,COMMAND)
define esw_logged
	@mkdir -p $(ESW_LOGS)
	@echo "$(1): $(ESW_LOGS)/$(1).log"
	@$(2) > $(ESW_LOGS)/$(1).log 2>&1 || { tail -n 40 $(ESW_LOGS)/$(1).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL at 1.1 GHz
# ------------------------------------------------------------------------------
$(ESW_STAMPS)/synth.sha256: $(ESW_RTL) $(ESW_SDC) $(SYNTH_SCRIPT) FORCE
	@test -n "$(ESW_RTL)" || { echo "no patched RTL in $(ESW_SRC)/rtl: run make sweep-src"; exit 1; }
	$(content_stamp)

$(ESW_BUILD)/synth/lir_synth.v: $(ESW_STAMPS)/synth.sha256
	@mkdir -p $(@D)
	$(call esw_logged,synth,$(call run_synthesis,$(@D),lir,constraints/lir_func.sdc,$(ESW_RTL)))

# ------------------------------------------------------------------------------
# New netlist with the layout's names and chains
# ------------------------------------------------------------------------------
$(ESW_STAMPS)/chains.sha256: flow/eco/chains.tcl $(ESW_FLOW) $(ESW_START) FORCE
	$(content_stamp)

$(ESW_BUILD)/chains.txt: $(ESW_STAMPS)/chains.sha256
	$(call esw_logged,chains,$(ESW_ENV) $(call run_layout,flow/eco/chains.tcl))

$(ESW_STAMPS)/flatten.sha256: flow/eco/flatten.tcl $(ESW_FLOW) $(ESW_BUILD)/synth/lir_synth.v $(ESW_BUILD)/chains.txt FORCE
	$(content_stamp)

$(ESW_BUILD)/synth/lir_layout.v: $(ESW_STAMPS)/flatten.sha256
	$(call esw_logged,flatten,$(ESW_ENV) $(call run_layout,flow/eco/flatten.tcl))

# ------------------------------------------------------------------------------
# Stages on the late change's database
# ------------------------------------------------------------------------------
# The netlist update, placement, scan and route stages are those of the late
# change. The clock and repair stages are the sweep change's own.
$(ESW_STAMPS)/1_netlist.sha256: flow/eco/netlist.tcl $(ESW_COMMON) $(ECO_HOOK_FILES) $(ESW_START) $(ESW_BUILD)/synth/lir_layout.v FORCE
	$(content_stamp)

$(ESW_BUILD)/1_netlist.odb: $(ESW_STAMPS)/1_netlist.sha256
	$(call esw_logged,1_netlist,$(ESW_ENV) $(call run_layout,flow/eco/netlist.tcl))

ESW_STAGES  := 1_netlist 2_place 3_clock 4_scan 5_route 6_repair
ESW_SCRIPTS := flow/eco/place.tcl flow/eco_sweep/clock.tcl flow/eco/scan.tcl flow/eco/route.tcl flow/eco_sweep/repair.tcl

# $(call esw_stage,BEFORE,STAGE,SCRIPT)
define esw_stage
$(ESW_STAMPS)/$(2).sha256: $(3) $(ESW_COMMON) $(ECO_HOOK_FILES) $(ESW_SDC) $(ESW_BUILD)/$(1).odb FORCE
	$$(content_stamp)

$(ESW_BUILD)/$(2).odb: $(ESW_STAMPS)/$(2).sha256
	$$(call esw_logged,$(2),$$(ESW_ENV) $$(call run_layout,$(3)))
endef

$(foreach index,2 3 4 5 6,$(eval $(call esw_stage,$(word $(shell expr $(index) - 1),$(ESW_STAGES)),$(word $(index),$(ESW_STAGES)),$(word $(shell expr $(index) - 1),$(ESW_SCRIPTS)))))

# ------------------------------------------------------------------------------
# Final views and GDS
# ------------------------------------------------------------------------------
ESW_LAST := 6_repair

$(ESW_FINAL)/lir.def $(ESW_FINAL)/lir.v $(ESW_FINAL)/lir.spef $(ESW_FINAL)/lir_func.sdc &: $(ESW_BUILD)/$(ESW_LAST).odb flow/final.tcl
	$(call esw_logged,final,$(ESW_ENV) LIR_FINAL_STAGE=$(ESW_LAST) $(call run_layout,flow/final.tcl))

$(ESW_FINAL)/lir_shift.sdc: $(ESW_BUILD)/$(ESW_LAST).odb flow/final_shift.tcl constraints/lir_shift.sdc constraints/lir_common.sdc
	$(call esw_logged,final_shift,$(ESW_ENV) LIR_FINAL_STAGE=$(ESW_LAST) $(call run_layout,flow/final_shift.tcl))

$(ESW_FINAL)/lir.gds: $(ESW_FINAL)/lir.def flow/gds.py
	$(call esw_logged,gds,$(call run_gds,flow/gds.py,$<,$@))

$(ESW_BUILD)/lir_place.def: $(ESW_BUILD)/$(ESW_LAST).odb flow/eco/place_view.tcl
	$(call esw_logged,place_view,$(ESW_ENV) LIR_FINAL_STAGE=$(ESW_LAST) $(call run_layout,flow/eco/place_view.tcl))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
ESW_MEND = ECO_BUILD=build/eco_sweep ECO_CLOSED=$(ESW_BUILD) ECO_START=$(ESW_BUILD)/$(ESW_LAST).odb \
           ECO_SRC=build/fast_eco/src

.PHONY: eco-sweep eco-sweep-layout released-sweep-src
eco-sweep:
	$(MAKE) --no-print-directory released-sweep-src
	$(MAKE) --no-print-directory eco-sweep-layout
	$(MAKE) --no-print-directory sweep-src
	$(MAKE) --no-print-directory $(ESW_MEND) eco-layout

released-sweep-src:
	$(MAKE) --no-print-directory ECO_BUILD=build/released/eco ECO_RTL_BASE=build/released/src SWEEP_BUILD=build/released/fast_eco \
	  SWEEP_BASE=build/released/eco/src build/released/fast_eco/src.done

eco-sweep-layout: $(ESW_FINAL)/lir.gds $(ESW_FINAL)/lir.v $(ESW_FINAL)/lir.spef $(ESW_FINAL)/lir_func.sdc $(ESW_FINAL)/lir_shift.sdc \
                  $(ESW_BUILD)/lir_place.def

# ------------------------------------------------------------------------------
# Instance list and paths of the change
# ------------------------------------------------------------------------------
# The list names every cell added, every existing cell resized or moved and
# every existing instance whose pins changed nets, each with its reason, and
# every net rerouted with its layers.
ESW_INSTANCES := $(ESW_BUILD)/reports/instances.txt
ESW_PATHS     := $(ESW_BUILD)/reports/paths.txt
ESW_SESSIONS  := func_ss func_tt func_ff shift_ss shift_ff

$(ESW_INSTANCES): $(ESW_CLOSED)/final/lir.def $(ESW_CLOSED)/final/lir.v $(ESW_FINAL)/lir.def $(ESW_FINAL)/lir.v flow/eco_sweep/instances.py
	@mkdir -p $(@D)
	python3 flow/eco_sweep/instances.py $(ESW_CLOSED)/final/lir.def $(ESW_FINAL)/lir.def \
	  $(ESW_CLOSED)/final/lir.v $(ESW_FINAL)/lir.v $(ESW_BUILD)/reports/eco_hold_buffers.txt $@

# Paths into the change's endpoints on the late change's database and on
# this one, one session a mode and corner, without the router's aim
$(ESW_PATHS): $(ESW_BUILD)/$(ESW_LAST).odb $(ESW_FINAL)/lir.spef $(ESW_START) $(ESW_CLOSED)/final/lir.spef flow/eco_sweep/timing.tcl
	@mkdir -p $(@D)
	@rm -f $@.part
	@chain_flop=$$(awk 'NR == 2 { print $$2 }' $(ESW_BUILD)/reports/eco_scan.rpt); \
	for stage in before after; do \
	  if [ $$stage = before ]; then db=$(ESW_START); spef=$(ESW_CLOSED)/final/lir.spef; \
	  else db=$(ESW_BUILD)/$(ESW_LAST).odb; spef=$(ESW_FINAL)/lir.spef; fi; \
	  for session in $(ESW_SESSIONS); do \
	    log=$(ESW_LOGS)/paths_$${stage}_$$session.log; \
	    $(ESW_ENV) LIR_HOOK_TIMING=$(LIR_HOOK_TIMING) LIR_SWEEP_DB=$$db LIR_SWEEP_SPEF=$$spef LIR_SWEEP_SESSION=$$session LIR_SWEEP_STAGE=$$stage \
	      LIR_SWEEP_CHAIN_FLOP="$$chain_flop" $(call run_report,flow/eco_sweep/timing.tcl) > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    echo "$$stage: $$(grep -m1 '^SESSION' $$log)" >> $@.part; \
	    grep '^  [a-z_]* *worst slack' $$log >> $@.part || { echo "no slack in $$log"; exit 1; }; \
	  done; \
	done
	@mv $@.part $@
	@cat $@

.PHONY: eco-sweep-report
eco-sweep-report: $(ESW_INSTANCES) $(ESW_PATHS)
	@tail -n 9 $(ESW_INSTANCES)

# The list's counts against those of a sign-off run's frozen check
# (ESW_SIGNOFF, a run folder of signoff/lir_eco_sweep.toml)
ESW_SIGNOFF ?= build/signoff/lir_eco_sweep

.PHONY: eco-sweep-instances-check eco-sweep-instances-check-fails
eco-sweep-instances-check: $(ESW_INSTANCES)
	python3 flow/eco_sweep/compare.py $(ESW_INSTANCES) $(ESW_SIGNOFF)/report.json

eco-sweep-instances-check-fails: SHELL := /bin/bash
eco-sweep-instances-check-fails: $(ESW_INSTANCES)
	@mkdir -p $(ESW_BUILD)/tests
	@sed 's/^cells_added *\([0-9]*\)/cells_added        999/' $(ESW_INSTANCES) > $(ESW_BUILD)/tests/instances_wrong.txt
	@if python3 flow/eco_sweep/compare.py $(ESW_BUILD)/tests/instances_wrong.txt $(ESW_SIGNOFF)/report.json; then \
	  echo "the comparison passed a wrong count"; exit 1; \
	else echo "the comparison failed on a wrong count, as it must"; fi

# ------------------------------------------------------------------------------
# Own checks, hand-off views and picture
# ------------------------------------------------------------------------------
ESW_CHECK_RUN = $(MAKE) --no-print-directory LOGS=$(ESW_LOGS) CHECKS_DIR=$(ESW_BUILD)/checks

# The own checks and views are those of the mended database, made by the
# late change's targets in its folder. The reset check also runs with
# test_mode at 1.
.PHONY: eco-sweep-checks eco-sweep-handoff eco-sweep-picture
eco-sweep-checks: SHELL := /bin/bash
eco-sweep-checks:
	@failed=""; \
	$(MAKE) --no-print-directory $(ESW_MEND) eco-checks || failed="$$failed eco-checks"; \
	$(MAKE) --no-print-directory LOGS=build/eco_sweep/logs CHECKS_DIR=build/eco_sweep/checks check-xprop-test \
	  XCHECK_NETLIST=build/eco_sweep/final/lir.v CHECK_RTL="$(filter %_pkg.sv,$(wildcard build/fast_eco/src/rtl/*.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard build/fast_eco/src/rtl/*.sv)))" \
	  || failed="$$failed check-xprop-test"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every own check passed on the 1.1 GHz sweep change's layout"

eco-sweep-handoff:
	$(MAKE) --no-print-directory $(ESW_MEND) handoff-eco

$(ESW_BUILD)/lir_sweep.png $(ESW_BUILD)/lir_sweep_zoom.png &: $(ESW_FINAL)/lir.def $(ESW_INSTANCES) flow/eco_sweep/picture.tcl
	$(call esw_logged,picture,LIR_PICTURE_DEF=$< LIR_PICTURE=$(ESW_BUILD)/lir_sweep.png LIR_PICTURE_ZOOM=$(ESW_BUILD)/lir_sweep_zoom.png \
	  LIR_PICTURE_NETS=$(ESW_BUILD)/reports/rerouted_nets.txt LIR_PICTURE_CELLS=$(ESW_BUILD)/reports/added_cells.txt \
	  LIR_PICTURE_CAPTION="$(call picture_caption,$(ESW_BUILD))" $(call run_picture,flow/eco_sweep/picture.tcl))
	@echo "Cells and nets of the sweep change in $(ESW_BUILD)$(if $(PICTURE_RUN), (run $(PICTURE_RUN))) at commit $(picture_commit), drawn from $<" \
	  > $(ESW_BUILD)/lir_sweep.txt

eco-sweep-picture: $(ESW_BUILD)/lir_sweep.png
