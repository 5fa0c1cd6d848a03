# ==============================================================================
# hop_slack.tcl        Worst setup slack of each hop between units
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

set stage  [expr {[info exists ::env(LIR_HOP_STAGE)] ? $::env(LIR_HOP_STAGE) : "9_place"}]
set report $::env(LIR_HOP_REPORT)
set hops   $::env(LIR_HOPS)

open_stage $stage
set tree_built [expr {$stage ni {9_place}}]
if {$tree_built} { set ::clock_tree_built 1 }
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook timing
if {$tree_built} { set_propagated_clock [all_clocks] }
if {$stage in {9_place 10_cts}} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
# Registers and macros by unit
# ------------------------------------------------------------------------------
# The macros join their unit, so a hop counts the paths into their address
# pins and out of their read data.
set members {}
foreach cell [all_registers] {
    dict lappend members [unit_of [get_full_name $cell]] $cell
}
foreach inst [sram_instances] {
    set cell [get_cells [$inst getName]]
    dict lappend members [unit_of [get_full_name $cell]] $cell
}

# ------------------------------------------------------------------------------
# Hops
# ------------------------------------------------------------------------------
set lines [list [format "%-12s %-12s %9s  %s" from to "slack ps" "endpoint"]]
foreach {from to} $hops {
    if {![dict exists $members $from] || ![dict exists $members $to]} {
        puts "FAIL  hops: no registers in $from or $to"
        exit 1
    }
    set paths [find_timing_paths -from [dict get $members $from] -to [dict get $members $to] \
                   -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts "FAIL  hops: no timed path from $from to $to"
        exit 1
    }
    set path [lindex $paths 0]
    lappend lines [format "%-12s %-12s %9.1f  %s" $from $to [get_property $path slack] \
                       [get_full_name [get_property $path endpoint]]]
}

set channel [open $report w]
puts $channel "Worst setup slack at SS between units, stage $stage, times in ps"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
