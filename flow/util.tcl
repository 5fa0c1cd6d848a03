# ==============================================================================
# util.tcl             Procedures shared by the layout stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Stage input and output
# ------------------------------------------------------------------------------
proc read_libraries {} {
    foreach lib $::slow_libs { read_liberty $lib }
}

proc open_stage {stage} {
    set_thread_count $::threads
    read_libraries
    read_db $::build_dir/$stage.odb
    set_dont_use $::dont_use
}

# Reads a mode's constraints and stops where a command matched nothing.
proc read_constraints {sdc} {
    with_output_to_variable text { read_sdc $sdc }
    puts -nonewline $text
    if {[regexp -line {^.*(not found|does nothing).*$} $text line]} {
        error "$sdc names nothing: $line"
    }
}

# Stops at any endpoint or input that the constraints leave untimed.
proc check_constrained {} {
    with_output_to_variable text { check_setup -verbose }
    if {[string trim $text] ne ""} {
        puts $text
        error "the constraints leave paths untimed"
    }
}

# Names use dots between levels, as the power check's activity reader stops
# at '/'. Cells that repair adds take their module's path with slashes.
proc dotted_names {} {
    foreach inst [[block] getInsts] {
        if {[string first / [$inst getName]] >= 0} { $inst rename [string map {/ .} [$inst getName]] }
    }
    foreach net [[block] getNets] {
        if {[string first / [$net getName]] >= 0} { $net rename [string map {/ .} [$net getName]] }
    }
}

# Stages from the clock tree on time hold at every corner, so they read
# each corner's libraries into a scene of its own.
proc read_corner_libraries {} {
    define_corners {*}[dict keys $::corners]
    foreach corner [dict keys $::corners] {
        foreach lib $::corner_libs($corner) { read_liberty -corner $corner $lib }
    }
}

proc open_corner_stage {stage} {
    set_thread_count $::threads
    read_corner_libraries
    read_db $::build_dir/$stage.odb
    set_dont_use $::dont_use
}

# Timing of every corner, one line each
proc report_corners {title} {
    puts $title
    foreach corner [dict keys $::corners] {
        puts [format "  %-3s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $corner \
                  [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
                  [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
}

# The scan enable and test mode are held by case analysis in the functional
# constraints, so their nets count as constant and escape slew repair. They
# switch in shift mode, so the hold is lifted while a script repairs limits.
proc with_mode_ports_free {script} {
    set ports [get_ports $::mode_ports]
    unset_case_analysis $ports
    set status [catch { uplevel 1 $script } result]
    foreach port $ports { set_case_analysis 0 $port }
    if {$status} { error $result }
    return $result
}

proc save_stage {stage} {
    dotted_names
    write_db $::build_dir/$stage.odb
}

# A hook from the tool set, named by LIR_HOOK_<STAGE>, runs where a stage
# calls it.
proc run_hook {stage} {
    set name LIR_HOOK_[string toupper $stage]
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        uplevel #0 [list source $::env($name)]
    }
}

proc block {} { ord::get_db_block }

proc microns {dbu} { expr {double($dbu) / [[block] getDbUnitsPerMicron]} }

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------
# Flattened names may use '/' or '.', so names are compared with dots.
proc dotted {name} { string map {/ . \\ {}} $name }

# The unit is the first level of a name; cells of the top itself have none.
proc unit_of {name} {
    set parts [split [dotted $name] .]
    expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}
}

proc sram_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] in $::sram_masters} { lappend found $inst }
    }
    return $found
}

proc find_sram {prefix} {
    set found {}
    foreach inst [sram_instances] {
        if {[string match "$prefix.*" [dotted [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros match $prefix, where one is expected"
    }
    return [lindex $found 0]
}

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------
proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Standard cell area by unit, with each flop that the scan stage will swap
# counted at its twin's area.
proc unit_areas {} {
    set areas {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        set twin [scan_twin $inst]
        set area [master_area [expr {$twin eq "" ? $master : $twin}]]
        set unit [unit_of [$inst getName]]
        dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
    }
    return $areas
}

proc sram_area {} {
    set area 0.0
    foreach inst [sram_instances] { set area [expr {$area + [master_area [$inst getMaster]]}] }
    return $area
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} { return $master }
    }
    return ""
}

# The scan master that replaces this flop, or "" for a cell that stays.
proc scan_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $name -> base tag]} { return "" }
    if {![dict exists $::scan_twins $base]} { return "" }
    foreach pattern $::scan_exclude {
        if {[string match $pattern [dotted [$inst getName]]]} { return "" }
    }
    find_master [dict get $::scan_twins $base]_ASAP7_75t_$tag
}

# The port whose clock reaches this clock pin, through buffers, inverters and
# clock gates.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach name {CLK A} {
            set pin [$inst findITerm $name]
            if {$pin ne "NULL"} { set iterm $pin; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

# A chain climbs the west half of its flops and comes down the east half, in
# bands of four rows that alternate direction, so it starts and ends at the
# south edge where its pins are.
proc serpentine {flops} {
    set flops [lsort -real -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set order {}
    foreach lane [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {up down} {
        set bands {}
        foreach flop $lane { dict lappend bands [expr {int([lindex $flop 2] / 1.08)}] $flop }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        set east 1
        foreach key $keys {
            set band [lsort -real -index 1 [dict get $bands $key]]
            if {!$east} { set band [lreverse $band] }
            foreach flop $band { lappend order [lindex $flop 0] }
            set east [expr {!$east}]
        }
    }
    return $order
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
proc place_cell {inst x y} {
    set dbu [[block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# The buffer takes a suffix because a netlist reader refuses a cell and a net
# of one name.
proc new_buffer {master name input x y} {
    set inst [odb::dbInst_create [block] [find_master $master] ${name}_buffer]
    set output [odb::dbNet_create [block] $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    place_cell $inst $x $y
    return $output
}

# The channel tap that drives a clock pin, through buffers and clock gates
proc tap_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        if {[string match clk_tap_* [$net getName]]} { return [$net getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    }
    return ""
}

# Late arrivals of clk at the current parasitics: for each tap the earliest
# and latest of its register clock pins, and each macro clock pin with its
# tap and arrival.
proc clock_leaf_arrivals {} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        set iterm [[block] findITerm [string map {\\ {}} [get_full_name $pin]]]
        set tap [tap_of $iterm]
        if {$tap eq ""} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            dict set macros [get_full_name $pin] [list $tap $arrival]
            continue
        }
        if {![dict exists $registers $tap]} { dict set registers $tap [list $arrival $arrival] }
        lassign [dict get $registers $tap] early late
        dict set registers $tap [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
    }
    return [dict create registers $registers macros $macros]
}

# Clock gates that drive an SRAM's clock pin, as pairs of gate and macro
proc macro_gates {} {
    set pairs {}
    foreach macro [sram_instances] {
        set net [[$macro findITerm clk] getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set gate [$driver getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} { lappend pairs $gate $macro }
    }
    return $pairs
}

# The buffer that drives a macro's clock branch, behind its clock gate if it
# has one
proc macro_branch_buffer {iterm} {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
        set driver [[[[$driver findITerm CLK] getNet] getFirstOutput] getInst]
    }
    return $driver
}

# Puts COUNT delay buffers in front of an instance's input pin, beside it.
proc delay_input {iterm name count} {
    if {$count <= 0} return
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    for {set stage 0} {$stage < $count} {incr stage} {
        set net [new_buffer $::clock_delay_buffer ${name}_delay_$stage $net [microns $x] [expr {[microns $y] + 2.16}]]
    }
    $iterm disconnect
    $iterm connect $net
}

# ------------------------------------------------------------------------------
# Channel plan
# ------------------------------------------------------------------------------
proc column_width {column} {
    set width 0.0
    foreach prefix [lindex $column 2] {
        set width [expr {max($width, [microns [[[find_sram $prefix] getMaster] getWidth]])}]
    }
    return $width
}

# The tallest column's stacked macros with the gaps between them
proc column_height {} {
    set tallest 0.0
    foreach column $::columns {
        if {[llength $column] == 1} continue
        set height [expr {-$::macro_gap}]
        foreach prefix [lindex $column 2] {
            set height [expr {$height + [microns [[[find_sram $prefix] getMaster] getHeight]] + $::macro_gap}]
        }
        set tallest [expr {max($tallest, $height)}]
    }
    return $tallest
}

# The south band holds the clock trunk and one row area with taps.
proc south_band {} { expr {ceil(($::row_min + $::halo_y) / 0.27) * 0.27} }

proc macro_row_width {} {
    set width 0.0
    foreach column $::columns {
        if {[llength $column] > 1} { set width [expr {$width + [column_width $column]}] }
    }
    return $width
}

# Rows start and end on whole sites counted from the core's edge, and the
# macros are not on that grid, so four sites are added to keep every row
# piece at the least row width.
proc least_channel {} { expr {(ceil(($::row_min + 2 * $::halo_x) / 0.054) + 4) * 0.054} }

# Channel widths in microns: the free width shared by logic area, with channel
# E enlarged for the late change and none under the least width.
proc channel_plan {core_width areas} {
    set free [expr {$core_width - [macro_row_width]}]
    set least [least_channel]
    set demand {}
    dict for {channel units} $::channel_units {
        set area 0.0
        foreach unit $units {
            if {[dict exists $areas $unit]} { set area [expr {$area + [dict get $areas $unit]}] }
        }
        if {$channel eq "E"} { set area [expr {$area * (1 + $::eco_reserve)}] }
        dict set demand $channel $area
    }

    set floored {}
    while {1} {
        set open {}
        foreach channel [dict keys $demand] {
            if {$channel ni $floored} { lappend open $channel }
        }
        set left [expr {$free - $least * [llength $floored]}]
        set total 0.0
        foreach channel $open { set total [expr {$total + [dict get $demand $channel]}] }
        set widths {}
        set changed 0
        foreach channel [dict keys $demand] {
            if {$channel in $floored} {
                dict set widths $channel $least
                continue
            }
            set share [expr {$total > 0 ? $left * [dict get $demand $channel] / $total : $left / [llength $open]}]
            if {$share < $least} {
                lappend floored $channel
                set changed 1
            }
            dict set widths $channel $share
        }
        if {!$changed} break
    }

    # Snap to whole sites; channel E takes the rest so the record column
    # ends on the core's east edge.
    set site_width 0.054
    set used 0.0
    foreach channel [dict keys $widths] {
        if {$channel eq "E"} continue
        dict set widths $channel [expr {max($least, floor([dict get $widths $channel] / $site_width) * $site_width)}]
        set used [expr {$used + [dict get $widths $channel]}]
    }
    dict set widths E [expr {$free - $used}]
    return $widths
}

# Each channel's span lies between the macro columns on either side of it.
proc channel_spans {} {
    set edge [microns [[[block] getCoreArea] xMin]]
    set spans {}
    set open ""
    foreach column $::columns {
        if {[llength $column] == 1} {
            set open $column
            set start $edge
            continue
        }
        set column_lx 1e9
        set column_ux -1e9
        foreach prefix [lindex $column 2] {
            set box [[find_sram $prefix] getBBox]
            set column_lx [expr {min($column_lx, [microns [$box xMin]])}]
            set column_ux [expr {max($column_ux, [microns [$box xMax]])}]
        }
        if {$open ne ""} {
            dict set spans $open [list $start $column_lx]
            set open ""
        }
        set edge $column_ux
    }
    return $spans
}

# ------------------------------------------------------------------------------
# Spare area
# ------------------------------------------------------------------------------
# The strip in channel E against the record macro's pin edge, over the
# middle half of its height, in microns.
proc spare_box {} {
    set box [[find_sram u_record] getBBox]
    set ux [expr {[microns [$box xMin]] - $::halo_x}]
    set height [microns [$box dy]]
    set ly [expr {[microns [$box yMin]] + $height / 4}]
    list [expr {$ux - $::spare_strip}] $ly $ux [expr {$ly + $height / 2}]
}
