# ==============================================================================
# eco.tcl              Last violations repaired on the routed design
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

open_corner_stage 13_fill
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_layers -clock $route_layers
run_hook timing

set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_corners "Routed timing, extracted"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Fillers come out so that repair has room, and go back after it.
proc violated {} {
    foreach corner [dict keys $::corners] {
        if {[worst_slack -min -scene $corner] < 0} { return 1 }
    }
    expr {[worst_slack -max -scene ss] < 0}
}

if {[violated]} {
    remove_fillers
    repair_routed_timing -extract_args [list -ext_model_file $rules]
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    extract_parasitics -ext_model_file $rules -for_timing
    report_corners "Routed timing after the ECO, extracted"
} else {
    puts "No violations at any corner, so the routed design stands unchanged."
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -digits 1 -scene ss > $reports/route_setup_ss.rpt
foreach corner [dict keys $corners] {
    report_checks -path_delay min -group_path_count 10 -digits 1 -scene $corner > $reports/route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
puts "wiring faults [check_wiring]"

save_stage 14_eco
