# ==============================================================================
# route.tcl            Incremental global and detailed route
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

open_corner_stage 4_scan
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_layers -clock $clock_layers
run_hook timing

set reports $build_dir/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# The incremental route follows only the edits of its own session, and the
# nets changed by the earlier stages have lost their wires. One pin of each
# is joined again inside the session to mark the net, a pin of a cell that
# is not held where the net has one.
set open_nets {}
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend open_nets $net
}
puts "  [llength $open_nets] nets without wires"

global_route -start_incremental
foreach net $open_nets {
    set iterm [lindex [$net getITerms] 0]
    foreach candidate [$net getITerms] {
        if {![[$candidate getInst] isDoNotTouch]} { set iterm $candidate; break }
    }
    set held [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    [$iterm getInst] setDoNotTouch $held
}
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route \
    -bottom_routing_layer [lindex [split $route_layers -] 0] \
    -top_routing_layer    [lindex [split $route_layers -] 1] \
    -output_drc           $reports/eco_droute_drc.rpt \
    -verbose              1

set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
set unrouted 0
foreach net $open_nets {
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "Detailed route"
puts "  nets left without wires  $unrouted"
puts "  antenna faults           $antennas"

save_stage 5_route
