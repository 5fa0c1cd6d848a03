# ==============================================================================
# handoff.tcl          Timing view of one corner
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

# One corner a session, as a view written with several corners loaded takes
# the slow corner's clock-to-output at the fast one.
set corner $::env(LIR_CORNER)
set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $corner_libs($corner) { read_liberty $lib }
read_def $build_dir/final/$design.def

# The port drivers of the constraints name slow-corner cells, which a view
# would count into every arc, so they are left out of the view's session.
rename set_driving_cell ""
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set handoff_dir $build_dir/handoff
read_spef $handoff_dir/${design}_$corner.spef

set view $handoff_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view

# ------------------------------------------------------------------------------
# Macro caveat
# ------------------------------------------------------------------------------
set file [open $view]
set lines [split [read -nonewline $file] \n]
close $file
set note "/* The SRAM macros have typical-only Liberty data, so every power figure of\
this block is an estimate. Their timing is the typical view with 10% derate\
at every corner. */"
# A database with gated macro clocks says what its power figures rest on.
if {[info exists ::env(LIR_GATED_MACROS)] && $::env(LIR_GATED_MACROS)} {
    set note "[string range $note 0 end-3] Their Liberty data, typical only, charges read energy on every\
clock edge whatever ce_in says, so the saving of the gated macro clocks is\
the model's. In silicon it depends on the SRAM's clock energy on a\
deselected edge, which no model here gives. */"
}
set file [open $view w]
puts $file [join [linsert $lines 1 $note] \n]
close $file
