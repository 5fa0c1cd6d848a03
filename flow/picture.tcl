# ==============================================================================
# picture.tcl          Layout pictures from a DEF
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(LIR_PICTURE_DEF)

set die_width  [microns [[[block] getDieArea] xMax]]
set die_height [microns [[[block] getDieArea] yMax]]
set margin     10.0

# ------------------------------------------------------------------------------
# README picture
# ------------------------------------------------------------------------------
# The supply mesh hides the cells, so only signal layers are drawn.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -width 640 -area [list -$margin -$margin [expr {$die_width + $margin}] [expr {$die_height + $margin}]] \
    $::env(LIR_PICTURE)

# ------------------------------------------------------------------------------
# Large picture
# ------------------------------------------------------------------------------
if {[info exists ::env(LIR_PICTURE_LARGE)]} {
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Regions" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true

    # Cells take the colour of the channel that the plan gives their unit,
    # so a unit placed elsewhere shows in its own colour. Tree and repair
    # buffers belong to no unit and keep the plain colour.
    set groups  [dict merge $channel_units [list north $north_units]]
    # The legend's colours are those of the viewer's highlight groups 0 to 6.
    set colours {green yellow cyan magenta red dark_green dark_magenta}
    set index 0
    dict for {channel units} $groups {
        dict set colour_of $channel [lindex $colours $index]
        foreach unit $units { dict set group_of $unit $index }
        incr index
    }
    foreach inst [[block] getInsts] {
        set unit [unit_of [$inst getName]]
        if {[dict exists $group_of $unit] && ![[$inst getMaster] isBlock]} {
            gui::highlight_inst [$inst getName] [dict get $group_of $unit]
        }
    }

    # Channel names
    set macro_bottom $die_height
    set macro_top 0.0
    foreach inst [sram_instances] {
        set macro_bottom [expr {min($macro_bottom, [microns [[$inst getBBox] yMin]])}]
        set macro_top    [expr {max($macro_top, [microns [[$inst getBBox] yMax]])}]
        dict set macro_of [join [lrange [split [dotted [$inst getName]] .] 0 1] .] $inst
    }
    set edge [microns [[[block] getCoreArea] xMin]]
    set open ""
    foreach column $columns {
        if {[llength $column] == 1} {
            set open $column
            set start $edge
            continue
        }
        set column_lx 1e9
        foreach prefix [lindex $column 2] {
            set box [[dict get $macro_of $prefix] getBBox]
            set column_lx [expr {min($column_lx, [microns [$box xMin]])}]
            set edge [expr {max($edge, [microns [$box xMax]])}]
        }
        if {$open ne ""} {
            gui::add_label [expr {($start + $column_lx) / 2}] [expr {$macro_top - 4}] $open center white 18
            set open ""
        }
    }

    # Bands
    set north [lindex [[block] getRegions] 0]
    set box [lindex [$north getBoundaries] 0]
    gui::add_label [microns [$box xMin]] [microns [$box yMax]] "north band" "top left" white 18
    gui::add_label [microns [$box xMin]] [expr {$macro_bottom / 2}] "south band" "left center" white 18

    # Legend and caption below the die
    set y -$margin
    dict for {channel units} $groups {
        gui::add_label 0 $y "$channel  $units" "top left" [dict get $colour_of $channel] 14
        set y [expr {$y - 4.0}]
    }
    if {[info exists ::env(LIR_PICTURE_CAPTION)]} {
        gui::add_label $die_width -$margin $::env(LIR_PICTURE_CAPTION) "top right" white 14
    }

    save_image -width 2000 \
        -area [list -$margin [expr {$y - $margin}] [expr {$die_width + $margin}] [expr {$die_height + $margin}]] \
        $::env(LIR_PICTURE_LARGE)
}
