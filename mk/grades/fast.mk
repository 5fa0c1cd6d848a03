# ==============================================================================
# fast.mk              Build settings of the 1.3 GHz grade
# ==============================================================================

# The grade implements the released function: the frozen RTL with the late
# change's patches, as make eco-src writes it.
GRADE_SRC        := build/eco/src
BUILD            := build/fast
SYNTH_RTL        := $(filter %_pkg.sv,$(wildcard $(GRADE_SRC)/rtl/*.sv)) \
                    $(filter-out %_pkg.sv,$(sort $(wildcard $(GRADE_SRC)/rtl/*.sv)))
FUNC_SDC         := constraints/lir_fast_func.sdc
GRADE_SDC_FILES  := $(FUNC_SDC)
GRADE_CONFIG     := flow/fast/config.tcl
GRADE_FLOW_FILES := flow/fast/pins.tsv flow/spares.tcl flow/restitch.tcl
SIGNOFF_CONFIG   := signoff/lir_fast.toml

# Checks
CHECK_RTL        := $(SYNTH_RTL)
CHECKS_DIR       := $(BUILD)/checks
IR_RUN           := $(BUILD)/signoff_ir

# The chains are ordered again on the clock tree, so the floorplan check
# reads the layout after the tree, and its bad inputs add the grade's plan.
CHECK_DEF            := $(BUILD)/lir_cts.def
GRADE_BAD_SCRIPT     := tests/cases/bad_grade_floorplan.tcl
GRADE_BAD_PLACEMENTS := guided_out spare_untied

export LIR_BUILD        := $(BUILD)
export LIR_GRADE_CONFIG := $(GRADE_CONFIG)

ifeq ($(strip $(SYNTH_RTL)),)
$(error no patched RTL in $(GRADE_SRC)/rtl: run make eco-src first)
endif
