# ==============================================================================
# clock_power.tcl      Clock tree and clock pin power on the workload
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

set database $::env(LIR_HOLD_DB)
set signoff  $::env(LIR_HOLD_SIGNOFF)
set report   $::env(LIR_HOLD_REPORT)
set macro_libs [lsort [glob -nocomplain $signoff/power/macro*.lib]]
set parasitics $signoff/parasitics/TT.spef
set port_loads $signoff/power/ports.sdc
set activity   $signoff/activity/activity.tcl
foreach path [list $database $parasitics $port_loads $activity] {
    if {![file exists $path]} {
        puts "FAIL  clock power: $path is missing"
        exit 1
    }
}
if {[llength $macro_libs] != [llength $sram_masters]} {
    puts "FAIL  clock power: $signoff/power holds [llength $macro_libs] macro libraries, not [llength $sram_masters]"
    exit 1
}

# ------------------------------------------------------------------------------
# Power session
# ------------------------------------------------------------------------------
# The inputs are those of the sign-off power check: typical cells, the macro
# views that it wrote for the grade's clock, the typical SPEF, its port loads
# and the workload's activity on every pin. No clock is declared.
set_thread_count $::env(LIR_HOLD_THREADS)
foreach lib $corner_libs(tt) {
    if {![regexp {fakeram} [file tail $lib]]} { read_liberty $lib }
}
foreach lib $macro_libs { read_liberty $lib }
read_db $database
read_spef $parasitics
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $port_loads

# The activity file is read as data, a density a second and a duty for each
# pin and port by its dotted name. Its own loop calls the timer's internals,
# so it is not sourced.
set densities {}
set channel [open $activity]
foreach line [split [read $channel] \n] {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set densities [string map {\\ {}} $name] [list $density $duty]
    }
}
close $channel
if {![dict size $densities]} {
    puts "FAIL  clock power: $activity holds no activity"
    exit 1
}
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![dict exists $densities $name]} continue
    lassign [dict get $densities $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {![dict exists $densities $name] || [get_property $port direction] ne "input"} continue
    lassign [dict get $densities $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
}

set scene [sta::cmd_scene]

proc power_of {inst} { sta::instance_power $inst $::scene }

set total 0.0
foreach inst [sta::network_leaf_instances] {
    set total [expr {$total + [lindex [power_of $inst] 3]}]
}

# ------------------------------------------------------------------------------
# Tree from the clock ports
# ------------------------------------------------------------------------------
# Buffers, inverters and clock gates carry the clock on. Every other pin
# reached is a sink.
proc is_tree_cell {inst} {
    set cell [get_property $inst liberty_cell]
    if {$cell eq "" || $cell eq "NULL"} { return 0 }
    expr {[$cell is_buffer] || [$cell is_inverter] || [string match ICG* [get_name $cell]]}
}

proc output_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "output"} { return $pin }
    }
    return ""
}

proc pin_load {pin} { [$pin liberty_port] capacitance rise max }

proc is_clock_pin {pin} {
    set port [$pin liberty_port]
    expr {$port ne "NULL" && [get_property $port is_clock]}
}

proc clock_pin_name {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[is_clock_pin $pin]} { return [get_full_name $pin] }
    }
    return none
}

set nets {}
set cells {}
set sinks {}
set queue {}
foreach port {clk apb_clk} {
    lappend queue [list [get_nets -of_objects [get_ports $port]] $port]
}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net driver
    set loads {}
    foreach pin [get_pins -of_objects $net] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {[is_tree_cell $inst] && [get_name [$pin liberty_port]] in {A CLK}} {
            set kind tree
            set output [output_pin $inst]
            set output_net [expr {$output eq "" ? "NULL" : [$output net]}]
            set output_name [expr {$output_net eq "NULL" ? "none" : [get_full_name $output_net]}]
            lappend cells [list $name [get_property $inst ref_name] [get_full_name $net] $output_name {*}[power_of $inst]]
            if {$output_net ne "NULL"} { lappend queue [list $output_net $name] }
        } else {
            set kind sink
            lappend sinks $pin
        }
        lappend loads [list [get_full_name $pin] $kind [pin_load $pin]]
    }
    lappend nets [list [get_full_name $net] $driver [$net wire_capacitance $scene max] $loads]
}

# ------------------------------------------------------------------------------
# Clock pins alone
# ------------------------------------------------------------------------------
# Every other pin of every sink is held still at its workload duty, so that
# the sink's internal power is that of its clock pin alone. The spare clock
# gates' outputs are open, so their clock pins are read the same way.
set held {}
foreach pin $sinks { lappend held [get_cells -of_objects $pin] }
foreach entry $cells {
    if {[lindex $entry 3] eq "none"} { lappend held [get_cells [lindex $entry 0]] }
}
foreach inst $held {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [is_clock_pin $pin]} continue
        set name [string map {\\ {} / .} [get_full_name $pin]]
        set duty [expr {[dict exists $densities $name] ? [lindex [dict get $densities $name] 1] : 0.5}]
        set_power_activity -pins $pin -density 0 -duty $duty
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
proc tsv_value {value} { expr {[string is double -strict $value] ? [format %.6g $value] : $value} }

proc tsv_line {values} { join [lmap value $values { tsv_value $value }] \t }

set channel [open $report w]
puts $channel "# clock power at TT on the workload, power in W and capacitance in F"
puts $channel "database\t$database"
puts $channel "signoff\t$signoff"
puts $channel "total\t[tsv_value $total]"

puts $channel "\n\[tree\]"
puts $channel [join {cell master input output internal switching leakage total} \t]
foreach entry $cells { puts $channel [tsv_line $entry] }

puts $channel "\n\[nets\]"
puts $channel [join {net driver wire loads} \t]
foreach entry $nets {
    lassign $entry net driver wire loads
    puts $channel [tsv_line [list $net $driver $wire [join [lmap load $loads { join [lmap value $load { tsv_value $value }] , }] " "]]]
}

puts $channel "\n\[clock_pins\]"
puts $channel [join {instance master pin internal switching leakage total} \t]
foreach inst $held {
    puts $channel [tsv_line [list [get_full_name $inst] [get_property $inst ref_name] [clock_pin_name $inst] {*}[power_of $inst]]]
}

# The spare groups' cell origins show where the group placement put them.
puts $channel "\n\[spare_groups\]"
puts $channel [join {group cells x_low x_high y_low y_high} \t]
set boxes {}
foreach inst [[block] getInsts] {
    if {![regexp {^spare_([^_]+)_} [$inst getName] -> group]} continue
    lassign [$inst getLocation] x y
    set outline [list [microns $x] [microns $x] [microns $y] [microns $y]]
    if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] count lx ux ly uy
        set outline [list [expr {min($lx, [lindex $outline 0])}] [expr {max($ux, [lindex $outline 1])}] \
                         [expr {min($ly, [lindex $outline 2])}] [expr {max($uy, [lindex $outline 3])}]]
    } else {
        set count 0
    }
    dict set boxes $group [list [incr count] {*}$outline]
}
dict for {group values} $boxes { puts $channel [tsv_line [list $group {*}$values]] }
close $channel
puts [format "PASS  clock power: %d tree cells, %d sinks, %.3f mW in all, in %s" \
          [llength $cells] [llength $sinks] [expr {$total * 1e3}] $report]
