# ==============================================================================
# compact_wide.mk      Build settings of the derivative with node-wide SRAMs
# ==============================================================================

# The derivative lays out the power change's function with one 256x256 node
# macro per level, from the patched copy that make wide-src writes. That
# copy, its stamps, bench and tests share the build folder, and no layout
# target removes them.
GRADE_SRC        := build/compact_wide/src
BUILD            := build/compact_wide
SYNTH_RTL        := $(filter %_pkg.sv,$(wildcard $(GRADE_SRC)/rtl/*.sv)) \
                    $(filter-out %_pkg.sv,$(sort $(wildcard $(GRADE_SRC)/rtl/*.sv)))
FUNC_SDC         := constraints/lir_compact_wide_func.sdc
SHIFT_SDC        := constraints/lir_compact_wide_shift.sdc
GRADE_SDC_FILES  := $(FUNC_SDC) $(SHIFT_SDC) constraints/lir_compact_wide_common.sdc
GRADE_CONFIG     := flow/compact_wide/config.tcl
GRADE_FLOW_FILES := flow/compact_lp/config.tcl flow/compact/config.tcl flow/fast/pins.tsv flow/spares.tcl \
                    flow/restitch.tcl flow/gates.tcl
SIGNOFF_CONFIG   := signoff/lir_compact_wide.toml

# The clock tree's leaf buffers are sized down to their load after the
# routed ECO, and the final views come from that stage (run record r33).
GRADE_STAGES     := 15_leaves

# Synthesis reads the derivative's macro views.
export LIR_SRAM_MASTERS := fakeram7_256x256 fakeram_256x64 fakeram7_2048x39

# Checks
CHECK_RTL        := $(SYNTH_RTL)
CHECKS_DIR       := $(BUILD)/checks
IR_RUN           := $(BUILD)/signoff_ir

# The chains are ordered again on the clock tree, so the floorplan check
# reads the layout after the tree. Its bad inputs are the derivative's.
CHECK_DEF            := $(BUILD)/lir_cts.def
GRADE_BAD_SCRIPT     := tests/cases/bad_wide_floorplan.tcl
GRADE_BAD_PLACEMENTS := guided_out spare_untied wide_orient
SLOW_MACRO           := u_level0.u_sram.u_macro

export LIR_BUILD        := $(BUILD)
export LIR_GRADE_CONFIG := $(GRADE_CONFIG)
export LIR_GATED_MACROS := 1

ifeq ($(strip $(SYNTH_RTL)),)
$(error no patched RTL in $(GRADE_SRC)/rtl: run make wide-src first)
endif
