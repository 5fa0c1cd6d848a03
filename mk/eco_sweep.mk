# ==============================================================================
# eco_sweep.mk         Sweep change placed on the late change's layout
# ==============================================================================

# The change starts from the routed database of the late change, whose DEF
# make rebuilds to its recorded hash, and takes the RTL of the grade's sweep
# change (make sweep-src) with the 1.1 GHz constraints.
ESW_BUILD   := build/eco_sweep
ESW_CLOSED  := build/eco
ESW_START   := $(ESW_CLOSED)/6_repair.odb
ESW_SRC     := build/fast_eco/src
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
.PHONY: eco-sweep eco-sweep-layout
eco-sweep:
	$(MAKE) --no-print-directory sweep-src
	$(MAKE) --no-print-directory eco-sweep-layout

eco-sweep-layout: $(ESW_FINAL)/lir.gds $(ESW_FINAL)/lir.v $(ESW_FINAL)/lir.spef $(ESW_FINAL)/lir_func.sdc $(ESW_FINAL)/lir_shift.sdc \
                  $(ESW_BUILD)/lir_place.def
