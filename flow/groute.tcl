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
# Route
# ------------------------------------------------------------------------------
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Clock leaves balanced on routed estimates
# ------------------------------------------------------------------------------
# The tree was balanced on placement estimates, which miss the trunk's layers
# and rule. Routed, one tap's registers came 30 ps after the others and the
# macros 10 to 35 ps ahead of their channel's registers. Each tap is padded
# so that the middle of its register arrivals at SS meets the latest tap's,
# and each macro so that it meets the middle of its own tap's registers, less
# any lead that the grade gives the macros.
proc report_leaves {title leaves} {
    puts $title
    dict for {tap span} [dict get $leaves registers] {
        puts [format "  %-14s registers %6.1f .. %6.1f ps at SS" $tap {*}$span]
    }
    dict for {pin entry} [dict get $leaves macros] {
        puts [format "  %-14s macro     %6.1f ps at SS  %s" {*}$entry $pin]
    }
}

set leaves [clock_leaf_arrivals]
report_leaves "Clock leaves at global route" $leaves
set middles {}
dict for {tap span} [dict get $leaves registers] {
    dict set middles $tap [expr {[tcl::mathop::+ {*}$span] / 2}]
}
set latest [tcl::mathfunc::max {*}[dict values $middles]]
dict for {tap middle} $middles {
    set tap_buffer [[[[block] findNet $tap] getFirstOutput] getInst]
    delay_input [$tap_buffer findITerm A] ${tap}_route \
        [expr {round(($latest - $middle) / $clock_delay_step)}]
}
dict for {pin entry} [dict get $leaves macros] {
    lassign $entry tap arrival
    set iterm [[block] findITerm [string map {\\ {}} $pin]]
    set macro_buffer [macro_branch_buffer $iterm]
    delay_input [$macro_buffer findITerm A] [[[$macro_buffer findITerm Y] getNet] getName]_route \
        [expr {round(([dict get $middles $tap] - $macro_clock_lead - $arrival) / $clock_delay_step)}]
}
global_connect
detailed_placement
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_leaves "Clock leaves after balancing" [clock_leaf_arrivals]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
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
