# ==============================================================================
# place.tcl            New cells placed beside the default table
# ==============================================================================

source flow/config.tcl
source flow/util.tcl
source flow/eco/common.tcl

open_stage 1_netlist

set new_cells [find_insts [read_names $build_dir/new_cells.txt]]
set free {}
foreach inst $new_cells { dict set free [$inst getName] $inst }

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------
# The netlist update leaves each new cell near the cells it connects to,
# which for the option flops is their entry's clock branch in channel D.
# Fillers around them give way, and every start cell is locked, so that
# only the new cells move.
set cleared [clear_fillers $new_cells 4.0]
set locked [lock_others $free]
detailed_placement
unlock $locked

set restored [restore_fillers $cleared]
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set reports $build_dir/reports
file mkdir $reports
set file [open $reports/eco_place.rpt w]
puts $file [format "%-44s %-24s %9s %9s" cell master x y]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $file [format "%-44s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $file

puts "New cells"
puts [format "  %5d placed" [llength $new_cells]]
puts [format "  %5d fillers gave way, %d came back" [llength $cleared] $restored]

save_stage 2_place
