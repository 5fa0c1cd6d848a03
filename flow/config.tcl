# ==============================================================================
# config.tcl           Layout settings, by stage of the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------
set design        lir
set build_dir     [expr {[info exists ::env(LIR_BUILD)] ? $::env(LIR_BUILD) : "build/lir"}]
set netlist       [expr {[info exists ::env(LIR_NETLIST)] ? $::env(LIR_NETLIST) : "$build_dir/synth/lir_synth.v"}]
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set threads       8

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags       {R L SL}
set sram_masters  {fakeram_256x128 fakeram_256x64 fakeram7_2048x39}
set site          asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R

# Libraries by corner. SS times setup, and SS, TT and FF time hold. The
# macros have only a typical view, which serves at every corner.
set corners {ss SS tt TT ff FF}
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}

set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach {corner suffix} $corners {
    set corner_libs($corner) {}
    foreach tag $vt_tags {
        dict for {group date} $library_dates {
            lappend corner_libs($corner) $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${suffix}_nldm_${date}.lib.gz
        }
        lappend corner_libs($corner) $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${suffix}_nldm_220123.lib
    }
}
foreach master $sram_masters {
    lappend cell_lefs $platform_dir/lef/$master.lef
    foreach corner [dict keys $corners] {
        lappend corner_libs($corner) $platform_dir/lib/NLDM/$master.lib
    }
}
set slow_libs $corner_libs(ss)

# Small cells crowd the pins, DFFHQx4 has no scan twin, and scan flops come
# only from the swap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DHL* DLL*}

set func_sdc      constraints/lir_func.sdc
set mode_ports    {scan_en test_mode}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline is fixed. It came from the scan netlist at 52% utilization in
# a 4:3 core, then whole sites and rows:
#   standard cells, scan flops at twin area      3,414.0 um2
#   SRAM macros (21)                            28,667.6 um2
#   core at 52%                                 61,695.4 um2
#   4:3 outline                                  286.81 x 215.11 um
#   core on sites (0.054) and rows (0.27)       286.848 x 215.190 um
#   die, with 2.16 um margins                   291.168 x 219.510 um
set core_size     {286.848 215.190}
set utilization   0.52
# Tree, repair and hold buffers may add to that up to this share, beyond
# which detailed routing of the channels is at risk.
set routed_utilization 0.60
set aspect        0.75
set core_margin   2.16
set row_min       14.0
set halo_x        2.16
set halo_y        1.08
set eco_reserve   0.25

# Units by channel, west to east
set channel_units {
    west {u_ingress u_root}
    A    {u_level0 u_level1}
    B    {u_level2 u_level3}
    C    {u_level4 u_level5}
    D    {u_level6 u_level7}
    E    {u_exact u_merge u_record}
}
set north_units   {u_control}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set macro_track_pitch 0.048
# Stacked macros stand six M4 tracks apart, as pins at an abutting edge
# leave the router no legal way in.
set macro_gap         0.288
# Columns west to east, each with its macros from north to south and the side
# that its pins face. A channel name stands between the columns it separates.
set columns {
    west
    {level0 east {u_level0.u_sram_hi u_level0.u_sram_lo}}
    A
    {level1 west {u_level1.u_sram_hi u_level1.u_sram_lo}}
    {level2 east {u_level2.u_sram_hi u_level2.u_sram_lo}}
    B
    {level3 west {u_level3.u_sram_hi u_level3.u_sram_lo}}
    {level4 east {u_level4.u_sram_hi u_level4.u_sram_lo}}
    C
    {level5 west {u_level5.u_sram_hi u_level5.u_sram_lo}}
    {level6 east {u_level6.u_sram_hi u_level6.u_sram_lo}}
    D
    {level7 west {u_level7.u_sram_hi u_level7.u_sram_lo}}
    {exact  east {u_exact.u_way0 u_exact.u_way1 u_exact.u_way2 u_exact.u_way3}}
    E
    {record west {u_record.u_sram}}
}

# Units held to a band
set unit_regions {
    u_control north
}
# Units held to a channel for global placement alone, with the top's cells
# that drive the named ports. The region is lifted before repair, so that
# repair buffers and the cells around them stay free.
set guided_units  {}
set guided_ports  {}

# ------------------------------------------------------------------------------
# Tap cells
# ------------------------------------------------------------------------------
set tap_distance  25

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# The core M5 straps stand at a sixth of the 52 um period of the channels,
# so the rows of every channel reach two of them. At 10.8 um channels A and
# B got one each, and the drop peaked at the far ends of their rails. Over
# each macro, M5 straps every 2.16 um pick up its M4 supply pins. M6 and M8
# both run east to west, so M7 straps stand under the M9 straps to join
# them and leave the rest of M7 to signals. The M7 straps are narrow, so M8
# straps pass within 4 um of every M6 strap to keep the current off long
# runs of M7.
#                 layer  width  spacing  pitch   offset
set straps {
    core          {M5    0.12   0.072    8.64    4.7}
    core          {M6    0.288  0.096    10.8    1.5}
    core          {M7    0.544  2.056    21.6    3.528}
    core          {M8    1.6    1.0      10.8    3.0}
    core          {M9    1.6    1.0      21.6    3.0}
    sram          {M5    0.12   0.072    2.16    1.0}
}
# The layout deck wants 45 nm between cuts above M6, where the LEF allows
# 34, so the via arrays there get pitches of their own.
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_layer_east       M6
set clock_pin_offset     6.0
# A table of pin shapes, where a grade must keep another's pins
set pin_table            ""
# A table whose pins keep their edges and order on another die, with the
# size of the die that the table was taken from
set pin_scale_table      ""
set pin_scale_die        {}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
# First stages of synchronizers stay plain flops, so no chain ends on one.
set scan_exclude  {*.meta$* {*.meta\[*}}
set core_chains   7
set apb_chain     7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set signal_layers  M2-M7
set clock_layers   M4-M7
set place_density  0.60
set place_seed     1
set slvt_cap       0.32
set port_buffer    BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Spare gates
# ------------------------------------------------------------------------------
# Spares for the late change stand in channel E beside the record macro, in
# a strip kept at low density so that new logic has room.
#                 master                  count
set spare_cells {
    NAND2x1_ASAP7_75t_R                   12
    NOR2x1_ASAP7_75t_R                    12
    INVx2_ASAP7_75t_R                     12
    AOI21x1_ASAP7_75t_R                    6
    AOI22x1_ASAP7_75t_R                    6
    DFFHQNx1_ASAP7_75t_R                   6
}
set spare_tie     TIELOx1_ASAP7_75t_R
set spare_strip   6.0
set spare_density 40
# Spare groups in every channel replace the strip where a grade lists them.
set spare_groups  {}
# Groups are held to their sites along the channel where this is set.
set spare_group_along 0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# SLVT buffers keep the insertion from the southwest corner to the east edge
# under the specification's 350 ps at SS. The share of SLVT cells that they
# add is under one percent.
set clock_root_buffer  BUFx16f_ASAP7_75t_SL
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_macro_buffer BUFx4f_ASAP7_75t_SL
set clock_gate         ICGx2_ASAP7_75t_SL
# One delay buffer adds this much at SS, in ps.
set clock_delay_buffer BUFx4f_ASAP7_75t_SL
set clock_delay_step   14.0
set clock_buffers      {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew     40
# Register clock pins must see at most 60 ps at TT, which is about 80 at SS.
set clock_max_slew     60
set clock_wire_layer   M5
# Nets of the tree that span this much of the die are trunk nets, routed on
# M6 and M7 under their own rule.
set trunk_span         60.0
set trunk_layers       M6-M7
# The kit allows only the widths of each layer's width table on M6 and M7
# (0.032, 0.16, 0.288 um and up), and the router tapers a wire of any other
# width back to 0.032 without the rule's spacing. The trunk therefore takes
# 0.16 um, the least wide width, at the 0.072 um that the LEF asks of wide
# metal, more than twice the default on both counts.
set trunk_width        0.16
set trunk_spacing      0.072
# Leaf nets that span as far take the rule too, unless a grade says not,
# and so do the nets below a unit's clock gate.
set trunk_rule_on_leaves 1
set trunk_rule_on_gated  1
set hold_margin        10
# Hold is repaired after the tree on placement estimates, and again at
# global route.
set tree_hold_repair   1
set setup_margin       10
# Macro clock pins are balanced to this much ahead of their channel's
# registers, in ps at SS.
set macro_clock_lead   0
# Chains are ordered again on the built tree when set.
set restitch_on_tree   0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set route_layers       M2-M7
# Fill goes in after routing, so decap cells, whose M1 shapes could meet
# the routed pin wires, are left out.
set filler_cells [concat {*}[lmap tag $vt_tags { list FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag }]]
set klayout_tech       $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap tag $vt_tags { string cat $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds }]

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------
# A speed grade's settings replace some of the above for its own build.
if {[info exists ::env(LIR_GRADE_CONFIG)] && $::env(LIR_GRADE_CONFIG) ne ""} {
    source $::env(LIR_GRADE_CONFIG)
}
