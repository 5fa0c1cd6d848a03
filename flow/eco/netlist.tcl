# ==============================================================================
# netlist.tcl          Changed cones copied into the closed layout
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

set_thread_count $threads
read_libraries
read_db $::env(LIR_ECO_START)
set_dont_use $dont_use

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------
proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $pins
}

set start_cells {}
set start_places {}
foreach inst [[block] getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
    dict set start_places [$inst getName] [$inst getLocation]
}
set start_pins {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set start_pins [$inst getName] [signal_pins $inst]
}

# Spare flops carry no dont_touch, so that the tree builder can take them.
# They are held here so that the update keeps them although they drive
# nothing.
set spares {}
foreach inst [[block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lappend spares $inst
    $inst setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Update
# ------------------------------------------------------------------------------
set eco_netlist $build_dir/synth/lir_layout.v
run_hook eco_netlist

# The update can remove a gate and bring one of the same name from the new
# netlist, so a cell of another master or place is new too.
proc is_new {inst} {
    set name [$inst getName]
    expr {![dict exists $::start_cells $name] || [dict get $::start_cells $name] ne [[$inst getMaster] getName]
          || [dict get $::start_places $name] ne [$inst getLocation]}
}

set new_cells {}
foreach inst [[block] getInsts] {
    if {[is_new $inst]} { lappend new_cells $inst }
}
set removed {}
dict for {name master} $start_cells {
    if {[[block] findInst $name] eq "NULL"} { lappend removed "$name $master" }
}
if {![llength $new_cells]} { error "the netlist update added no cells; is its hook set?" }
foreach inst $spares { $inst setDoNotTouch 0 }

# ------------------------------------------------------------------------------
# Spare gates
# ------------------------------------------------------------------------------
# A new gate is replaced by a spare of its function that stands within
# spare_reach of where the update put it. Further off, the spare's wire
# would cost more than the new cell.
set spare_reach 20.0

proc function_of {master} {
    regsub {x[0-9p]+f?_ASAP7_75t_\w+$} $master {} base
    return $base
}

proc distance {first second} {
    expr {abs([microns [[$first getBBox] xCenter]] - [microns [[$second getBBox] xCenter]]) +
          abs([microns [[$first getBBox] yCenter]] - [microns [[$second getBBox] yCenter]])}
}

set free_spares {}
foreach inst $spares {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] || [string match TIE* $master]} continue
    dict lappend free_spares [function_of $master] $inst
}

set used_spares {}
set nearest_spare 1e9
foreach inst $new_cells {
    set function [function_of [[$inst getMaster] getName]]
    if {![dict exists $free_spares $function]} continue
    set spare ""
    set gap 1e9
    foreach candidate [dict get $free_spares $function] {
        set reach [distance $inst $candidate]
        if {$reach < $gap} { set gap $reach; set spare $candidate }
    }
    set nearest_spare [expr {min($nearest_spare, $gap)}]
    if {$spare eq "" || $gap > $spare_reach} continue
    set index [lsearch -exact [dict get $free_spares $function] $spare]
    dict set free_spares $function [lreplace [dict get $free_spares $function] $index $index]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set spare_pin [$spare findITerm [[$iterm getMTerm] getName]]
        $spare_pin disconnect
        if {$net ne "NULL"} { $spare_pin connect $net }
    }
    lappend used_spares "[$spare getName] for [$inst getName]"
    odb::dbInst_destroy $inst
}

# Unused spare gates are held again, and spare flops stay free.
dict for {function unused} $free_spares {
    foreach inst $unused { $inst setDoNotTouch 1 }
}
foreach inst $spares {
    if {[string match TIE* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set reports $build_dir/reports
file mkdir $reports

# Registers, macros and ports whose fan-in holds a new or rewired gate
set touched {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [signal_pins $inst]} continue
    if {![dict exists $start_cells $name] || ![[$inst getMaster] isSequential]} { lappend touched $inst }
}
set changed {}
set seen {}
while {[llength $touched]} {
    set inst [lindex $touched 0]
    set touched [lrange $touched 1 end]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach bterm [[$output getNet] getBTerms] { dict set changed [$bterm getName] port }
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set next [$load getInst]
            set master [$next getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                if {[[$load getMTerm] getName] ni {CLK SE SI}} {
                    dict set changed [$next getName] [expr {[dict exists $start_cells [$next getName]] ? "changed" : "added"}]
                }
            } else {
                lappend touched $next
            }
        }
    }
}

set added {}
foreach inst [[block] getInsts] {
    if {[is_new $inst]} { lappend added $inst }
}

set file [open $build_dir/new_cells.txt w]
foreach inst $added { puts $file [$inst getName] }
close $file
set file [open $build_dir/changed_registers.txt w]
dict for {name kind} $changed {
    if {$kind ne "port"} { puts $file $name }
}
close $file

set file [open $reports/eco_netlist.rpt w]
puts $file "Registers, macros and ports reached by new or rewired gates: [dict size $changed]"
foreach name [lsort -dictionary [dict keys $changed]] { puts $file "  [dict get $changed $name]  $name" }
puts $file "Cells added: [llength $added]"
foreach inst [lsort -dictionary [lmap inst $added { list [$inst getName] [[$inst getMaster] getName] }]] { puts $file "  $inst" }
puts $file "Cells removed: [llength $removed]"
foreach line [lsort -dictionary $removed] { puts $file "  $line" }
puts $file [format "Spare gates used: %d (nearest spare of a new gate's function %.1f um away)" [llength $used_spares] $nearest_spare]
foreach line $used_spares { puts $file "  $line" }
close $file

puts "Netlist update"
puts [format "  %5d registers, macros and ports reached by the change" [dict size $changed]]
puts [format "  %5d cells added, %d of them flops" [llength $added] \
          [llength [lsearch -all [lmap inst $added { [$inst getMaster] isSequential }] 1]]]
puts [format "  %5d cells removed" [llength $removed]]
puts [format "  %5d spare gates used, nearest of a new gate's function %.1f um away" [llength $used_spares] $nearest_spare]

save_stage 1_netlist
