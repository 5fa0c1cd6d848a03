# ==============================================================================
# spares.tcl           Spare groups for metal-only changes
# ==============================================================================

# ------------------------------------------------------------------------------
# Group sites
# ------------------------------------------------------------------------------
# A channel's groups stand on its middle line at equal steps up the macro
# columns, and the north band's along its middle line at equal steps east.
proc spare_group_sites {} {
    set core [[block] getCoreArea]
    set core_lx [microns [$core xMin]]
    set core_ux [microns [$core xMax]]
    set column_y [expr {[microns [$core yMin]] + [south_band]}]
    set column_top [expr {$column_y + [column_height]}]
    set spans [channel_spans]
    set sites {}
    dict for {place count} $::spare_groups {
        for {set index 0} {$index < $count} {incr index} {
            set step [expr {($index + 0.5) / $count}]
            if {$place eq "north"} {
                set x [expr {$core_lx + $step * ($core_ux - $core_lx) - $::spare_group_width / 2}]
                set y [expr {($column_top + $::halo_y + [microns [$core yMax]]) / 2}]
            } else {
                lassign [dict get $spans $place] lx ux
                set x [expr {($lx + $ux - $::spare_group_width) / 2}]
                set y [expr {$column_y + $step * ($column_top - $column_y)}]
            }
            lappend sites $place[expr {$index + 1}] $x $y
        }
    }
    return $sites
}

# ------------------------------------------------------------------------------
# Free sites in a row
# ------------------------------------------------------------------------------
# The first x at or after the given one where a cell of this width meets no
# placed cell of the row, on the row's site grid.
proc free_x {row x width taken} {
    set dbu [[block] getDbUnitsPerMicron]
    set origin [microns [lindex [$row getOrigin] 0]]
    set site [microns [[$row getSite] getWidth]]
    set row_ux [microns [[$row getBBox] xMax]]
    set x [expr {$origin + ceil(($x - $origin) / $site - 1e-6) * $site}]
    while {$x + $width <= $row_ux} {
        set clear 1
        foreach span $taken {
            lassign $span lx ux
            if {$x < $ux - 1e-6 && $lx < $x + $width - 1e-6} {
                set clear 0
                set x [expr {$origin + ceil(($ux - $origin) / $site - 1e-6) * $site}]
                break
            }
        }
        if {$clear} { return $x }
    }
    return ""
}

proc row_at {y} {
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[microns [$box yMin]] <= $y + 1e-6 && $y < [microns [$box yMax]] - 1e-6} { lappend found $row }
    }
    if {![info exists found]} { return "" }
    return $found
}

# Cells already placed, as x spans of each row's y
proc placed_spans {} {
    set spans {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend spans [microns [$box yMin]] [list [microns [$box xMin]] [microns [$box xMax]]]
    }
    return $spans
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# Each group's flops hang on clk, so the tree reaches them, and their scan
# pins join the chains. The group's clock gate also hangs on clk, with its
# enable tied low and its output open. A change takes flops into service by
# their D and QN, and puts them on a gated branch by moving their clock pins
# to the gate's output and its enable to the new condition. Every other input
# is tied low and the gates are dont_touch. Flops and the clock gate stay
# free, as the tree builder stops at a dont_touch sink.
#
# The flops are not put on a gated branch of the design itself. There a
# flop tied low keeps its power-up value until the gate first opens, and the
# sign-off's equivalence proof leaves such a register undecided.
proc create_spare_groups {} {
    set dbu [[block] getDbUnitsPerMicron]
    set clock_net [[[block] findBTerm clk] getNet]
    set scan_enable [[[block] findBTerm scan_en] getNet]
    set taken [placed_spans]
    set created 0
    foreach {group x0 y0} [spare_group_sites] {
        set tie [odb::dbInst_create [block] [find_master $::spare_tie] spare_${group}_tie]
        set low [odb::dbNet_create [block] spare_${group}.low]
        [$tie findITerm L] connect $low
        set cells [list $tie]
        dict for {master count} $::spare_group_cells {
            for {set index 0} {$index < $count} {incr index} {
                set kind [string tolower [lindex [split $master _] 0]]
                set inst [odb::dbInst_create [block] [find_master $master] spare_${group}_${kind}_$index]
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] in {POWER GROUND}} continue
                    set pin [[$iterm getMTerm] getName]
                    if {![$iterm isInputSignal]} continue
                    set gate [string match ICG* $master]
                    switch $pin {
                        CLK     { $iterm connect $clock_net }
                        SI      {}
                        SE      { $iterm connect [expr {$gate ? $low : $scan_enable}] }
                        default { $iterm connect $low }
                    }
                }
                lappend cells $inst
            }
        }

        # Cells fill rows of the group's width from its site upward, around
        # the taps and any cell already placed.
        set x $x0
        set y $y0
        foreach inst $cells {
            set width [microns [[$inst getMaster] getWidth]]
            while {1} {
                set rows [row_at $y]
                set row [lindex $rows 0]
                # Rows are cut at the macros, so a group that stands along
                # its channel takes the row piece under its own site.
                if {$::spare_group_along} {
                    foreach piece $rows {
                        set box [$piece getBBox]
                        if {[microns [$box xMin]] <= $x0 + 1e-6 && $x0 < [microns [$box xMax]]} { set row $piece }
                    }
                }
                if {$row eq ""} { error "no row at $y um for spare group $group" }
                set row_y [microns [[$row getBBox] yMin]]
                set row_taken [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
                set free [free_x $row $x $width $row_taken]
                if {$free ne "" && $free + $width <= $x0 + $::spare_group_width + $width} break
                set x $x0
                set y [expr {$row_y + [microns [[$row getBBox] dy]] + 0.01}]
            }
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {round($free * $dbu)}] [expr {round($row_y * $dbu)}]
            $inst setPlacementStatus LOCKED
            dict lappend taken $row_y [list $free [expr {$free + $width}]]
            set x [expr {$free + $width}]
            if {![[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
                set_dont_touch [$inst getName]
            }
            incr created
        }
        puts [format "  spare group %-7s at %7.2f %7.2f um, %d cells" $group $x0 $y0 [llength $cells]]
    }
    global_connect
    puts "  $created spare cells"
}
