# ==============================================================================
# config.tcl           Settings of the derivative with node-wide SRAMs
# ==============================================================================

# The derivative lays out the power change's function, with one 256x256
# macro per tree level, anew in the compact slot with the same pins. It
# starts from the power change's settings, which source the compact
# derivative's, and this file then adjusts them.
source flow/compact_lp/config.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Eight node macros, the four exact ways and the record macro. The views of
# the released macro list are taken off again before these go on.
set sram_masters {fakeram7_256x256 fakeram_256x64 fakeram7_2048x39}
set cell_lefs [lsearch -all -inline -not -glob $cell_lefs */fakeram*]
foreach corner [dict keys $corners] {
    set corner_libs($corner) [lsearch -all -inline -not -glob $corner_libs($corner) */fakeram*]
}
foreach master $sram_masters {
    lappend cell_lefs $platform_dir/lef/$master.lef
    foreach corner [dict keys $corners] {
        lappend corner_libs($corner) $platform_dir/lib/NLDM/$master.lib
    }
}
set slow_libs $corner_libs(ss)

set func_sdc  constraints/lir_compact_wide_func.sdc
set shift_sdc constraints/lir_compact_wide_shift.sdc

# Six columns in data-flow order, each about 168 um tall. The walk runs down
# C1 and up C2 in channel A, then down C3 and up C4 in channel B. A node
# macro's read data lie at its origin's end and its address, enables and
# clock at the far end, so the columns that the walk climbs (C2, C4) are
# mirrored about the x axis: in every column each level's read data then
# lie beside the next level's address pins.
set columns {
    west
    {C1 east {u_level0.u_sram u_level1.u_sram} MY}
    A
    {C2 west {u_level3.u_sram u_level2.u_sram} MX}
    {C3 east {u_level4.u_sram u_level5.u_sram} MY}
    B
    {C4 west {u_level7.u_sram u_level6.u_sram} MX}
    {C5 east {u_exact.u_way0 u_exact.u_way1 u_exact.u_way2 u_exact.u_way3} MY}
    E
    {C6 west {u_record.u_sram} R0}
}

# Units by strip, west to east. The channel plan shares the free width by
# each strip's cell area, with channel E enlarged for spare area.
set channel_units {
    west {u_ingress u_root}
    A    {u_level0 u_level1 u_level2 u_level3}
    B    {u_level4 u_level5 u_level6 u_level7}
    E    {u_exact u_merge u_record}
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Channels A and B repeat every two node columns and one channel, 94.148 um
# on the channel plan, and the core M5 straps stand at an eleventh of it,
# 8.559 um. The rows of the west strip (2.16 to 16.038 um), A (53.608 to
# 76.936), B (147.756 to 171.246) and E (225.536 to 246.808) then each reach
# two strap pairs at any offset from 0.06 to 4.95 um, and the offset takes
# the middle of that range.
#                 layer  width  spacing  pitch   offset
set straps {
    core          {M5    0.12   0.072    8.559   2.5}
    core          {M6    0.288  0.096    10.8    1.5}
    core          {M7    0.544  2.056    21.6    3.528}
    core          {M8    1.6    1.0      10.8    3.0}
    core          {M9    1.6    1.0      21.6    3.0}
    sram          {M5    0.12   0.072    2.16    1.0}
}

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------
# The compact derivative's 23 groups, with the six of its channels B to D
# shared between the two level channels, and four in the north band.
#                 place   count
set spare_groups {
    west          3
    A             6
    B             6
    E             4
    north         4
}
