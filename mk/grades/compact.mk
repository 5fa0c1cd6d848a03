# ==============================================================================
# compact.mk           Build settings of the compact derivative
# ==============================================================================

# The derivative implements the function of the 1.1 GHz sweep change: the
# frozen RTL with the late change's and the sweep's patches, as make
# sweep-src writes it.
GRADE_SRC        := build/fast_eco/src
BUILD            := build/compact
SYNTH_RTL        := $(filter %_pkg.sv,$(wildcard $(GRADE_SRC)/rtl/*.sv)) \
                    $(filter-out %_pkg.sv,$(sort $(wildcard $(GRADE_SRC)/rtl/*.sv)))
FUNC_SDC         := constraints/lir_func.sdc
GRADE_CONFIG     := flow/compact/config.tcl
GRADE_FLOW_FILES := flow/fast/pins.tsv flow/spares.tcl flow/restitch.tcl
SIGNOFF_CONFIG   := signoff/lir_compact.toml

# Checks
CHECK_RTL        := $(SYNTH_RTL)
CHECKS_DIR       := $(BUILD)/checks
IR_RUN           := $(BUILD)/signoff_ir

# The chains are ordered again on the clock tree, so the floorplan check
# reads the layout after the tree. Its bad inputs add the grade's plan and
# spare groups moved to their channel's north end.
CHECK_DEF            := $(BUILD)/lir_cts.def
GRADE_BAD_SCRIPT     := tests/cases/bad_compact_floorplan.tcl
GRADE_BAD_PLACEMENTS := guided_out spare_untied spares_north

export LIR_BUILD        := $(BUILD)
export LIR_GRADE_CONFIG := $(GRADE_CONFIG)

ifeq ($(strip $(SYNTH_RTL)),)
$(error no patched RTL in $(GRADE_SRC)/rtl: run make sweep-src first)
endif
