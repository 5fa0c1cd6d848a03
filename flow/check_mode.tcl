# ==============================================================================
# check_mode.tcl       One mode's constraints read on the placed design
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

# Another build, such as the sweep change's, names its database.
open_stage [expr {[info exists ::env(LIR_MODE_STAGE)] ? $::env(LIR_MODE_STAGE) : "9_place"}]
source $platform_dir/setRC.tcl
read_constraints $::env(LIR_MODE_SDC)
check_constrained
puts "$::env(LIR_MODE_SDC): every constraint matches, every endpoint is timed"
