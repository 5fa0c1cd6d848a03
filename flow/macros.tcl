# ==============================================================================
# macros.tcl           SRAM columns in data-flow order
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

open_stage 1_floorplan

# ------------------------------------------------------------------------------
# Channel widths
# ------------------------------------------------------------------------------
set core [[block] getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set widths [channel_plan [expr {$core_ux - $core_lx}] [unit_areas]]

set south_band [south_band]
set column_y   [expr {$core_ly + $south_band}]
set north_band [expr {$core_uy - $column_y - [column_height]}]
if {$north_band < $row_min + $halo_y} {
    error "north band of $north_band um is under the least of [expr {$row_min + $halo_y}] um"
}

puts "Channel plan, west to east"
dict for {channel width} $widths {
    puts [format "  channel %-5s %7.3f um  %s" $channel $width [dict get $channel_units $channel]]
}
puts [format "  south band    %7.3f um  clock trunk" $south_band]
puts [format "  north band    %7.3f um  %s" $north_band $north_units]

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------
# A macro's pins lie on its west edge in R0, so a column whose pins face east
# is mirrored about the y axis. A column may name its orientation as a
# fourth item. One mirrored about the x axis (MX or R180) turns its pins end
# for end, so its origin stands half a track off the grid to keep them on M4
# tracks. It moves up to that point rather than down, because down, its gap
# between macros overlapped the gap of the abutting exact column by 0.024 um
# and left the router a corner spacing fault on M4.
set x $core_lx
set spans {}
foreach column $columns {
    if {[llength $column] == 1} {
        dict set spans $column [list $x [expr {$x + [dict get $widths $column]}]]
        set x [expr {$x + [dict get $widths $column]}]
        continue
    }
    lassign $column name side prefixes orient
    if {$orient eq ""} {
        set orient [expr {$side eq "east" ? "MY" : "R0"}]
    }
    set track_shift [expr {$orient in {MX R180} ? $macro_track_pitch / 2 : 0.0}]
    set top [expr {$column_y + [column_height]}]
    foreach prefix $prefixes {
        set inst [find_sram $prefix]
        set height [microns [[$inst getMaster] getHeight]]
        set top [expr {$top - $height}]
        # The pins sit on M4 tracks only if the macro's origin does. A
        # column shorter than the tallest starts off that grid.
        if {$track_shift > 0} {
            set top [expr {ceil(($top - $track_shift) / $macro_track_pitch - 1e-6) * $macro_track_pitch + $track_shift}]
        } else {
            set top [expr {floor($top / $macro_track_pitch + 1e-6) * $macro_track_pitch}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $top] -orientation $orient -exact
        $inst setPlacementStatus LOCKED
        set top [expr {$top - $macro_gap}]
        puts [format "  %-8s %-28s %-3s at %8.3f %8.3f" $name [$inst getName] $orient $x $top]
    }
    set x [expr {$x + [column_width $column]}]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# Each macro gets a placement blockage one halo wider than itself, so that no
# cell crowds the pin edge or sits where the rows are cut.
foreach inst [sram_instances] {
    set box [$inst getBBox]
    set x1 [expr {max($core_lx, [microns [$box xMin]] - $halo_x)}]
    set y1 [expr {max($core_ly, [microns [$box yMin]] - $halo_y)}]
    set x2 [expr {min($core_ux, [microns [$box xMax]] + $halo_x)}]
    set y2 [expr {min($core_uy, [microns [$box yMax]] + $halo_y)}]
    create_blockage -region [list $x1 $y1 $x2 $y2]
}

# ------------------------------------------------------------------------------
# Unit regions
# ------------------------------------------------------------------------------
# Left free, the placer spreads the control unit over the middle of the die.
# Its cells are held to the north band, so the write bus leaves from the
# north as planned. The layout tool keeps every other cell out of a region,
# which is why channel E has none: the top's output gates and repair buffers
# must stay free to sit there.
set dbu_per_micron [[block] getDbUnitsPerMicron]
foreach {unit place} $unit_regions {
    if {$place eq "north"} {
        set box [list $core_lx [expr {$column_y + [column_height] + $halo_y}] $core_ux $core_uy]
    } else {
        lassign [dict get $spans $place] x1 x2
        set box [list [expr {$x1 + $halo_x}] $core_ly [expr {$x2 - $halo_x}] $core_uy]
    }
    set region [[block] findRegion $place]
    if {$region eq "NULL"} {
        set region [odb::dbRegion_create [block] $place]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu_per_micron)} }]
    }
    set members 0
    foreach inst [[block] getInsts] {
        if {[unit_of [$inst getName]] eq $unit && ![[$inst getMaster] isBlock]} {
            $region addInst $inst
            incr members
        }
    }
    puts [format "  %-10s %5d cells in region %-6s %s" $unit $members $place [lmap value $box { format %.2f $value }]]
}

# ------------------------------------------------------------------------------
# Guides for global placement
# ------------------------------------------------------------------------------
# Each guide spans its channel between the bands. Global placement keeps
# other cells out of it as well, so the top's cells on the named ports join.
foreach {unit place} $guided_units {
    lassign [dict get $spans $place] x1 x2
    set box [list [expr {$x1 + $halo_x}] $column_y [expr {$x2 - $halo_x}] [expr {$column_y + [column_height]}]]
    set region [[block] findRegion ${place}_guide]
    if {$region eq "NULL"} {
        set region [odb::dbRegion_create [block] ${place}_guide]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu_per_micron)} }]
    }
    set members 0
    foreach inst [[block] getInsts] {
        if {[unit_of [$inst getName]] eq $unit && ![[$inst getMaster] isBlock]} {
            $region addInst $inst
            incr members
        }
    }
    puts [format "  %-10s %5d cells in guide %-8s %s" $unit $members ${place}_guide [lmap value $box { format %.2f $value }]]
}
if {[llength $guided_ports]} {
    set members 0
    foreach inst [[block] getInsts] {
        if {[unit_of [$inst getName]] ne "top" || [[$inst getMaster] isBlock]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach bterm [[$output getNet] getBTerms] {
            foreach pattern $guided_ports {
                if {![string match $pattern [$bterm getName]]} continue
                set region [[block] findRegion [lindex $guided_units 1]_guide]
                if {[$inst getRegion] eq "NULL"} {
                    $region addInst $inst
                    incr members
                }
            }
        }
    }
    puts [format "  %-10s %5d cells in guide %s" top $members [lindex $guided_units 1]_guide]
}

save_stage 2_macros
