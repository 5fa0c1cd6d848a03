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
set_routing_layers -signal $route_layers -clock $clock_layers
run_hook timing

set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_corners "Routed timing, extracted"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Fillers come out so that repair has room, and go back after it. The
# repair runs on slew, capacitance and fanout misses too, not on slack alone.
proc electrical_misses {} {
    with_mode_ports_free {
        set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                              + [sta::max_fanout_violation_count]}]
    }
    return $misses
}

proc violated {} {
    foreach corner [dict keys $::corners] {
        if {[worst_slack -min -scene $corner] < 0} { return 1 }
    }
    expr {[worst_slack -max -scene ss] < 0 || [electrical_misses]}
}

if {[violated]} {
    remove_fillers
    if {[electrical_misses]} {
        with_mode_ports_free {
            repair_routed_timing -extract_args [list -ext_model_file $rules] -design_args -case_ports
        }
    } else {
        repair_routed_timing -extract_args [list -ext_model_file $rules]
    }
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
with_mode_ports_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
}
puts "electrical misses [electrical_misses]"
puts "wiring faults [check_wiring]"

save_stage 14_eco
