# ==============================================================================
# config.tcl           Settings of the 1.3 GHz grade
# ==============================================================================

set func_sdc constraints/lir_fast_func.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The grade drops into the slot of the 1.1 GHz block, so its pins are that
# block's, shape for shape.
set pin_table flow/fast/pins.tsv

# MERGE with its default table and option flops, the exact stage and the
# record address stand in channel E, between the exact column and the
# record macro. The top's result gates go with them.
set guided_units {
    u_merge  E
    u_exact  E
    u_record E
}
set guided_ports {out_*}

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------
# Each group holds four scan flops and a clock gate on clk, and the gate
# types of the merge and compare logic, every input tied low. Groups stand
# along every channel and the north band.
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

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set macro_clock_lead  0
set restitch_on_tree  1

# A leaf net under the trunk rule was tapered to the default width on M7
# near its pins, and the step between the two widths broke M7's rule that
# every shape be a rectangle. Leaf nets are short enough without the rule.
set trunk_rule_on_leaves 0
