# ==============================================================================
# config.tcl           Settings of the compact derivative
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline comes from the derivative's scan netlist at 60% utilization in
# a 4:3 core, then whole sites and rows:
#   standard cells, scan flops at twin area      3,445.6 um2
#   SRAM macros (21)                            28,667.6 um2
#   core at 60%                                 53,522.0 um2
#   core on sites (0.054) and rows (0.27)       267.138 x 200.610 um
#   die, with 2.16 um margins                   271.458 x 204.930 um
set core_size     {267.138 200.610}
set utilization   0.60
# The floor trial routed the derivative without a router violation at 61.7
# to 62.0%, against 0.60 in the 1.1 GHz flow. The ceiling stands one point
# above the highest of those, as no denser layout was routed.
set routed_utilization 0.63

# Six channels share 96.38 um beside 170.81 um of macro columns. Channel
# rows of 11.5 um with the 2.16 um halos give a least channel of 16.038 um
# on whole sites, and the same floor gives a south band of 12.69 um and
# leaves 19.06 um to the north band.
set row_min       11.5

# The pins keep the 1.1 GHz block's edges and order. Each pin of its table
# keeps its share of its edge on the smaller die.
set pin_table        ""
set pin_scale_table  flow/fast/pins.tsv
set pin_scale_die    {291.168 219.510}

# MERGE with its default table and option flops, the exact stage and the
# record address stand in channel E, as in the grade.
set guided_units {
    u_merge  E
    u_exact  E
    u_record E
}
set guided_ports {out_*}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# The channel period, two 256x128 columns and one least channel, is
# 33.44 + 16.038 = 49.478 um, and the core M5 straps stand at a sixth of it
# so that the rows of every channel reach two strap pairs. Rows of channel
# A run from 37.078 to 48.796 um, so a first pair at 2.16 + offset + 4 x
# 8.246 with room for a second pair leaves an offset of 1.93 to 5.09 um,
# and the west channel, channel E and, one period on, B to D allow as much.
#                 layer  width  spacing  pitch   offset
set straps {
    core          {M5    0.12   0.072    8.246   3.5}
    core          {M6    0.288  0.096    10.8    1.5}
    core          {M7    0.544  2.056    21.6    3.528}
    core          {M8    1.6    1.0      10.8    3.0}
    core          {M9    1.6    1.0      21.6    3.0}
    sram          {M5    0.12   0.072    2.16    1.0}
}

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------
# The grade's groups, each on its channel's middle line at equal steps up
# the macro columns (a sixth, a half and five sixths for three groups).
#                 place   count
set spare_groups {
    west          3
    A             3
    B             3
    C             3
    D             3
    E             4
    north         4
}
#                 master                  count
set spare_group_cells {
    ICGx2_ASAP7_75t_SL                     1
    SDFHx1_ASAP7_75t_R                     4
    INVx1_ASAP7_75t_R                      2
    NAND2x1_ASAP7_75t_R                    2
    NOR2x1_ASAP7_75t_R                     2
    AND2x2_ASAP7_75t_R                     1
    OR2x2_ASAP7_75t_R                      1
    XOR2x2_ASAP7_75t_R                     1
    AO21x1_ASAP7_75t_R                     1
    AO221x1_ASAP7_75t_R                    1
    AO32x1_ASAP7_75t_R                     1
    OAI22x1_ASAP7_75t_R                    1
    OA332x1_ASAP7_75t_R                    1
}
set spare_group_width 6.0
# Each group is built in the row piece of its own channel, and the floorplan
# check holds it to its site.
set spare_group_along 1

# ------------------------------------------------------------------------------
# Clock tree and hold
# ------------------------------------------------------------------------------
# Three hold levers, each tried on its own first, keep the cell area under
# the derivative's goal. Hold is repaired once, at global route, because
# the buffers that the tree stage put in on placement estimates were more
# than the routed paths need. The macros' clocks lead by 30 ps, and the
# worst path into a macro still keeps about 100 ps of setup at SS. The
# repair margin is 5 ps, as the aimed view already holds an allowance for
# coupling on early data.
set macro_clock_lead  30
set tree_hold_repair  0
set hold_margin       5
set restitch_on_tree  1
set trunk_rule_on_leaves 0

# The trunk keeps its rule's spacing at the default width. At 0.16 um the
# flow's extraction gave the trunk and tap nets a third to a half of the
# resistance that the sign-off's extraction gives them, so gated branches
# of unequal depth had up to 19 ps more skew at sign-off, and two scan hops
# between them met hold in the repair's view and missed it at sign-off. At
# the default width the two extractions agree.
set trunk_width       0.032
