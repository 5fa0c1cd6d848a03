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

set cell_lefs {}
set slow_libs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    foreach group {AO INVBUF OA SIMPLE} {
        lappend slow_libs [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_SS_nldm_2*.lib.gz]
    }
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_SS_nldm_220123.lib
}
foreach master $sram_masters {
    lappend cell_lefs $platform_dir/lef/$master.lef
    lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}

# Small cells crowd the pins, DFFHQx4 has no scan twin, and scan flops come
# only from the swap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DHL* DLL*}

set func_sdc      constraints/lir_func.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set utilization   0.52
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

# ------------------------------------------------------------------------------
# Tap cells
# ------------------------------------------------------------------------------
set tap_distance  25

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# The rails draw little current, so the M5 and M6 straps stand 10.8 um apart
# and leave those layers to the routes over the macros. Over each macro, M5
# straps every 2.16 um pick up its M4 supply pins.
#                 layer  width  spacing  pitch   offset
set straps {
    core          {M5    0.12   0.072    10.8    1.5}
    core          {M6    0.288  0.096    10.8    1.5}
    core          {M8    1.6    1.0      21.6    3.0}
    core          {M9    1.6    1.0      21.6    3.0}
    sram          {M5    0.12   0.072    2.16    1.0}
}
# Via arrays at the default pitch above M6 break the cut spacing rules.
set cut_pitch_m6_m9 0.078
set cut_pitch_m8_m9 0.114

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_layer_east       M6
set clock_pin_offset     6.0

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
