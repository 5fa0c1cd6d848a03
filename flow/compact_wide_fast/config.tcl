# ==============================================================================
# config.tcl           Settings of the 1.3 GHz grade of the node-wide
#                      derivative
# ==============================================================================

# The grade lays out the node-wide derivative's function at 769 ps in the
# same compact slot, with the same pins and the derivative's columns and
# strips as its start.
source flow/compact_wide/config.tcl

set func_sdc  constraints/lir_compact_wide_fast_func.sdc
set shift_sdc constraints/lir_compact_wide_fast_shift.sdc

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# At 769 ps the paths into the macros are the tight side: with the
# derivative's 30 ps lead the trial at global route left the write bus into
# the south node macros at -23.8 ps and ROOT's address into level 0 at
# -6.8 ps, while every path out of a macro kept +60.5 ps or more. The
# macros' clock pins are balanced with their channel's registers instead.
set macro_clock_lead 0
