# ==============================================================================
# cts.tcl              Clock trees, then setup and hold repair
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

open_corner_stage 9_place
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook timing

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------
# Left on, the macros form a tree of their own that arrives well ahead of the
# registers around them. They are taken off and hung on the register tree
# afterwards.
foreach inst [sram_instances] {
    [$inst findITerm clk] disconnect
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
clock_tree_synthesis \
    -root_buf   $clock_root_buffer \
    -buf_list   $clock_buffers \
    -max_skew   $clock_max_skew \
    -apply_ndr  none

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------
# The tree builder hangs open macro clock pins on the leaf of their address
# register, which can be a gated branch across the die. Every macro is
# therefore moved to the nearest ungated leaf that holds no other macro, as
# a second 25 fF pin on one leaf slows it by far, and the tree is evened out
# again.
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set leaves {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![ungated $net]} continue
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} { incr registers }
    }
    if {$driver eq "" || $registers == 0} continue
    lassign [$driver getLocation] x y
    lappend leaves [list $net [microns $x] [microns $y]]
}

set taken {}
foreach inst [sram_instances] {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    set box [$pin getBBox]
    set pin_x [microns [$box xCenter]]
    set pin_y [microns [$box yCenter]]
    set best ""
    set distance 1e9
    foreach leaf $leaves {
        lassign $leaf net x y
        if {[dict exists $taken [$net getName]]} continue
        set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$length < $distance} { set best $net; set distance $length }
    }
    if {$best eq ""} { error "no ungated clock leaf for [$inst getName]" }
    $pin connect $best
    dict set taken [$best getName] 1
    puts [format "  %-28s on %-22s %6.1f um away" [$inst getName] [$best getName] $distance]
}
repair_clock_tree

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# Tree nets that cross a large part of the die form the trunk from the
# southwest pin. They route on M6 and M7 at double width and spacing, which
# halves their resistance and their coupling.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set box [$net getTermBBox]
    if {[microns [$box dx]] + [microns [$box dy]] < $trunk_span} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers $trunk_layers [get_nets [$net getName]]
    incr trunk
}
puts "  $trunk trunk nets on $trunk_layers with rule clock_trunk"

# ------------------------------------------------------------------------------
# Port budgets from the built tree
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners "Timing after the tree, before repair"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set reports $build_dir/reports
file mkdir $reports
report_corners "Timing after the tree and repair"
foreach corner [dict keys $corners] {
    report_clock_latency -clock clk -scene $corner
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -scene ff > $reports/cts_hold_ff.rpt
check_constrained

save_stage 10_cts
