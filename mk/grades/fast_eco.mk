# ==============================================================================
# fast_eco.mk          Build settings of the grade after the sweep change
# ==============================================================================

# The grade after the sweep change is laid out anew with the grade's
# settings, from the patched copy that make sweep-src writes. That copy
# shares the build folder, and no layout target removes it.
GRADE_SRC        := build/fast_eco/src
BUILD            := build/fast_eco
SYNTH_RTL        := $(filter %_pkg.sv,$(wildcard $(GRADE_SRC)/rtl/*.sv)) \
                    $(filter-out %_pkg.sv,$(sort $(wildcard $(GRADE_SRC)/rtl/*.sv)))
FUNC_SDC         := constraints/lir_fast_func.sdc
GRADE_SDC_FILES  := $(FUNC_SDC)
GRADE_CONFIG     := flow/fast_eco/config.tcl
GRADE_FLOW_FILES := flow/fast/config.tcl flow/fast/pins.tsv flow/spares.tcl flow/restitch.tcl
SIGNOFF_CONFIG   := signoff/lir_fast_eco.toml

# Checks
CHECK_RTL        := $(SYNTH_RTL)
CHECKS_DIR       := $(BUILD)/checks
IR_RUN           := $(BUILD)/signoff_ir

# As for the grade, the floorplan check reads the layout after the tree.
CHECK_DEF            := $(BUILD)/lir_cts.def
GRADE_BAD_SCRIPT     := tests/cases/bad_grade_floorplan.tcl
GRADE_BAD_PLACEMENTS := guided_out spare_untied

export LIR_BUILD        := $(BUILD)
export LIR_GRADE_CONFIG := $(GRADE_CONFIG)

ifeq ($(strip $(SYNTH_RTL)),)
$(error no patched RTL in $(GRADE_SRC)/rtl: run make sweep-src first)
endif
