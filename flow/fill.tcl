# ==============================================================================
# fill.tcl             Filler and decap cells in every row
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

open_stage 12_droute

# Taps and end caps are fixed and stay; fillers take every gap around them.
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 13_fill
