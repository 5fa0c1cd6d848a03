# ==============================================================================
# final_shift.tcl      Shift-mode constraints of the routed block
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

# A session of its own, because a second SDC read on top of the first would
# add to its constraints rather than replace them.
# Another build, such as the ECO's, names its last stage.
set final_stage [expr {[info exists ::env(LIR_FINAL_STAGE)] ? $::env(LIR_FINAL_STAGE) : "14_eco"}]
open_stage $final_stage
set ::clock_tree_built 1
# A build whose macros need constraints of their own names its shift file.
read_constraints [expr {[info exists shift_sdc] ? $shift_sdc : "constraints/lir_shift.sdc"}]
set_propagated_clock [all_clocks]
write_sdc -map_hpins $build_dir/final/${design}_shift.sdc
