# ==============================================================================
# check_mode.tcl       One mode's constraints read on the placed design
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

open_stage 9_place
source $platform_dir/setRC.tcl
read_constraints $::env(LIR_MODE_SDC)
check_constrained
puts "$::env(LIR_MODE_SDC): every constraint matches, every endpoint is timed"
