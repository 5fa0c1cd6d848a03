# ==============================================================================
# groute.tcl           Global route and repair on routed estimates
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

open_corner_stage 10_cts
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_layers -clock $clock_layers
run_hook timing

set reports $build_dir/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Route and repair
# ------------------------------------------------------------------------------
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_corners "Timing at global route, before repair"

with_mode_ports_free { repair_design -case_ports }
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Repair moved cells, so the routes are brought up to date.
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_corners "Timing at global route, after repair"
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -scene ff > $reports/groute_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt

save_stage 11_groute
