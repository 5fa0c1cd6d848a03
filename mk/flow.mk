# ==============================================================================
# flow.mk              Synthesis, layout stages and checks
# ==============================================================================

# A speed grade's include sets the sources, constraints and settings of its
# own build ahead of these.
STAMPS      := $(BUILD)/stamps
LOGS        := $(BUILD)/logs
SYNTH_RTL   ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC    ?= constraints/lir_func.sdc
SHIFT_SDC   ?= constraints/lir_shift.sdc
SDC_FILES   := $(filter-out constraints/lir_fast_% constraints/lir_compact_wide_%,$(sort $(wildcard constraints/*.sdc))) \
               $(GRADE_SDC_FILES)
FLOW_COMMON := flow/config.tcl flow/util.tcl $(GRADE_CONFIG) $(GRADE_FLOW_FILES)
FLOW_LIBS    = $(shell echo 'source flow/config.tcl; puts $$slow_libs' | tclsh)

# A stage runs again when the content of its inputs changes, not their dates:
# its stamp holds their hashes and is rewritten only when one differs.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# Runs a command with its output in a log, and shows the log's end on failure.
# $(call logged,NAME,COMMAND[,LOG_FOLDER])
define logged
	@mkdir -p $(or $(3),$(LOGS))
	@echo "$(1): $(or $(3),$(LOGS))/$(1).log"
	@$(2) > $(or $(3),$(LOGS))/$(1).log 2>&1 || { tail -n 40 $(or $(3),$(LOGS))/$(1).log; exit 1; }
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(STAMPS)/synth.sha256: $(SYNTH_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) FORCE
	$(content_stamp)

$(BUILD)/synth/lir_synth.v: $(STAMPS)/synth.sha256
	@mkdir -p $(@D)
	$(call logged,synth,$(call run_synthesis,$(@D),lir,$(FUNC_SDC),$(SYNTH_RTL)))

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own.
# A build may add stages after the routed ECO, and the final views come from
# its last.
LAYOUT_STAGES := 1_floorplan 2_macros 3_tapcells 4_pdn 5_pins 6_scan 7_gplace 8_stitch 9_place \
                 10_cts 11_groute 12_droute 13_fill 14_eco $(GRADE_STAGES)
LAST_STAGE    := $(lastword $(LAYOUT_STAGES))

script_of = flow/$(word 2,$(subst _, ,$(1))).tcl
HOOK_FILES = $(foreach name,$(filter LIR_HOOK_%,$(.VARIABLES)),$($(name)))

define layout_stage
$(STAMPS)/$(2).sha256: $(call script_of,$(2)) $(HOOK_FILES) $(FLOW_COMMON) $(SDC_FILES) $(1) FORCE
	$$(content_stamp)

$(BUILD)/$(2).odb: $(STAMPS)/$(2).sha256
	$$(call logged,$(2),$$(call run_layout,$(call script_of,$(2))))
endef

$(eval $(call layout_stage,$(BUILD)/synth/lir_synth.v,1_floorplan))
$(foreach index,$(wordlist 2,$(words $(LAYOUT_STAGES)),1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16),$(eval $(call layout_stage,$(BUILD)/$(word $(shell expr $(index) - 1),$(LAYOUT_STAGES)).odb,$(word $(index),$(LAYOUT_STAGES)))))

$(BUILD)/lir_place.def: $(BUILD)/9_place.odb
	@test -f $@

$(BUILD)/lir_cts.def: $(BUILD)/10_cts.odb
	@test -f $@

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
FINAL := $(BUILD)/final

$(FINAL)/lir.def $(FINAL)/lir.v $(FINAL)/lir.spef $(FINAL)/lir_func.sdc &: $(BUILD)/$(LAST_STAGE).odb flow/final.tcl
	$(call logged,final,LIR_FINAL_STAGE=$(LAST_STAGE) $(call run_layout,flow/final.tcl))

$(FINAL)/lir.gds: $(FINAL)/lir.def flow/gds.py
	$(call logged,gds,$(call run_gds,flow/gds.py,$<,$@))

.PHONY: final gds
final: $(FINAL)/lir.def $(FINAL)/lir.v
gds: $(FINAL)/lir.gds
$(FINAL)/lir_shift.sdc: $(BUILD)/$(LAST_STAGE).odb flow/final_shift.tcl $(SDC_FILES)
	$(call logged,final_shift,LIR_FINAL_STAGE=$(LAST_STAGE) $(call run_layout,flow/final_shift.tcl))

# ------------------------------------------------------------------------------
# Checks of the routed design
# ------------------------------------------------------------------------------
# Each prints one PASS or FAIL line with its figure. The -fails targets feed
# each check a bad input from tests/cases and pass only if the check fails.
ROUTED_DEF ?= $(FINAL)/lir.def
CLOCK_DB   ?= $(BUILD)/$(LAST_STAGE).odb
CLOCK_SPEF ?= $(FINAL)/lir.spef
CLOCK_LOG  ?= $(LOGS)/check_clock.log
VT_LOG     ?= $(LOGS)/check_vt.log
UTIL_LOG   ?= $(LOGS)/check_utilization.log
SLOW_MACRO ?= u_level0.u_sram_lo.u_macro
TESTS      := $(BUILD)/tests

.PHONY: check-clock check-vt check-utilization check-routed
.PHONY: check-clock-fails check-vt-fails check-utilization-fails
check-clock:
	@LIR_CHECK_DB=$(CLOCK_DB) LIR_CHECK_SPEF=$(CLOCK_SPEF) $(call run_layout,flow/check_clock.tcl) \
	    > $(CLOCK_LOG) 2>&1; status=$$?; grep -E '^  |^(PASS|FAIL)' $(CLOCK_LOG); exit $$status

check-vt:
	@LIR_CHECK_DEF=$(ROUTED_DEF) $(call run_layout,flow/check_vt.tcl) > $(VT_LOG) 2>&1; \
	    status=$$?; grep -E '^  |^(PASS|FAIL)' $(VT_LOG); exit $$status

check-utilization:
	@LIR_CHECK_DEF=$(ROUTED_DEF) $(call run_layout,flow/check_utilization.tcl) > $(UTIL_LOG) 2>&1; \
	    status=$$?; grep -E '^  |^(PASS|FAIL)' $(UTIL_LOG); exit $$status

check-routed: check-clock check-vt check-utilization

# $(call must_fail,TARGET,VARIABLE=BAD_INPUT,WHAT)
define must_fail
	@if $(MAKE) --no-print-directory $(1) $(2) > $(TESTS)/$(1).log 2>&1; then \
	    cat $(TESTS)/$(1).log; echo "$(1) passed $(3)"; exit 1; \
	else grep '^FAIL' $(TESTS)/$(1).log; echo "$(1) failed on $(3), as it must"; fi
endef

# The bad inputs write their check logs beside them, so the layout's own
# logs in $(LOGS) stay its results.
check-clock-fails: $(FINAL)/lir.spef
	@mkdir -p $(TESTS)
	tclsh tests/cases/slow_trunk.tcl $< $(TESTS)/slow_trunk.spef clk_trunk_west
	$(call must_fail,check-clock,CLOCK_SPEF=$(TESTS)/slow_trunk.spef CLOCK_LOG=$(TESTS)/check_clock_slow_trunk.log,a trunk net at fifty times its resistance)
	tclsh tests/cases/slow_macro_clock.tcl $< $(TESTS)/slow_macro_clock.spef $(SLOW_MACRO) 50
	$(call must_fail,check-clock,CLOCK_SPEF=$(TESTS)/slow_macro_clock.spef CLOCK_LOG=$(TESTS)/check_clock_slow_macro_clock.log,one macro clock net at fifty times its resistance)

check-vt-fails: $(FINAL)/lir.def
	@mkdir -p $(TESTS)
	tclsh tests/cases/slvt_swap.tcl $< $(TESTS)/slvt_swap.def
	$(call must_fail,check-vt,ROUTED_DEF=$(TESTS)/slvt_swap.def VT_LOG=$(TESTS)/check_vt_slvt_swap.log,cells swapped to SLVT)

check-utilization-fails: $(FINAL)/lir.def
	@mkdir -p $(TESTS)
	tclsh tests/cases/shrink_core.tcl $< $(TESTS)/shrink_core.def
	$(call must_fail,check-utilization,ROUTED_DEF=$(TESTS)/shrink_core.def UTIL_LOG=$(TESTS)/check_utilization_shrink_core.log,a core cut by a third)

CHECK_DEF ?= $(BUILD)/lir_place.def

MODE_SDCS := $(FUNC_SDC) $(SHIFT_SDC)

# Each mode's constraints must match what they name and leave no endpoint
# untimed on the placed design.
.PHONY: check-modes check-modes-fails
check-modes: $(BUILD)/9_place.odb
	@for sdc in $(MODE_SDCS); do \
	  LIR_MODE_SDC=$$sdc $(call run_layout,flow/check_mode.tcl) > $(LOGS)/mode_$$(basename $$sdc .sdc).log 2>&1 \
	    || { tail -n 20 $(LOGS)/mode_$$(basename $$sdc .sdc).log; exit 1; }; \
	  tail -n 1 $(LOGS)/mode_$$(basename $$sdc .sdc).log; \
	done
	@echo "PASS  modes: $(words $(MODE_SDCS)) mode constraint files match what they name and time every endpoint"

check-modes-fails: $(BUILD)/9_place.odb
	@if LIR_MODE_SDC=tests/cases/unmatched.sdc $(call run_layout,flow/check_mode.tcl) \
	      > $(LOGS)/mode_unmatched.log 2>&1; then \
	    echo "check-modes passed constraints that match nothing"; exit 1; \
	else tail -n 1 $(LOGS)/mode_unmatched.log; echo "check-modes failed on unmatched constraints, as it must"; fi

.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(CHECK_DEF)
	LIR_CHECK_DEF=$(CHECK_DEF) $(call run_layout,flow/check_floorplan.tcl)

# The check must fail on a placement with one macro turned away from its
# channel, on illegal macros and on an open supply.
BAD_PLACEMENTS := flipped macro_overlap macro_off_grid macro_outside supply_open

check-floorplan-fails: $(BUILD)/lir_place.def
	@mkdir -p $(BUILD)/tests
	tclsh tests/cases/flip_macro.tcl $< $(BUILD)/tests/flipped.def u_level3
	tclsh tests/cases/bad_floorplan.tcl $< $(BUILD)/tests
	$(if $(GRADE_BAD_SCRIPT),tclsh $(GRADE_BAD_SCRIPT) $< $(BUILD)/tests)
	@for case in $(BAD_PLACEMENTS) $(GRADE_BAD_PLACEMENTS); do \
	  if LIR_CHECK_DEF=$(BUILD)/tests/$$case.def $(call run_layout,flow/check_floorplan.tcl) \
	        > $(LOGS)/check_$$case.log 2>&1; then \
	      echo "check-floorplan passed $$case"; exit 1; \
	  else grep FAIL $(LOGS)/check_$$case.log | head -3; echo "check-floorplan failed on $$case, as it must"; fi; \
	done

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------
EQ_DIR := $(BUILD)/equivalence

$(EQ_DIR)/net/lir.v: $(BUILD)/9_place.odb flow/export_netlist.tcl
	@mkdir -p $(@D)
	$(call logged,export_netlist,LIR_EXPORT=$@ $(call run_layout,flow/export_netlist.tcl))

$(EQ_DIR)/ref/lir_ref.v: $(SYNTH_RTL)
	@mkdir -p $(@D)
	$(call logged,reference,$(call run_reference,$@,$(SYNTH_RTL)))

.PHONY: synth floorplan place ci-flow equivalence early
synth: $(BUILD)/synth/lir_synth.v
floorplan: $(BUILD)/5_pins.odb
place: $(BUILD)/9_place.odb

ci-flow: place check-modes check-floorplan

equivalence: $(EQ_DIR)/net/lir.v $(EQ_DIR)/ref/lir_ref.v
	$(call prepare_proof,$(EQ_DIR),$(BUILD)/synth)
	$(call run_proof,$$(realpath $(EQ_DIR)))

early: $(BUILD)/lir_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff_early
