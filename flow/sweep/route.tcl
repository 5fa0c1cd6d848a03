# ==============================================================================
# route.tcl            Changed nets routed around a held layout
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

set sweep_layers M2-M5
set reports $build_dir/reports
file mkdir $reports

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $build_dir/2_trim.def

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------
set reroute {}
set fh [open $build_dir/patch_nets.txt]
while {[gets $fh line] >= 0} {
    if {[lindex $line 0] eq "reroute"} { dict set reroute [lindex $line 1] 1 }
}
close $fh

# ------------------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------------------
# The router moves neighbours aside to make room, so every other net's wire
# is turned into special wiring for this session, which it leaves alone.
# Only the changed nets' wiring is taken from the session (splice.py).
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $reroute [$net getName]]} {
        if {$wire ne "NULL"} { error "route: [$net getName] still has its wire" }
        continue
    }
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "route: [$net getName] has pins but no wire"
        }
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "Held nets  $held"
puts "Nets to route  [dict size $reroute]"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
set_routing_layers -signal $sweep_layers
global_route -critical_nets_percentage 0 -verbose
detailed_route \
    -bottom_routing_layer [lindex [split $sweep_layers -] 0] \
    -top_routing_layer    [lindex [split $sweep_layers -] 1] \
    -output_drc           $reports/sweep_droute_drc.rpt \
    -no_timing \
    -verbose              1

set unrouted 0
foreach name [dict keys $reroute] {
    if {[[[block] findNet $name] getWire] eq "NULL"} { incr unrouted; puts "not routed: $name" }
}
puts "Sweep route"
puts "  nets left without wires  $unrouted"
if {$unrouted} { error "route: $unrouted changed nets without wires" }

write_def $build_dir/3_route_session.def
