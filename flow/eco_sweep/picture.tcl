# ==============================================================================
# picture.tcl          Cells and nets of the 1.1 GHz sweep change
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(LIR_PICTURE_DEF)

set die_width  [microns [[[block] getDieArea] xMax]]
set die_height [microns [[[block] getDieArea] yMax]]
set margin     10.0

# Wires are hidden but for the change's own: new nets in green, existing
# nets routed again in yellow, new cells in red and hold buffers in blue.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

set counts {new 0 rerouted 0 cell 0 hold 0}
set file [open $::env(LIR_PICTURE_NETS)]
while {[gets $file line] >= 0} {
    lassign $line kind name
    if {[[block] findNet $name] eq "NULL"} { error "picture: no net $name in the DEF" }
    gui::highlight_net $name [expr {$kind eq "new" ? 0 : 1}]
    dict incr counts $kind
}
close $file

set file [open $::env(LIR_PICTURE_CELLS)]
while {[gets $file line] >= 0} {
    lassign $line kind name
    if {[[block] findInst $name] eq "NULL"} { error "picture: no cell $name in the DEF" }
    gui::highlight_inst $name [expr {$kind eq "hold" ? 3 : 4}]
    dict incr counts $kind
}
close $file

set caption [expr {[info exists ::env(LIR_PICTURE_CAPTION)] ? $::env(LIR_PICTURE_CAPTION) : ""}]
set y -$margin
foreach {text colour} [list "new nets  [dict get $counts new]" green \
                            "nets routed again  [dict get $counts rerouted]" yellow \
                            "new cells  [dict get $counts cell]" red \
                            "hold buffers  [dict get $counts hold]" blue] {
    gui::add_label 0 $y $text "top left" $colour 14
    set y [expr {$y - 4.0}]
}
gui::add_label $die_width -$margin "sweep change  $caption" "top right" white 14

save_image -width 2000 \
    -area [list -$margin [expr {$y - $margin}] [expr {$die_width + $margin}] [expr {$die_height + $margin}]] \
    $::env(LIR_PICTURE)

# ------------------------------------------------------------------------------
# ROOT and the update engine
# ------------------------------------------------------------------------------
if {[info exists ::env(LIR_PICTURE_ZOOM)]} {
    gui::add_label 92 199 "ROOT  $caption" "top left" white 14
    save_image -width 1400 -area {90 165 165 200} $::env(LIR_PICTURE_ZOOM)
}
