# ==============================================================================
# repair.tcl           Setup and hold of the sweep change's paths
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

set rules   $platform_dir/rcx_patterns.rules
set reports $build_dir/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Endpoints of the change
# ------------------------------------------------------------------------------
# Every input but the clock of a register that the change reaches, and the
# scan input that each new flop shifts into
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

set new_cells [find_insts [read_names $build_dir/new_cells.txt]]
set endpoints {}
foreach inst [find_insts [read_names $build_dir/changed_registers.txt]] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK}} { lappend endpoints $iterm }
    }
}
foreach inst $new_cells {
    if {![[$inst getMaster] isSequential]} continue
    set load [scan_load [[$inst findITerm QN] getNet]]
    if {$load eq ""} { error "new flop [$inst getName] shifts into no scan input" }
    lappend endpoints $load
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Worst slack of the change's endpoints, with the scan enable and test mode
# free so that the shift paths count too
# An endpoint that the timer cannot find, or that has no timed path, stops
# the stage, so that a renamed pin cannot drop out of the change's figures.
# Scan enable pins alone have no path, as the port has no delay in the
# functional constraints.
proc endpoint_pin {iterm} {
    set pin [get_pins -quiet [string map {[ \[ ] \]} [pin_name $iterm]]]
    if {$pin eq ""} { error "endpoint [pin_name $iterm] of the change is not found by the timer" }
    return $pin
}

proc endpoint_path {iterm check corner} {
    set path [lindex [find_timing_paths -to [endpoint_pin $iterm] -path_delay $check -group_path_count 1 -scene $corner] 0]
    if {$path eq "" && [[$iterm getMTerm] getName] ne "SE"} {
        error "endpoint [pin_name $iterm] of the change has no $check path at $corner"
    }
    return $path
}

proc endpoint_slack {check corner} {
    set worst 1e9
    with_mode_ports_free {
        foreach iterm $::endpoints {
            set path [endpoint_path $iterm $check $corner]
            if {$path ne ""} { set worst [expr {min($worst, [get_property $path slack])}] }
        }
    }
    return $worst
}

# Setup is judged at SS and hold at every corner, in the repair's own view,
# which reads the change's paths lower than sign-off does.
proc report_endpoints {title} {
    puts $title
    puts [format "  setup ss %8.1f ps" [endpoint_slack max ss]]
    foreach corner [dict keys $::corners] {
        puts [format "  hold  %-2s %8.1f ps" $corner [endpoint_slack min $corner]]
    }
}

extract_parasitics -ext_model_file $rules -for_timing
report_corners "Timing of the routed change, extracted"
report_endpoints "Endpoints of the change, extracted"

# ------------------------------------------------------------------------------
# Held cells and nets
# ------------------------------------------------------------------------------
# Only the patch's cells may be sized, buffered or moved. A held cell still
# lets repair buffer its nets, so the nets that reach no cell of the patch
# are held too.
set free [patch_cells $new_cells [read_names $build_dir/changed_registers.txt]]
set start_cells {}
foreach inst [[block] getInsts] { dict set start_cells [$inst getName] 1 }

proc hold_others {} {
    set held {}
    foreach inst [[block] getInsts] {
        if {[dict exists $::free [$inst getName]] || [$inst isDoNotTouch]} continue
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
    foreach net [[block] getNets] {
        if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
        set reached 0
        foreach iterm [$net getITerms] {
            if {[dict exists $::free [[$iterm getInst] getName]]} { set reached 1; break }
        }
        if {$reached} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    return $held
}

proc release {held} {
    foreach object $held { $object setDoNotTouch 0 }
}

# New cells legalized beside the others, fill around them given back where
# no cell now stands, and the changed nets routed again
proc settle {cleared} {
    foreach inst [[block] getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} { dict set ::free [$inst getName] $inst }
    }
    set locked [lock_others $::free]
    detailed_placement
    unlock $locked
    set restored [restore_fillers $cleared]
    check_placement -verbose
    global_connect
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer [lindex [split $::route_layers -] 0] \
        -top_routing_layer    [lindex [split $::route_layers -] 1] \
        -output_drc           $::build_dir/reports/eco_repair_drc.rpt \
        -verbose              1
    puts [format "  %d fillers gave way, %d came back" [llength $cleared] $restored]
    extract_parasitics -ext_model_file $::rules -for_timing
}

# ------------------------------------------------------------------------------
# Setup and limits
# ------------------------------------------------------------------------------
# The change may not take the block's worst setup below the late change's
# 126.5 ps at sign-off (run r21). The repair's aimed view read the slot
# clock gate's enable 227 ps below the view without the aim on the routed
# layout, so the repair aims 40 ps above the flow's margin, as the late
# change's repair did, and leaves the judgement to sign-off.
set held [hold_others]
set cleared [clear_fillers [dict values $free] 3.0]
global_route -start_incremental
estimate_parasitics -placement
with_mode_ports_free { repair_design -case_ports }
repair_timing -setup -setup_margin [expr {$setup_margin + 40}]
release $held
settle $cleared
report_corners "Timing after setup repair, extracted"
report_endpoints "Endpoints after setup repair, extracted"

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------
# A scan hop between neighbours on one leaf has almost no delay, and the
# repair does not buffer in front of a held flop. Hold buffers go in front of
# each short endpoint's pin by hand, up to four, until the repair's view,
# which reads hold lower than sign-off, gives the flow's margin.
set hold_cell [find_master BUFx2_ASAP7_75t_R]
set hold_buffers {}
for {set round 1} {$round <= 4} {incr round} {
    set short {}
    with_mode_ports_free {
        foreach iterm $endpoints {
            foreach corner [dict keys $corners] {
                set path [endpoint_path $iterm min $corner]
                if {$path ne "" && [get_property $path slack] < $hold_margin} { lappend short $iterm; break }
            }
        }
    }
    if {![llength $short]} break

    set cleared {}
    global_route -start_incremental
    foreach iterm $short {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        set name "[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_[[$iterm getMTerm] getName]_hold$round"
        set buffer [insert_buffer -buffer_cell [$hold_cell getName] -load_pins [list [endpoint_pin $iterm]] \
                        -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name $name -net_name ${name}_net]
        lappend hold_buffers [$buffer getName]
        lappend cleared {*}[clear_fillers [list [[block] findInst [$buffer getName]]] 3.0]
    }
    settle $cleared
    report_endpoints "Endpoints after hold round $round, extracted"
}
if {[endpoint_slack min ff] < $hold_margin} { error "hold of the change's endpoints is still short after four rounds" }

# The change's wires beside ROOT's slot clock gate load the slot register's
# clock, which then arrives about 0.03 ps later at FF. The scan hop into
# slot_q[53] was the block's worst hold path at sign-off in the late change
# (3.8 ps, run r21), and the router's views read it 9 to 23 ps higher than
# sign-off, so it gets one hold buffer without waiting for their verdict.
set near_pins [list {u_root.slot_q[53]$_SDFF_PP0_/SI}]
global_route -start_incremental
set cleared {}
foreach name $near_pins {
    set pin [get_pins [string map {[ \[ ] \]} $name]]
    set inst [[block] findInst [lindex [split $name /] 0]]
    set box [$inst getBBox]
    set label "[regsub -all {[^A-Za-z0-9]+} [lindex [split $name /] 0] _]_[lindex [split $name /] 1]_hold"
    set buffer [insert_buffer -buffer_cell [$hold_cell getName] -load_pins [list $pin] \
                    -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name $label -net_name ${label}_net]
    lappend hold_buffers [$buffer getName]
    lappend cleared {*}[clear_fillers [list [[block] findInst [$buffer getName]]] 3.0]
}
settle $cleared
report_endpoints "Endpoints after the slot register's scan hop, extracted"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_corners "Timing after repair, extracted"
report_checks -path_delay max -group_path_count 10 -digits 1 -scene ss > $reports/eco_setup_ss.rpt
foreach corner [dict keys $corners] {
    report_checks -path_delay min -group_path_count 10 -digits 1 -scene $corner > $reports/eco_hold_$corner.rpt
}
with_mode_ports_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
}
set antennas [check_antennas -report_file $reports/eco_antenna_repair.rpt]
# Hold buffers of both repairs, which name them so
set hold_cells {}
foreach inst [[block] getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [string match *hold* [$inst getName]]} { lappend hold_cells [$inst getName] }
}
set file [open $reports/eco_hold_buffers.txt w]
foreach name [lsort $hold_cells] { puts $file $name }
close $file
puts "hold buffers      [llength $hold_cells], [llength $hold_buffers] of them placed by hand"
puts "antenna faults    $antennas"

save_stage 6_repair
