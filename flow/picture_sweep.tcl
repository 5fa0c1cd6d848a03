# ==============================================================================
# picture_sweep.tcl    Nets and spare cells of the sweep change
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(LIR_PICTURE_DEF)

set die_width  [microns [[[block] getDieArea] xMax]]
set die_height [microns [[[block] getDieArea] yMax]]
set margin     10.0

# Wires are hidden but for the change's own, which are highlighted: routed
# again in green, trimmed in yellow, and the spare cells in service in red.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

set counts {reroute 0 trim 0}
set seen {}
set spare_seen {}
set fh [open $::env(LIR_PICTURE_NETS)]
while {[gets $fh line] >= 0} {
    lassign $line kind name
    if {[dict exists $counts $kind] && [[block] findNet $name] ne "NULL"} {
        if {$kind eq "trim" && [dict exists $seen $name]} continue
        dict set seen $name 1
        gui::highlight_net $name [expr {$kind eq "reroute" ? 0 : 1}]
        dict incr counts $kind
    }
}
close $fh

set spares 0
foreach line [split [read [set table [open $::env(LIR_PICTURE_TABLE)]]] \n] {
    if {[llength $line] == 3 && [string match spare_* [lindex $line 0]] && ![dict exists $spare_seen [lindex $line 0]]} {
        dict set spare_seen [lindex $line 0] 1
        gui::highlight_inst [lindex $line 0] 4
        incr spares
    }
}
close $table

set caption [expr {[info exists ::env(LIR_PICTURE_CAPTION)] ? $::env(LIR_PICTURE_CAPTION) : ""}]
set y -$margin
foreach {text colour} [list "nets routed again  [dict get $counts reroute]" green \
                            "nets trimmed  [dict get $counts trim]" yellow \
                            "spare cells in service  $spares" red] {
    gui::add_label 0 $y $text "top left" $colour 14
    set y [expr {$y - 4.0}]
}
gui::add_label $die_width -$margin "sweep change  $caption" "top right" white 14

save_image -width 2000 \
    -area [list -$margin [expr {$y - $margin}] [expr {$die_width + $margin}] [expr {$die_height + $margin}]] \
    $::env(LIR_PICTURE)

# ------------------------------------------------------------------------------
# Channel A, from ROOT to the spare groups
# ------------------------------------------------------------------------------
if {[info exists ::env(LIR_PICTURE_ZOOM)]} {
    gui::add_label 21 209 "channel A  $caption" "top left" white 14
    save_image -width 1400 -area {20 80 75 210} $::env(LIR_PICTURE_ZOOM)
}
