# ==============================================================================
# hold.tcl             Hold buffers on the routed change's endpoints
# ==============================================================================

source flow/config.tcl
source flow/util.tcl
source flow/eco/common.tcl

open_corner_stage 6_repair
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_layers -clock $clock_layers
run_hook timing

set rules   $platform_dir/rcx_patterns.rules
set reports $build_dir/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Endpoints of the change
# ------------------------------------------------------------------------------
# Every input but the clock of a register that the change reaches, and the
# scan input that each new scan flop shifts into
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            set found [scan_load [[$inst getFirstOutput] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

set endpoints {}
foreach inst [find_insts [read_names $build_dir/changed_registers.txt]] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SETN RESETN}} { lappend endpoints $iterm }
    }
}
foreach inst [find_insts [read_names $build_dir/new_cells.txt]] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set load [scan_load [[$inst findITerm QN] getNet]]
    if {$load eq ""} { error "new flop [$inst getName] shifts into no scan input" }
    lappend endpoints $load
}
if {![llength $endpoints]} { error "the change has no endpoints; are its name lists in $build_dir?" }

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc endpoint_pin {iterm} {
    set pin [get_pins -quiet [string map {[ \[ ] \]} [pin_name $iterm]]]
    if {$pin eq ""} { error "endpoint [pin_name $iterm] of the change is not found by the timer" }
    return $pin
}

proc hold_path {iterm corner} {
    lindex [find_timing_paths -to [endpoint_pin $iterm] -path_delay min -group_path_count 1 -scene $corner] 0
}

# An endpoint without a hold path stops the stage, so that a renamed pin
# cannot drop out of the count.
proc hold_slack {iterm corner} {
    set path [hold_path $iterm $corner]
    if {$path eq ""} { error "endpoint [pin_name $iterm] of the change has no hold path at $corner" }
    return [get_property $path slack]
}

proc short_endpoints {margin} {
    set short {}
    with_mode_ports_free {
        foreach iterm $::endpoints {
            foreach corner [dict keys $::corners] {
                if {[hold_slack $iterm $corner] < $margin} { lappend short $iterm; break }
            }
        }
    }
    return $short
}

proc worst_hold {} {
    set worst 1e9
    with_mode_ports_free {
        foreach iterm $::endpoints {
            foreach corner [dict keys $::corners] {
                set worst [expr {min($worst, [hold_slack $iterm $corner])}]
            }
        }
    }
    return $worst
}

extract_parasitics -ext_model_file $rules -for_timing
report_corners "Timing of the repaired change, extracted"

# The first stage of the arming flag's synchronizer takes a crossing, whose
# hold the constraints do not time. Such an endpoint, untimed at every
# corner, is listed and left out.
set untimed {}
with_mode_ports_free {
    set timed {}
    foreach iterm $endpoints {
        set corners_timed 0
        foreach corner [dict keys $corners] {
            if {[hold_path $iterm $corner] ne ""} { incr corners_timed }
        }
        if {$corners_timed == [dict size $corners]} {
            lappend timed $iterm
        } elseif {$corners_timed == 0} {
            lappend untimed [pin_name $iterm]
        } else {
            error "endpoint [pin_name $iterm] of the change has a hold path at only $corners_timed corners"
        }
    }
    set endpoints $timed
}
foreach name $untimed { puts "  untimed for hold, left out: $name" }
puts [format "  %d endpoints of the change, worst hold %.1f ps" [llength $endpoints] [worst_hold]]

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------
# The repair leaves hold alone, and on a scan hop between flops of two
# gated branches the router's view reads hold about 2 ps above sign-off.
# Each short endpoint gets a buffer in front of its pin, placed beside it
# while every other cell, fill included, stays locked where it is, in up to
# four rounds until every endpoint reads the flow's margin.
set start_cells {}
foreach inst [[block] getInsts] { dict set start_cells [$inst getName] 1 }
set hold_cell [find_master BUFx2_ASAP7_75t_R]
set hold_buffers {}

for {set round 1} {$round <= 4} {incr round} {
    set short [short_endpoints $hold_margin]
    if {![llength $short]} break

    set cleared {}
    set placed {}
    global_route -start_incremental
    foreach iterm $short {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        set name "[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_[[$iterm getMTerm] getName]_hold$round"
        set buffer [insert_buffer -buffer_cell [$hold_cell getName] -load_pins [list [endpoint_pin $iterm]] \
                        -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name $name -net_name ${name}_net]
        lappend hold_buffers [$buffer getName]
        lappend placed [[block] findInst [$buffer getName]]
        lappend cleared {*}[clear_fillers [list [[block] findInst [$buffer getName]]] 3.0]
    }

    set statuses {}
    foreach inst [[block] getInsts] {
        if {[lsearch -exact $placed $inst] >= 0} continue
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {name status} $statuses { [[block] findInst $name] setPlacementStatus $status }
    set restored [restore_fillers $cleared]
    check_placement -verbose
    global_connect
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer [lindex [split $route_layers -] 0] \
        -top_routing_layer    [lindex [split $route_layers -] 1] \
        -output_drc           $reports/eco_hold_drc.rpt \
        -verbose              1
    extract_parasitics -ext_model_file $rules -for_timing
    puts [format "Round %d: %d buffers, %d fillers gave way, %d came back, worst hold of the change %.1f ps" \
              $round [llength $short] [llength $cleared] $restored [worst_hold]]
}
if {[llength [short_endpoints $hold_margin]]} { error "hold of the change's endpoints is still short after four rounds" }

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_corners "Timing after the hold buffers, extracted"
report_checks -path_delay max -group_path_count 10 -digits 1 -scene ss > $reports/eco_setup_ss.rpt
foreach corner [dict keys $corners] {
    report_checks -path_delay min -group_path_count 10 -digits 1 -scene $corner > $reports/eco_hold_$corner.rpt
}
set file [open $reports/eco_hold_buffers.txt w]
foreach name [lsort $hold_buffers] { puts $file $name }
close $file
puts "hold buffers      [llength $hold_buffers]"
puts "wiring faults     [check_wiring]"

save_stage 7_hold
