# ==============================================================================
# droute.tcl           Detailed route and antenna check
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

open_corner_stage 11_groute
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_layers -clock $clock_layers
run_hook timing

set reports $build_dir/reports
file mkdir $reports

detailed_route \
    -bottom_routing_layer [lindex [split $route_layers -] 0] \
    -top_routing_layer    [lindex [split $route_layers -] 1] \
    -output_drc           $reports/droute_drc.rpt \
    -verbose              1

set opens [check_wiring]
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Detailed route"
puts "  wiring faults   $opens"
puts "  antenna faults  $antennas"

save_stage 12_droute
