# ==============================================================================
# handoff.tcl          Timing view of one corner and the abstract
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

# One corner a session, as a view written with several corners loaded takes
# the slow corner's clock-to-output at the fast one.
set corner $::env(LIR_CORNER)
set_thread_count $threads
foreach lib $corner_libs($corner) { read_liberty $lib }
read_db $build_dir/14_eco.odb

# The port drivers of the constraints name slow-corner cells, which a view
# would count into every arc, so they are left out of the view's session.
rename set_driving_cell ""
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$design.spef

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef $handoff_dir/$design.lef
}
