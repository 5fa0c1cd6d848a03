# ==============================================================================
# hold_paths.tcl       Hold paths of every hold buffer, one session
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

set database   $::env(LIR_HOLD_DB)
set parasitics $::env(LIR_HOLD_PARASITICS)
set corner     $::env(LIR_HOLD_CORNER)
set report     $::env(LIR_HOLD_REPORT)
set view       [expr {[info exists ::env(LIR_HOOK_REPORT)] && $::env(LIR_HOOK_REPORT) ne "" ? "signoff" : "aimed"}]
foreach path [list $database $func_sdc {*}[expr {$parasitics eq "placement" ? {} : [list $parasitics]}]] {
    if {![file exists $path]} {
        puts "FAIL  hold paths: $path is missing"
        exit 1
    }
}
if {![info exists corner_libs($corner)]} {
    puts "FAIL  hold paths: no corner $corner"
    exit 1
}

# ------------------------------------------------------------------------------
# Timing session
# ------------------------------------------------------------------------------
set_thread_count $::env(LIR_HOLD_THREADS)
foreach lib $corner_libs($corner) { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}
# The sign-off view lifts the aim that the database keeps, as the path report
# does. The aimed view keeps it, which is how repair saw the paths.
run_hook report

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------
# Repair names its hold buffers hold<N>. A clock gate of the bridge also has
# hold in its name, so the number must end the name.
set buffers {}
foreach inst [[block] getInsts] {
    if {[regexp {hold\d+$} [$inst getName]]} { lappend buffers $inst }
}
if {![llength $buffers]} {
    puts "FAIL  hold paths: $database holds no hold buffer"
    exit 1
}
set is_buffer {}
foreach inst $buffers { dict set is_buffer [$inst getName] 1 }

# Placed cells leave out fill, taps and macros.
set placed 0
set placed_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} continue
    if {[lsearch -glob $filler_cells [$master getName]] >= 0} continue
    incr placed
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc pin_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend names [dotted [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend names [$bterm getName] }
    }
    return $names
}

proc driver_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [dotted [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return none
}

# ------------------------------------------------------------------------------
# Path figures
# ------------------------------------------------------------------------------
proc clock_pin {inst} {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin is_clock]} { return $pin }
    }
    return ""
}

proc leaf_of {pin} {
    if {$pin eq ""} { return none }
    set net [get_nets -quiet -of_objects $pin]
    expr {$net eq "" ? "none" : [get_full_name $net]}
}

# Launch at the register's early clock arrival, or at the data for a port.
# The capture side is the hold check's own: late arrival less the credit.
proc path_figures {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set points [get_property $path points]
    if {[$start is_top_level_port]} {
        set start_name [get_full_name $start]
        set launch [get_property [lindex $points 0] arrival]
        set launch_leaf none
    } else {
        set inst [get_cells -of_objects $start]
        set start_name [get_full_name $inst]
        set clock [clock_pin $inst]
        set launch [expr {$clock eq "" ? 0.0 : [get_property $clock arrival_min_rise]}]
        set launch_leaf [leaf_of $clock]
    }
    if {[$end is_top_level_port]} {
        set capture_leaf none
        set end_kind port
    } else {
        set inst [get_cells -of_objects $end]
        set capture_leaf [leaf_of [clock_pin $inst]]
        set end_kind [expr {[get_property $inst ref_name] in $::sram_masters ? "macro" : "register"}]
    }
    set capture [expr {[$path target_clk_delay] * 1e12}]
    set credit [expr {-[$path check_crpr] * 1e12}]
    set skew [expr {$capture - $credit - $launch}]

    # Cell delay of the hold buffers, and that with the wire each one drives
    set count 0
    set delay 0.0
    set wired 0.0
    set previous ""
    set after_buffer 0
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$after_buffer} { set wired [expr {$wired + $arrival - $previous}] }
        set after_buffer 0
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"
            && [dict exists $::is_buffer [get_full_name [get_cells -of_objects $pin]]]} {
            incr count
            set delay [expr {$delay + $arrival - $previous}]
            set wired [expr {$wired + $arrival - $previous}]
            set after_buffer 1
        }
        set previous $arrival
    }
    list $start_name [get_full_name $end] $end_kind [get_property $path slack] $skew $count $delay $wired $launch_leaf $capture_leaf
}

proc worst_path {args} {
    lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack {*}$args] 0
}

proc tsv_value {value} { expr {[string is double -strict $value] ? [format %.6g $value] : $value} }

proc tsv_line {values} { join [lmap value $values { tsv_value $value }] \t }

# ------------------------------------------------------------------------------
# Buffers with their delay
# ------------------------------------------------------------------------------
set rows {}
foreach inst $buffers {
    set name [dotted [$inst getName]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set path [worst_path -through [get_pins $name/Y]]
    if {$path eq ""} {
        set figures {none none none none none 0 0 0 none none}
    } else {
        set figures [path_figures $path]
    }
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set rows $name [list $name [$master getName] $area [driver_name $input] [join [pin_names $output] " "] {*}$figures]
}

set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    lassign [path_figures $path] start end kind slack skew count delay wired
    dict set endpoints $end [list $end $start $slack $count $delay $wired]
}
set path [worst_path]
set worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

# ------------------------------------------------------------------------------
# Buffers without their delay
# ------------------------------------------------------------------------------
# Every hold buffer's cell delay is set to zero, so that its wires remain.
# A buffer's margin is then the worst path through it, which for a buffer
# shared by several endpoints may end elsewhere than its path with delays.
foreach inst $buffers {
    set name [dotted [$inst getName]]
    set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/Y] 0
}

dict for {name values} $rows {
    set margin none
    set path [worst_path -through [get_pins $name/Y]]
    if {$path ne ""} { set margin [get_property $path slack] }
    dict lappend rows $name $margin
}

foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $endpoints $end]} { dict lappend endpoints $end [get_property $path slack] }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# Endpoints are kept where either state reads under 40 ps.
set channel [open $report w]
puts $channel "# hold paths, times in ps"
puts $channel "session\t$view $corner"
puts $channel "database\t$database"
puts $channel "parasitics\t$parasitics"
puts $channel "worst\t[tsv_line $worst]"
puts $channel "placed\t$placed\t[tsv_value $placed_area]"
puts $channel "\n\[buffers\]"
puts $channel [join {buffer cell area input loads start end end_kind slack skew buffers delay wired launch_leaf capture_leaf margin} \t]
dict for {name values} $rows { puts $channel [tsv_line $values] }
puts $channel "\n\[endpoints\]"
puts $channel [join {endpoint start slack buffers delay wired margin} \t]
dict for {end values} $endpoints {
    if {[llength $values] < 7} { lappend values none }
    set slack [lindex $values 2]
    set margin [lindex $values 6]
    if {$slack < 40 || ($margin ne "none" && $margin < 40)} { puts $channel [tsv_line $values] }
}
close $channel
puts "PASS  hold paths: [llength $buffers] buffers, $view view at [string toupper $corner], in $report"
