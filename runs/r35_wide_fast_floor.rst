=====================================================
r35: Floor trial of lir_compact_wide_fast at 769 ps
=====================================================

1. Set-up
=========

The grade's scan netlist, synthesized from the node-wide derivative's
patched RTL at 769 ps (17,369 cells, 6,647 registers; the synthesis log
estimates the clock met with 2 ps to spare), was laid out in the compact
slot with the arrangement of ``lir_compact_wide``: columns C1 to C6 in
data-flow order with C2 and C4 mirrored, strips west 16.038 um, A, B and E
from the channel plan, M5 straps at 8.559 um, the 23 spare groups as in the
derivative. Both trials ran the flow from the floorplan to global route at
eight threads (3 min 36 s and 4 min 42 s), on commit 23f4f94 with the
grade's set-up files uncommitted; commit caff061 holds that set-up with the
second trial's lead, so it reproduces wf_t1.

``make GRADE=compact_wide_fast hop-slack HOP_STAGE=...`` gives the worst
setup slack at SS between units (clocks ideal at placement, propagated
through the built tree at global route after the stage's repair). For this
trial the report also gives each level's own read and compare paths (the
R-stage compares), the port paths, the enable of each macro's clock gate
and the worst paths into and out of each macro.

==========  ============  ================================================
Trial       Macro lead    Change
==========  ============  ================================================
wf_t0       30 ps         the derivative's settings at 769 ps
wf_t1       0 ps          macro clock pins balanced with their channel's
                          registers
==========  ============  ================================================

2. Results
==========

=====================================  ===================  ===================
Item                                   wf_t0                wf_t1
=====================================  ===================  ===================
Placed setup WNS, SS (no tree)         +30.7 ps             +30.7 ps
Global route, before repair, SS        -67.1 ps             -39.0 ps
Global route, after repair, SS / FF    -23.8 / hold +5.8    +7.5 / hold +2.1
Overflow (open tool's global route)    not run              none, worst gcell
                                                            94.6% (channel A)
=====================================  ===================  ===================

Hops at SS, in ps (placed: wf_t0, ideal clocks; global route: propagated,
after repair)::

    hop                          placed    wf_t0    wf_t1   worst endpoint (wf_t1)
    ingress to ROOT               146.5     27.0     49.4   u_root.node_ce_q
    ROOT to level 0               116.5     -6.8     63.7   level 0 macro addr_in[6]
    level 0 to level 1            335.2    218.8    196.6   u_level1.a_token_read
    level 1 to level 2            286.6    146.2    148.5   level 2 macro we_in
    level 2 to level 3            345.2    199.1    197.3   u_level3.a_token_read
    level 3 to level 4            166.1     -0.8     43.3   level 4 macro addr_in[2]
    level 4 to level 5            309.5    198.8    183.3   level 5 macro we_in
    level 5 to level 6            342.6    252.4    325.0   level 6 macro ce_in
    level 6 to level 7            246.3    158.2    134.8   u_level7.a_token_read
    level 6 to exact stage        115.7     19.9     22.9   u_exact.h_addr[3][4]
    level 7 to MERGE               39.9     48.4     26.5   u_merge.record_addr[1]
    exact stage to MERGE          379.5    304.1    277.8   u_merge.out_ctx[25]
    MERGE to record               283.3    205.1    169.2   record macro addr_in[8]
    write bus to ROOT             106.0     24.4     39.3   u_root.node_ce_q
    write bus to level 0          114.7      2.6     10.4   level 0 macro wd_in[39]
    write bus to level 1           88.0     -7.2     15.6   level 1 macro wd_in[31]
    write bus to level 2           94.3    -23.8     18.7   level 2 macro wd_in[220]
    write bus to level 3          126.8      1.0     17.1   level 3 macro wd_in[8]
    write bus to level 4          185.3     25.9     45.5   level 4 macro wd_in[8]
    write bus to level 5          154.3     -1.3     21.9   level 5 macro wd_in[8]
    write bus to level 6          131.3    -13.0     28.9   level 6 macro wd_in[8]
    write bus to level 7          180.1     15.4     56.4   level 7 macro wd_in[193]
    write bus to exact stage      122.2      4.1     10.3   way 3 wd_in[15]
    level 0 read and compare       84.8     60.2     79.8   u_level0.r_hit[3]
    level 1 read and compare       77.2     52.2     79.2   u_level1.r_hit[2]
    level 2 read and compare       75.6     27.1     57.8   u_level2.p_best[3]
    level 3 read and compare       71.2     34.7     40.4   u_level3 p_node_ce
    level 4 read and compare       30.7     36.3     65.8   u_level4.r_slot[45]
    level 5 read and compare       75.0     36.9     47.6   u_level5.p_best[9]
    level 6 read and compare       81.0     62.0     78.4   u_level6.r_hit[3]
    level 7 read and compare       77.8     56.9     73.1   u_level7.r_hit[4]
    in_* to registers             131.0     38.4     23.4   u_ingress.key[24]
    registers to out_*             89.5    114.1    116.6   out_desc[58]

The enables of the 13 macro clock gates kept +145.6 ps or more in both
trials (the exact ways' enables, from ``u_exact.h_ce``, are the least). Into and out of
the macros at global route, worst of each kind:

==========================  ================  ================
Macro paths (ps)            wf_t0             wf_t1
==========================  ================  ================
into a node macro           -23.8 (level 2)   +10.4 (level 0)
into an exact way           -19.7 (way 3)     +10.3 (way 3)
into the record macro       +32.2             +83.5
out of a node macro         +60.5 (level 4)   +73.1 (level 7)
out of an exact way         +74.0 (way 2)     +102.1 (way 0)
==========================  ================  ================

3. Misses and their fixes
=========================

At 769 ps with the derivative's settings (wf_t0) every miss was a path
into a macro: the write bus from the control unit's staging flops in the
north band into the south node macros of each column (level 2 -23.8 ps,
level 6 -13.0, level 1 -7.2, level 5 -1.3), the clear of the exact ways
(-6.0 to -19.7), ROOT's address into level 0 (-6.8) and level 3's address
into level 4 (-0.8). The routed leaf report shows why: the flow balanced
each macro's clock pin 30 ps ahead of its channel's registers (level 2's
at 270.4 ps against tap A's middle of 295 ps), which takes 30 ps from every
path into a macro and gives it to the paths out, and at 769 ps the paths
out kept +60.5 ps or more while the paths in missed.

Fix (placement and wiring, the first of the plan's levers): the grade's
macro clock lead is derived again from those paths and set to 0 ps, so
that the macro clock pins are balanced with their channel's registers.
wf_t1 meets every hop, every R-stage compare and both port paths at global
route; the worst paths into and out of the macros are then +10.3 and
+73.1 ps.

The hops that the plan's budget expected to miss at 769 ps met already in
wf_t0 after the stage's repair (level 7 to MERGE +48.4 ps, ingress to ROOT
+27.0 ps, level 6 to the exact stage +19.9 ps), because synthesis and
repair at 769 ps size and buffer those paths for the shorter period where
the budget scaled the 909 ps layout's slack.

No floorplan change, no logic moved across a stage boundary, no register
added and no timing exception: the write bus meets without a multicycle
path, and the RTL is the node-wide derivative's.

Decision: the derivative's arrangement with a macro clock lead of 0 ps is
the grade's; the layout proceeds from wf_t1's settings.

4. Not checked
==============

Figures are the router's own views at global route; the sign-off judges
the routed layout (run record r36). The congestion map is the open tool's
global route of the placed layout of wf_t1. Hold at the trial is the
stage's repaired estimate. Crosstalk is not judged.
