# ==============================================================================
# released.mk          Build settings of the closed block as released
# ==============================================================================

# The closed block of release 1.0, rebuilt from the released RTL that make
# released-src writes, is the start of the late change's ECO.
GRADE_SRC        := build/released/src
BUILD            := build/released/lir
SYNTH_RTL        := $(filter %_pkg.sv,$(wildcard $(GRADE_SRC)/rtl/*.sv)) \
                    $(filter-out %_pkg.sv,$(sort $(wildcard $(GRADE_SRC)/rtl/*.sv)))

export LIR_BUILD := $(BUILD)

ifeq ($(strip $(SYNTH_RTL)),)
$(error no released RTL in $(GRADE_SRC)/rtl: run make released-src first)
endif
