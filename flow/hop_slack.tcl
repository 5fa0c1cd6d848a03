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

# ------------------------------------------------------------------------------
# Ports and macro clock gates
# ------------------------------------------------------------------------------
# The port paths into and out of the block, and the enable of each macro's
# clock gate where the build gates the macro clocks.
proc worst_path {args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {![llength $paths]} { return {} }
    return [lindex $paths 0]
}

foreach {label direction pattern} {in_* from in_* out_* to out_*} {
    set ports [get_ports $pattern]
    set path [worst_path -$direction $ports]
    if {$path eq {}} {
        puts "FAIL  hops: no timed path $direction $pattern"
        exit 1
    }
    set name [expr {$direction eq "from" ? "ports" : "registers"}]
    set other [expr {$direction eq "from" ? "registers" : "ports"}]
    lappend lines [format "%-12s %-12s %9.1f  %s" [expr {$direction eq "from" ? $label : $name}] \
                       [expr {$direction eq "from" ? $other : $label}] [get_property $path slack] \
                       [get_full_name [get_property $path endpoint]]]
}

set gated [expr {[info exists ::env(LIR_GATED_MACROS)] && $::env(LIR_GATED_MACROS)}]
foreach inst [expr {$gated ? [sram_instances] : {}}] {
    set wrapper [join [lrange [split [$inst getName] .] 0 end-1] .]
    set pin [get_pins -quiet "$wrapper.u_gate.u_icg/ENA"]
    if {![llength $pin]} {
        puts "FAIL  hops: no clock gate enable at $wrapper.u_gate.u_icg"
        exit 1
    }
    set path [worst_path -to $pin]
    if {$path eq {}} {
        puts "FAIL  hops: no timed path to $wrapper.u_gate.u_icg/ENA"
        exit 1
    }
    lappend lines [format "%-12s %-12s %9.1f  %s" gate-enable $wrapper [get_property $path slack] \
                       [get_full_name [get_property $path startpoint]]]
}

# Paths into and out of each macro, which set the macro clock lead
foreach inst [sram_instances] {
    set cell [get_cells [$inst getName]]
    foreach {label direction} {macro-in to macro-out from} {
        set path [worst_path -$direction $cell]
        if {$path eq {}} {
            puts "FAIL  hops: no timed path $direction [$inst getName]"
            exit 1
        }
        set other [expr {$direction eq "to" ? "startpoint" : "endpoint"}]
        lappend lines [format "%-12s %-12s %9.1f  %s" $label [$inst getName] [get_property $path slack] \
                           [get_full_name [get_property $path $other]]]
    }
}

set channel [open $report w]
puts $channel "Worst setup slack at SS between units, stage $stage, times in ps"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
