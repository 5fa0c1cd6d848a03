# ==============================================================================
# pins.tcl             Ports on the edges that the data flow sets
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

open_stage 4_pdn

proc ports {pattern} {
    set names {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

# ------------------------------------------------------------------------------
# Pins from a table
# ------------------------------------------------------------------------------
# A grade that drops into the slot of another takes its pins, shape for shape.
proc place_pins_from_table {table} {
    set dbu [[block] getDbUnitsPerMicron]
    set placed 0
    set file [open $table]
    while {[gets $file line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign [split $line \t] name layer x1 y1 x2 y2
        set bterm [[block] findBTerm $name]
        if {$bterm eq "NULL"} { error "$table names $name, which is no port of $::design" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
            {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
        $bpin setPlacementStatus PLACED
        incr placed
    }
    close $file
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[llength [$bterm getBPins]] == 0} { error "$table leaves [$bterm getName] without a pin" }
    }
    puts "  $placed pins placed from $table"
}

# ------------------------------------------------------------------------------
# Pins of another die, scaled
# ------------------------------------------------------------------------------
# A derivative on a smaller die keeps each pin's edge, layer, size and
# order: the pin's centre keeps its share of the edge, on the nearest track.
proc nearest_track {layer axis value} {
    set grid [[block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set dbu [[block] getDbUnitsPerMicron]
    set best ""
    foreach track $tracks {
        if {$best eq "" || abs($track - $value * $dbu) < abs($best - $value * $dbu)} { set best $track }
    }
    return $best
}

proc place_pins_scaled {table die_size} {
    lassign $die_size from_width from_height
    set dbu [[block] getDbUnitsPerMicron]
    set die [[block] getDieArea]
    set width  [$die xMax]
    set height [$die yMax]
    set placed 0
    set used {}
    set file [open $table]
    while {[gets $file line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign [split $line \t] name layer x1 y1 x2 y2
        set bterm [[block] findBTerm $name]
        if {$bterm eq "NULL"} { error "$table names $name, which is no port of $::design" }
        set along_x [expr {$y1 <= 0.001 || $y2 >= $from_height - 0.001}]
        if {$along_x} {
            set half [expr {round(($x2 - $x1) * $dbu / 2)}]
            set x [nearest_track $layer x [expr {($x1 + $x2) / 2 * [microns $width] / $from_width}]]
            set depth [expr {round(($y2 - $y1) * $dbu)}]
            set box [expr {$y1 <= 0.001 ? [list [expr {$x - $half}] 0 [expr {$x + $half}] $depth]
                                      : [list [expr {$x - $half}] [expr {$height - $depth}] [expr {$x + $half}] $height]}]
        } else {
            set half [expr {round(($y2 - $y1) * $dbu / 2)}]
            set y [nearest_track $layer y [expr {($y1 + $y2) / 2 * [microns $height] / $from_height}]]
            set depth [expr {round(($x2 - $x1) * $dbu)}]
            set box [expr {$x1 <= 0.001 ? [list 0 [expr {$y - $half}] $depth [expr {$y + $half}]]
                                      : [list [expr {$width - $depth}] [expr {$y - $half}] $width [expr {$y + $half}]]}]
        }
        set key [list $layer {*}[lrange $box 0 1]]
        if {[dict exists $used $key]} { error "$name and [dict get $used $key] fall on one track of $layer" }
        dict set used $key $name
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$box
        $bpin setPlacementStatus PLACED
        incr placed
    }
    close $file
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[llength [$bterm getBPins]] == 0} { error "$table leaves [$bterm getName] without a pin" }
    }
    puts [format "  %d pins placed from %s, scaled to %.3f x %.3f um" $placed $table [microns $width] [microns $height]]
}

if {$pin_table ne ""} {
    place_pins_from_table $pin_table
} elseif {$pin_scale_table ne ""} {
    place_pins_scaled $pin_scale_table $pin_scale_die
} else {
    set die [[block] getDieArea]
    set die_ux [microns [$die xMax]]
    set die_uy [microns [$die yMax]]
    set core [[block] getCoreArea]
    set core_lx [microns [$core xMin]]
    set core_ux [microns [$core xMax]]
    set column_y [expr {[microns [$core yMin]] + [south_band]}]

    # Core clock and reset, southwest corner
    set x [expr {$core_lx + $clock_pin_offset}]
    foreach name {clk rst_n scan_en test_mode} {
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
        set x [expr {$x + 2.0}]
    }

    # Scan chains, south edge
    # The core chains take the clk flops in slices from west to east, so each
    # chain's pair of pins sits under its slice. The APB chain's flops lie in the
    # middle of the north band, so its pins sit at the middle of the edge.
    set slot [expr {($core_ux - $core_lx) / $core_chains}]
    for {set chain 0} {$chain <= $core_chains} {incr chain} {
        if {$chain == $apb_chain} {
            set x [expr {($core_lx + $core_ux) / 2 + 4.0}]
        } else {
            set x [expr {$core_lx + ($chain + 0.5) * $slot}]
        }
        place_pin -pin_name "scan_in\[$chain\]"  -layer $pin_layer_vertical -location [list [expr {$x - 1.0}] 0] -force_to_die_boundary
        place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$x + 1.0}] 0] -force_to_die_boundary
    }

    # Results, east edge
    # The record macro stands against the east edge and blocks M1 to M4, so the
    # result pins sit on M6, which crosses it.
    set results [ports out_*]
    set step [expr {[column_height] / [llength $results]}]
    set y [expr {$column_y + $step / 2}]
    foreach name $results {
        place_pin -pin_name $name -layer $pin_layer_east -location [list $die_ux $y] -force_to_die_boundary
        set y [expr {$y + $step}]
    }

    # Descriptor and APB
    set column_top [expr {$column_y + [column_height]}]
    set_io_pin_constraint -region left:$column_y-$column_top -pin_names [ports in_*]

    set third [expr {($core_ux - $core_lx) / 3}]
    set_io_pin_constraint -region top:[expr {$core_lx + $third}]-[expr {$core_ux - $third}] \
        -pin_names [ports apb_*]

    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

save_stage 5_pins
