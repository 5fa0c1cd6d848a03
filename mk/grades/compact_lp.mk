# ==============================================================================
# compact_lp.mk        Build settings of the power change
# ==============================================================================

# The power change lays out the derivative's function with every SRAM clock
# gated by its enable, from the patched copy that make power-src writes.
# That copy, its stamps, bench and tests share the build folder, and no
# layout target removes them.
GRADE_SRC        := build/compact_lp/src
BUILD            := build/compact_lp
SYNTH_RTL        := $(filter %_pkg.sv,$(wildcard $(GRADE_SRC)/rtl/*.sv)) \
                    $(filter-out %_pkg.sv,$(sort $(wildcard $(GRADE_SRC)/rtl/*.sv)))
FUNC_SDC         := constraints/lir_func.sdc
GRADE_CONFIG     := flow/compact_lp/config.tcl
GRADE_FLOW_FILES := flow/compact/config.tcl flow/fast/pins.tsv flow/spares.tcl flow/restitch.tcl flow/gates.tcl
SIGNOFF_CONFIG   := signoff/lir_compact_lp.toml

# Checks
CHECK_RTL        := $(SYNTH_RTL)
CHECKS_DIR       := $(BUILD)/checks
IR_RUN           := $(BUILD)/signoff_ir

# The chains are ordered again on the clock tree, so the floorplan check
# reads the layout after the tree. Its bad inputs are the derivative's.
CHECK_DEF            := $(BUILD)/lir_cts.def
GRADE_BAD_SCRIPT     := tests/cases/bad_compact_floorplan.tcl
GRADE_BAD_PLACEMENTS := guided_out spare_untied spares_north

export LIR_BUILD        := $(BUILD)
export LIR_GRADE_CONFIG := $(GRADE_CONFIG)
export LIR_GATED_MACROS := 1

ifeq ($(strip $(SYNTH_RTL)),)
$(error no patched RTL in $(GRADE_SRC)/rtl: run make power-src first)
endif
