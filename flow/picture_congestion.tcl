# ==============================================================================
# picture_congestion.tcl  Routing congestion map at global route
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(LIR_PICTURE_DEF)

set die_width  [microns [[[block] getDieArea] xMax]]
set die_height [microns [[[block] getDieArea] yMax]]
set margin     10.0

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# A DEF carries no routing guides, so the layout is routed again here. Overflow
# is kept, as the map must show it.
set_routing_layers -signal $route_layers -clock $clock_layers
global_route -allow_congestion -verbose

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

# Regions
set macro_bottom $die_height
set macro_top    0.0
foreach inst [sram_instances] {
    set macro_bottom [expr {min($macro_bottom, [microns [[$inst getBBox] yMin]])}]
    set macro_top    [expr {max($macro_top, [microns [[$inst getBBox] yMax]])}]
}
set regions {}
dict for {channel span} [channel_spans] {
    dict set regions $channel [list {*}$span $macro_bottom $macro_top]
    gui::add_label [expr {[tcl::mathop::+ {*}$span] / 2}] [expr {$macro_top - 4}] $channel center white 18
}
dict set regions north [list 0.0 $die_width $macro_top $die_height]

# The north band over each channel, where the write bus drops into it
dict for {channel span} [channel_spans] {
    dict set regions north_$channel [list {*}$span $macro_top $die_height]
}
dict set regions south [list 0.0 $die_width 0.0 $macro_bottom]
gui::add_label 4 [expr {($macro_top + $die_height) / 2}] "north band" "left center" white 18
gui::add_label 4 [expr {$macro_bottom / 2}] "south band" "left center" white 18

set caption [expr {[info exists ::env(LIR_PICTURE_CAPTION)] ? $::env(LIR_PICTURE_CAPTION) : ""}]
gui::add_label $die_width -$margin "routing congestion at global route  $caption" "top right" white 14

# The legend stands in the picture's top right corner, so the area reaches
# far enough east to keep it off the die.
save_image -width 1600 \
    -area [list -$margin [expr {-2 * $margin}] [expr {$die_width + 3 * $margin}] [expr {$die_height + $margin}]] \
    $::env(LIR_PICTURE)

# ------------------------------------------------------------------------------
# Congestion by region
# ------------------------------------------------------------------------------
set dump [file rootname $::env(LIR_PICTURE)].csv
file delete $dump
gui::dump_heatmap Routing $dump
if {![file exists $dump]} { error "no heat map was written to $dump" }

set stream [open $dump]
gets $stream header
if {$header ne "x0,y0,x1,y1,value (%)"} { error "$dump: unexpected header '$header'" }
# Each gcell counts in every region that holds it whole (the north band and
# the part of it over one channel), so a gcell that
# reaches over a macro's edge, where the macro's own shapes fill the
# tracks, counts in none.
set number 1
set gcells 0
set values {}
while {[gets $stream line] >= 0} {
    incr number
    set fields [split $line ,]
    if {[llength $fields] != 5} { error "$dump line $number: '$line'" }
    foreach field $fields {
        if {![string is double -strict $field]} { error "$dump line $number: '$line'" }
    }
    lassign $fields x0 y0 x1 y1 value
    if {[incr gcells] == 1} { set gcell_size [format %.2f [expr {$x1 - $x0}]] }
    dict for {name box} $regions {
        lassign $box lx ux ly uy
        if {$x0 < $lx || $x1 > $ux || $y0 < $ly || $y1 > $uy} continue
        dict lappend values $name $value
    }
}
close $stream
if {$gcells == 0} { error "$dump holds no gcells" }

set lines [list "Routing congestion at global route, $caption" \
    "Drawn from $::env(LIR_PICTURE_DEF), $gcells gcells of $gcell_size um" "" \
    [format "%-8s %8s %8s %8s %8s %8s %8s %8s %10s" \
        region "x from" "x to" "y from" "y to" gcells "worst %" "mean %" "over 100%"]]
dict for {name box} $regions {
    if {![dict exists $values $name]} { error "no gcell falls in region $name" }
    set congestion [dict get $values $name]
    set over 0
    foreach value $congestion { if {$value > 100.0} { incr over } }
    lappend lines [format "%-8s %8.2f %8.2f %8.2f %8.2f %8d %8.1f %8.1f %10d" $name {*}$box [llength $congestion] \
        [tcl::mathfunc::max {*}$congestion] [expr {[tcl::mathop::+ {*}$congestion] / [llength $congestion]}] $over]
}
set table [open $::env(LIR_CONGESTION_TABLE) w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]
