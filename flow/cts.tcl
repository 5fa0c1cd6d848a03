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
# Channels
# ------------------------------------------------------------------------------
set core [[block] getCoreArea]
set dbu [[block] getDbUnitsPerMicron]
set channel_spans [channel_spans]

proc nearest_channel {x} {
    set best ""
    set distance 1e9
    dict for {channel span} $::channel_spans {
        lassign $span lx ux
        set gap [expr {$x < $lx ? $lx - $x : ($x > $ux ? $x - $ux : 0.0)}]
        if {$gap < $distance} { set best $channel; set distance $gap }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Trunk and channel taps
# ------------------------------------------------------------------------------
# The trunk runs east from the southwest pin along the south band. A trunk
# buffer stands at every second channel and drives the taps of its own and
# the next channel and the next trunk buffer, which takes three stages to
# reach the east edge where one a channel took six. Each tap's tree climbs
# its channel north.
set clock_net [[[block] findBTerm clk] getNet]
set band_y [expr {[microns [$core yMin]] + [south_band] / 2}]
set trunk_net $clock_net
set tap_nets {}
set index 0
dict for {channel span} $channel_spans {
    lassign $span lx ux
    set x [expr {($lx + $ux) / 2}]
    if {$index % 2 == 0} {
        set trunk_net [new_buffer $clock_trunk_buffer clk_trunk_$channel $trunk_net $x $band_y]
    }
    dict set tap_nets $channel [new_buffer $clock_trunk_buffer clk_tap_$channel $trunk_net $x [expr {$band_y + 2.16}]]
    incr index
}

# ------------------------------------------------------------------------------
# Sinks onto the taps
# ------------------------------------------------------------------------------
# Every register and clock gate on clk moves to the tap of the nearest
# channel. Each macro gets a buffer of its own at its clock pin, since the
# tree builder would otherwise put all macros on one tree that arrives far
# ahead of the registers around them. A macro whose clock is gated gets its
# buffer beside the gate, which stands at the macro's clock pin, and the
# buffer drives the gate.
set gated_macros {}
foreach {gate macro} [macro_gates] { dict set gated_macros [$gate getName] $macro }
set moved {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_trunk_* [$inst getName]]} continue
    set box [$iterm getBBox]
    set channel [nearest_channel [microns [$box xCenter]]]
    $iterm disconnect
    if {[dict exists $gated_macros [$inst getName]]} {
        set macro [dict get $gated_macros [$inst getName]]
        lassign [dict get $channel_spans $channel] lx ux
        set x [microns [$box xCenter]]
        set step [expr {$x < ($lx + $ux) / 2 ? 1.5 : -1.5}]
        set name clk_macro_[string map {. _} [dotted [$macro getName]]]
        set macro_net [new_buffer $clock_macro_buffer $name \
                           [dict get $tap_nets $channel] [expr {$x + $step}] [microns [$box yCenter]]]
        $iterm connect $macro_net
    } elseif {[[$inst getMaster] getName] in $sram_masters} {
        set x [microns [$box xCenter]]
        lassign [dict get $channel_spans $channel] lx ux
        set offset [expr {$x < ($lx + $ux) / 2 ? $halo_x + 1.0 : -$halo_x - 1.0}]
        set name clk_macro_[string map {. _} [dotted [$inst getName]]]
        set macro_net [new_buffer $clock_macro_buffer $name \
                           [dict get $tap_nets $channel] [expr {$x + $offset}] [microns [$box yCenter]]]
        $iterm connect $macro_net
    } else {
        $iterm connect [dict get $tap_nets $channel]
    }
    dict incr moved $channel
}
puts "Clock sinks by channel"
dict for {channel count} $moved {
    puts [format "  %-5s %5d sinks, tap at x %6.1f um" $channel $count \
              [expr {[tcl::mathop::+ {*}[dict get $channel_spans $channel]] / 2}]]
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# The wrappers instantiate RVT gates of the least drive. Every gated register
# waits for its gate, so each becomes the SLVT gate of twice the drive, which
# is about 30 ps faster at SS into the root of its tree.
set gated_nets {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG*_R $master]} continue
    $inst swapMaster [find_master $clock_gate]
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && ![dict exists $gated_macros [$inst getName]]} { lappend gated_nets $gated }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# Gated nets are built first, so that the tap trees see the delay behind
# each gate and balance against it. A gated net left off the list would get
# no tree at all, which a macro's gate wants, as it drives one clock pin.
set tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
                      -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none]
lappend gated_nets [[[block] findBTerm apb_clk] getNet]
clock_tree_synthesis -clk_nets [lmap net $gated_nets { $net getName }] {*}$tree_options
clock_tree_synthesis -clk_nets [lmap net [dict values $tap_nets] { $net getName }] {*}$tree_options

# ------------------------------------------------------------------------------
# Taps balanced
# ------------------------------------------------------------------------------
# The tap trees differ in depth and the trunk reaches the east taps last.
# Each tap whose registers are reached early gets delay buffers in front of
# it, so that the middle of every tap's register arrivals at SS meets the
# latest. The macros, a little ahead of their tap, are left out.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set spans [dict get [clock_leaf_arrivals] registers]
set latest 0.0
dict for {tap span} $spans {
    set latest [expr {max($latest, [tcl::mathop::+ {*}$span] / 2)}]
}
dict for {tap span} $spans {
    set count [expr {round(($latest - [tcl::mathop::+ {*}$span] / 2) / $clock_delay_step)}]
    set tap_buffer [[[[block] findNet $tap] getFirstOutput] getInst]
    delay_input [$tap_buffer findITerm A] $tap $count
    puts [format "  %-14s %6.1f .. %6.1f ps at SS, %d delay buffers" $tap {*}$span $count]
}
global_connect
detailed_placement
puts "Taps after balancing"
estimate_parasitics -placement
dict for {tap span} [dict get [clock_leaf_arrivals] registers] {
    puts [format "  %-14s %6.1f .. %6.1f ps at SS" $tap {*}$span]
}

# ------------------------------------------------------------------------------
# Chains on the tree
# ------------------------------------------------------------------------------
# Ordered by leaf, the chains cross between clock leaves far less often, so
# hold repair has fewer scan hops to pad.
if {$restitch_on_tree} {
    source flow/restitch.tcl
    puts "Scan chains ordered on the tree"
    restitch_chains
}

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------
# The trunk and the long nets of the tree route on M6 and M7 wide and far
# apart, which cuts their resistance to a fifth and halves their coupling.
# Every layer is named, so that the pin wires below keep the default width.
create_ndr -name clock_trunk \
    -width   [list M1:Pad *1 [string map {- :} $trunk_layers] $trunk_width] \
    -spacing [list [string map {- :} $trunk_layers] $trunk_spacing]
set trunk 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set box [$net getTermBBox]
    if {[microns [$box dx]] + [microns [$box dy]] < $trunk_span && ![string match clk_trunk_* [$net getName]]} continue
    if {!$trunk_rule_on_leaves && [string match clknet_leaf_* [$net getName]]} continue
    if {!$trunk_rule_on_gated && [string match clknet_*_u_* [$net getName]]} continue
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
with_mode_ports_free { repair_design -case_ports }
repair_timing -setup -setup_margin $setup_margin
if {$tree_hold_repair} { repair_timing -hold -hold_margin $hold_margin }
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
write_def $build_dir/lir_cts.def
