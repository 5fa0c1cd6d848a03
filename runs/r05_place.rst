=======================
r05: Placed design
=======================

1. Run
======

A clean build ran synthesis, the nine layout stages, both mode checks, the
floorplan check and the equivalence proof in 17 s on 8 threads. The chain 7
pins moved to the middle of the south edge, under the APB logic.

Synthesis gave 17,302 cells, 6,572 of them registers. The following table
gives the cells by unit as the floorplan stage counted them, macros included.

============ ====== ====== =========
Unit          Cells  Flops  Area um2
============ ====== ====== =========
u_control     1,202    569     265.3
u_ingress       123     96      37.2
u_root        1,563    769     359.3
u_level0      1,350    495     257.8
u_level1      1,369    495     258.5
u_level2      1,364    495     258.3
u_level3      1,310    466     245.0
u_level4      1,394    522     269.0
u_level5      1,416    522     269.9
u_level6      1,351    509     263.0
u_level7      1,207    425     226.7
u_exact         955    308     178.9
u_merge       1,815    926     432.6
u_record        414    179      80.0
u_core_reset      3      2       0.8
top             466      0      25.6
============ ====== ====== =========

The outline follows from 3,428 um2 of cells (scan flops at their twins' area)
and 28,668 um2 of macros at 52% utilization: 286.9 by 215.2 um. Every channel
is at its least width of 18.58 um but E, which takes the remaining 23.21 um.

2. Results
==========

The placed timing in functional mode at SS, under the sign-off aim with ideal
clocks, 5% derates and 27 ps of uncertainty, is given in the following table.

================== ===========
Figure             Value
================== ===========
WNS                +58.9 ps
TNS                0 ps
Cells              20,241
Cell area          3,674.2 um2
SLVT share         5.5 %
Chains             7 x 926 (clk), 84 (apb_clk)
Equivalence        proved, scan_en at 0
================== ===========

From this run on, the cell area leaves out taps and end caps (257.9 um2),
which the earlier rows of the runs table count.

The worst path runs from ``u_record.out_ctx[54]`` through a NOR2 to
``out_desc[82]`` (441.6 ps of 500.5). The worst register path ends at
``u_exact.h_ce[0]`` with 70.2 ps to spare.

3. Not checked
==============

Hold, clock tree, routing and IR drop lie beyond this stage. The early
sign-off run was made only on a scratch copy with a stand-in design
description, where lock, placement, exceptions, constrained and sdc passed.
