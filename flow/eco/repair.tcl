# ==============================================================================
# repair.tcl           Timing and limits of the routed change
# ==============================================================================

source flow/config.tcl
source flow/util.tcl
source flow/eco/common.tcl

open_corner_stage 5_route
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_layers -clock $clock_layers
run_hook timing

set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_corners "Timing of the routed change, extracted"

proc electrical_misses {} {
    with_mode_ports_free {
        set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                              + [sta::max_fanout_violation_count]}]
    }
    return $misses
}

proc violated {} {
    if {[info exists ::env(LIR_ECO_PATCH_TIMING)]} { return [patch_violated] }
    foreach corner [dict keys $::corners] {
        if {[worst_slack -min -scene $corner] < 0} { return 1 }
    }
    expr {[worst_slack -max -scene ss] < 0 || [electrical_misses]}
}

# A layout whose own view of timing reads below zero far from the change
# (the 1.3 GHz grade of the node-wide derivative reads -7 ps of setup where
# sign-off reads +108 ps) is judged on the change's endpoints alone: every
# input but the clock of a register the change reaches. Hold there is left
# to the hold stage.
proc patch_violated {} {
    set worst 1e9
    set worst_pin ""
    foreach inst [find_insts [read_names $::build_dir/changed_registers.txt]] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI SETN RESETN}} continue
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
            if {$pin eq ""} { error "endpoint $name of the change is not found by the timer" }
            set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1 -scene ss] 0]
            if {$path ne "" && [get_property $path slack] < $worst} {
                set worst [get_property $path slack]
                set worst_pin $name
            }
        }
    }
    puts [format "  worst setup of the change's endpoints at ss %.1f ps at %s" $worst $worst_pin]
    expr {$worst < 0}
}

# ------------------------------------------------------------------------------
# Repair of the patch
# ------------------------------------------------------------------------------
# Only the patch's cells may be sized, buffered or moved. Every other cell
# is locked and held for the repair, and set free after it.
set free [patch_cells [find_insts [read_names $build_dir/new_cells.txt]] [read_names $build_dir/changed_registers.txt]]
set start_cells {}
foreach inst [[block] getInsts] { dict set start_cells [$inst getName] 1 }

if {[violated]} {
    set held {}
    foreach inst [[block] getInsts] {
        if {[dict exists $free [$inst getName]] || [$inst isDoNotTouch]} continue
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
    # A held cell still lets repair buffer its nets, so the nets that reach
    # no cell of the patch are held too.
    set held_nets {}
    foreach net [[block] getNets] {
        if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
        set reached 0
        foreach iterm [$net getITerms] {
            if {[dict exists $free [[$iterm getInst] getName]]} { set reached 1; break }
        }
        if {$reached} continue
        $net setDoNotTouch 1
        lappend held_nets $net
    }
    puts "  [dict size $free] cells of the patch are free to change"

    # Repair times by placement estimates, which come within about 10 ps of
    # extraction on these paths. Setup aims 40 ps above the flow's margin to
    # leave room for sign-off's own extraction. Hold is left alone, since
    # extraction finds it met and the estimates would pad hundreds of ends.
    set cleared [clear_fillers [dict values $free] 3.0]
    global_route -start_incremental
    estimate_parasitics -placement
    with_mode_ports_free { repair_design -case_ports }
    repair_timing -setup -setup_margin [expr {$setup_margin + 40}]

    foreach inst [[block] getInsts] {
        if {![dict exists $start_cells [$inst getName]]} { dict set free [$inst getName] $inst }
    }
    set locked [lock_others $free]
    detailed_placement
    unlock $locked
    set restored [restore_fillers $cleared]
    check_placement -verbose
    global_connect
    global_route -end_incremental

    detailed_route \
        -bottom_routing_layer [lindex [split $route_layers -] 0] \
        -top_routing_layer    [lindex [split $route_layers -] 1] \
        -output_drc           $build_dir/reports/eco_repair_drc.rpt \
        -verbose              1
    foreach inst $held { $inst setDoNotTouch 0 }
    foreach net $held_nets { $net setDoNotTouch 0 }

    puts [format "  %d fillers gave way, %d came back" [llength $cleared] $restored]
    extract_parasitics -ext_model_file $rules -for_timing
    report_corners "Timing after repair, extracted"
} else {
    puts "No violations at any corner, so the routed change stands as it is."
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -digits 1 -scene ss > $reports/eco_setup_ss.rpt
foreach corner [dict keys $corners] {
    report_checks -path_delay min -group_path_count 10 -digits 1 -scene $corner > $reports/eco_hold_$corner.rpt
}
with_mode_ports_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
}
set antennas [check_antennas -report_file $reports/eco_antenna_repair.rpt]
puts "electrical misses [electrical_misses]"
puts "antenna faults    $antennas"

save_stage 6_repair
