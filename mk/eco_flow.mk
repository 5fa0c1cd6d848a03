# ==============================================================================
# eco_flow.mk          Late change taken on the closed layout
# ==============================================================================

# This file is read ahead of flow.mk, so it names the closed build's files
# and the flow's inputs itself. The late change of release 1.0 is rebuilt
# on the closed block as released (make GRADE=released final) into
# build/released/eco, and the reset flag's mend is a second ECO on that
# routed layout, with the same stages and the hold stage after them.
ECO_BUILD  := build/eco
ECO_CLOSED ?= build/released/eco
ECO_START  ?= $(ECO_CLOSED)/6_repair.odb
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS   := $(ECO_BUILD)/logs
ECO_SRC    := $(ECO_BUILD)/src
ECO_RTL     = $(filter %_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_FINAL  := $(ECO_BUILD)/final
ECO_SDC    := $(filter-out constraints/lir_fast_%,$(sort $(wildcard constraints/*.sdc)))
ECO_SYNTH_SDC ?= constraints/lir_func.sdc
ECO_FLOW   := flow/config.tcl flow/util.tcl
ECO_COMMON := $(ECO_FLOW) flow/eco/common.tcl $(LIR_HOOK_TIMING)
ECO_ENV     = LIR_BUILD=$(ECO_BUILD) LIR_ECO_START=$(ECO_START) $(ECO_HOOKS)

# $(call eco_logged,NAME,COMMAND)
define eco_logged
	@mkdir -p $(ECO_LOGS)
	@echo "$(1): $(ECO_LOGS)/$(1).log"
	@$(2) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -n 40 $(ECO_LOGS)/$(1).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
$(ECO_STAMPS)/synth.sha256: $(ECO_RTL) $(ECO_SDC) $(SYNTH_SCRIPT) FORCE
	@test -n "$(ECO_RTL)" || { echo "no patched RTL in $(ECO_SRC)/rtl: run make eco-src"; exit 1; }
	$(content_stamp)

$(ECO_BUILD)/synth/lir_synth.v: $(ECO_STAMPS)/synth.sha256
	@mkdir -p $(@D)
	$(call eco_logged,synth,$(call run_synthesis,$(@D),lir,$(ECO_SYNTH_SDC),$(ECO_RTL)))

# ------------------------------------------------------------------------------
# Stages on the closed database
# ------------------------------------------------------------------------------
# The closed block's scan links, and the new netlist flattened with the
# layout's names, scan flops and chains
$(ECO_STAMPS)/chains.sha256: flow/eco/chains.tcl $(ECO_FLOW) $(ECO_START) FORCE
	$(content_stamp)

$(ECO_BUILD)/chains.txt: $(ECO_STAMPS)/chains.sha256
	$(call eco_logged,chains,$(ECO_ENV) $(call run_layout,flow/eco/chains.tcl))

$(ECO_STAMPS)/flatten.sha256: flow/eco/flatten.tcl $(ECO_FLOW) $(ECO_BUILD)/synth/lir_synth.v $(ECO_BUILD)/chains.txt FORCE
	$(content_stamp)

$(ECO_BUILD)/synth/lir_layout.v: $(ECO_STAMPS)/flatten.sha256
	$(call eco_logged,flatten,$(ECO_ENV) $(call run_layout,flow/eco/flatten.tcl))

$(ECO_STAMPS)/1_netlist.sha256: flow/eco/netlist.tcl $(ECO_COMMON) $(ECO_HOOK_FILES) $(ECO_START) $(ECO_BUILD)/synth/lir_layout.v FORCE
	$(content_stamp)

$(ECO_BUILD)/1_netlist.odb: $(ECO_STAMPS)/1_netlist.sha256
	$(call eco_logged,1_netlist,$(ECO_ENV) $(call run_layout,flow/eco/netlist.tcl))

# Each later stage reads the database of the one before.
ECO_STAGES := 1_netlist 2_place 3_clock 4_scan 5_route 6_repair 7_hold

define eco_stage
$(ECO_STAMPS)/$(2).sha256: flow/eco/$(word 2,$(subst _, ,$(2))).tcl $(ECO_COMMON) $(ECO_HOOK_FILES) $(ECO_SDC) $(ECO_BUILD)/$(1).odb FORCE
	$$(content_stamp)

$(ECO_BUILD)/$(2).odb: $(ECO_STAMPS)/$(2).sha256
	$$(call eco_logged,$(2),$$(ECO_ENV) $$(call run_layout,flow/eco/$(word 2,$(subst _, ,$(2))).tcl))
endef

$(foreach index,2 3 4 5 6 7,$(eval $(call eco_stage,$(word $(shell expr $(index) - 1),$(ECO_STAGES)),$(word $(index),$(ECO_STAGES)))))

# ------------------------------------------------------------------------------
# Final views and GDS
# ------------------------------------------------------------------------------
ECO_LAST := 7_hold

$(ECO_FINAL)/lir.def $(ECO_FINAL)/lir.v $(ECO_FINAL)/lir.spef $(ECO_FINAL)/lir_func.sdc &: $(ECO_BUILD)/$(ECO_LAST).odb flow/final.tcl
	$(call eco_logged,final,$(ECO_ENV) LIR_FINAL_STAGE=$(ECO_LAST) $(call run_layout,flow/final.tcl))

$(ECO_FINAL)/lir_shift.sdc: $(ECO_BUILD)/$(ECO_LAST).odb flow/final_shift.tcl constraints/lir_shift.sdc constraints/lir_common.sdc
	$(call eco_logged,final_shift,$(ECO_ENV) LIR_FINAL_STAGE=$(ECO_LAST) $(call run_layout,flow/final_shift.tcl))

$(ECO_FINAL)/lir.gds: $(ECO_FINAL)/lir.def flow/gds.py
	$(call eco_logged,gds,$(call run_gds,flow/gds.py,$<,$@))

# The floorplan check reads a placed layout without fill or wires.
$(ECO_BUILD)/lir_place.def: $(ECO_BUILD)/$(ECO_LAST).odb flow/eco/place_view.tcl
	$(call eco_logged,place_view,$(ECO_ENV) LIR_FINAL_STAGE=$(ECO_LAST) $(call run_layout,flow/eco/place_view.tcl))

# ------------------------------------------------------------------------------
# Instance list
# ------------------------------------------------------------------------------
ECO_INSTANCES := $(ECO_BUILD)/reports/instances.txt

$(ECO_INSTANCES): $(ECO_CLOSED)/final/lir.def $(ECO_FINAL)/lir.def flow/eco/instances.py
	@mkdir -p $(@D)
	python3 flow/eco/instances.py $(ECO_CLOSED)/final/lir.def $(ECO_FINAL)/lir.def $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# The patched source comes first, so that the layout's make reads its file
# list once it exists.
.PHONY: eco eco-layout eco-instances eco-checks
ECO_RELEASED = ECO_BUILD=build/released/eco ECO_CLOSED=build/released/lir ECO_START=build/released/lir/14_eco.odb \
               ECO_RTL_BASE=build/released/src ECO_LAST=6_repair

eco:
	$(MAKE) --no-print-directory released-src
	$(MAKE) --no-print-directory GRADE=released final
	$(MAKE) --no-print-directory $(ECO_RELEASED) eco-src
	$(MAKE) --no-print-directory $(ECO_RELEASED) eco-layout
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory eco-layout

eco-layout: $(ECO_FINAL)/lir.gds $(ECO_FINAL)/lir.v $(ECO_FINAL)/lir.spef $(ECO_FINAL)/lir_func.sdc $(ECO_FINAL)/lir_shift.sdc \
            $(ECO_BUILD)/lir_place.def

eco-instances: $(ECO_INSTANCES)
	@tail -n 6 $<

# The project's own checks on the ECO layout, each run whatever the others
# gave. The floorplan check takes the spare gates that the netlist update put
# in service from its report.
ECO_CHECK_RUN = $(MAKE) --no-print-directory LOGS=$(ECO_LOGS) CHECKS_DIR=$(ECO_BUILD)/checks

eco-checks: SHELL := /bin/bash
eco-checks: eco-layout
	@failed=""; \
	$(ECO_CHECK_RUN) check-clock CLOCK_DB=$(ECO_BUILD)/$(ECO_LAST).odb CLOCK_SPEF=$(ECO_FINAL)/lir.spef || failed="$$failed check-clock"; \
	$(ECO_CHECK_RUN) check-vt ROUTED_DEF=$(ECO_FINAL)/lir.def || failed="$$failed check-vt"; \
	$(ECO_CHECK_RUN) check-utilization ROUTED_DEF=$(ECO_FINAL)/lir.def || failed="$$failed check-utilization"; \
	grep -E '^  spare_[^ ]+ for [^ ]+$$' $(ECO_BUILD)/reports/eco_netlist.rpt | sed 's/^  //' > $(ECO_BUILD)/reports/spares_in_service.txt; \
	LIR_SPARE_TABLE=$(ECO_BUILD)/reports/spares_in_service.txt \
	  $(ECO_CHECK_RUN) check-floorplan CHECK_DEF=$(ECO_BUILD)/lir_place.def || failed="$$failed check-floorplan"; \
	$(ECO_CHECK_RUN) check-scan SCAN_NETLIST=$(ECO_FINAL)/lir.v || failed="$$failed check-scan"; \
	$(ECO_CHECK_RUN) check-xprop XCHECK_NETLIST=$(ECO_FINAL)/lir.v CHECK_RTL="$(ECO_RTL)" || failed="$$failed check-xprop"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every own check passed on the ECO layout"
