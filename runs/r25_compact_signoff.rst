=============================================
r25: Sign-off of lir_compact
=============================================

1. Runs
=======

The derivative was built with ``make GRADE=compact gds handoff`` from the
patched RTL of ``lir_eco_sweep``, and its goal (cell area at most 4,428
um2) was committed at b831649, before the first sign-off run. The runs of
the following table judged it.

==========  ========  =========================================  ==========================================
Run         Commit    Layout                                     Result
==========  ========  =========================================  ==========================================
cmp_r01     b831649   trial cmp_t4 (run record r24)              28 passed; slack failed on two scan hops
                                                                 in REC (hold -5.5 ps at FF), record had
                                                                 no row
cmp_t5      5164036   trunk at the default width                 ``--only slack,clocks``: passed, setup
                      (uncommitted, then 5164036)                +104.7 ps, hold +12.1 ps
cmp_r02     5164036   as cmp_t5, ``--record``                    SIGNOFF PASS, 29 checks
==========  ========  =========================================  ==========================================

2. Cause and fix
================

cmp_r01 failed hold at FF in both modes on two scan hops in REC::

    fail hold/func/FF: -0.005541 ns (at least 0), u_record.a_subif[2]$_DFF_P_/QN to u_record.out_desc[18]$_SDFF_PP0_/SI; 2 of 15949 endpoints miss, by 0.007725 ns in all

The router's view read the same path at +5.6 ps, with or without the other
corners loaded. The launch flop hangs on the branch of REC's address clock
gate, the capture flop on that of its output gate, which has one more
buffer level. The sign-off put the capture clock 45.6 ps after the launch
clock, the router 26.9 ps. Read into the router with the sign-off's own FF
parasitics, the path gave the sign-off's arrivals to the picosecond
(184.5 and 230.2 ps) and -10.1 ps of slack, so the parasitics, not the
timer, made the difference.

Net by net, the two extractions agree within about 2% on the clock leaves,
but on the trunk and tap nets, which are routed under the trunk rule at
0.16 um, the sign-off's has 2.3 to 3.4 times the resistance, as the
following lines show (total resistance in ohms)::

    net                    flow's SPEF   sign-off FF
    clk_trunk_D                  416.2         969.2
    clk_tap_E                    459.0       1,572.5
    clknet_0_clk_tap_E         1,007.5       2,425.8
    clknet_leaf_4_clk_tap_E    1,182.4       1,198.5

Setting the platform's via resistances on the technology layers before the
router's extraction changed nothing. The derivative's trunk now keeps its
rule's spacing at the default width of 0.032 um (commit 5164036). The two
extractions then agree on those hops (+9.9 and +9.5 ps), the repair sees
the skew that the sign-off sees, and it added 552 hold buffers (4,685 in
all, 4,408.0 um2 of cells, 20 um2 under the goal). Clock insertion fell
from 326.1 to 315.2 ps and skew from 54.7 to 50.9 ps in the project's own
check, which reads the flow's parasitics.

3. Sign-off figures
===================

The figures of cmp_r01 and cmp_r02 are compared in the following table.

==================================  ===============  ===============
Figure                              cmp_r01          cmp_r02
==================================  ===============  ===============
Setup, func, SS                     +73.8 ps         +104.7 ps
Hold, FF                            -5.5 ps          +12.1 ps
Cell area (goal at most 4,428 um2)  4,386.1 um2      4,408.0 um2
Placed cells                        26,435           26,894
Die area, width to height           55,630 um2,      55,630 um2,
                                    1.3246           1.3246
Static IR drop, VDD (estimate)      1.14%            1.16%
Power on the workload (estimate)    81.7 mW          81.6 mW
==================================  ===============  ===============

cmp_r02 passed every check of ``signoff/lir_compact.toml``: among them
``frozen`` (pin order of ``lir_eco_sweep``'s final DEF), equivalence and
the RTL comparison with the patched RTL, the bench at 909 ps (latency 29
cycles, 990.1 M lookups/s), DRC and LVS, slack, electrical, the grid and
IR drop, and the goals (die area, die aspect, cell area). Its worst setup
path is the descriptor input ``in_desc[89]`` into ``u_ingress.key[23]``
(+104.7 ps) and its worst hold path a scan hop in MERGE (+12.1 ps); the REC
hop of cmp_r01 reads +14.3 ps. Run excerpt ``runs/excerpts/compact_r02.txt``
holds the verdict.

4. Not checked
==============

The 1.1 GHz databases keep the trunk rule at 0.16 um. On
``lir_eco_sweep`` the same gap explains the 9 to 23 ps by which the
router's views read hold above the sign-off on the scan hops into ROOT's
slot register (run record r22). Timed in the router with the FF
parasitics of sign-off run esw_r02, the hop from ``u_ingress.ctx[47]``
into ``u_root.slot_q[53]`` reads -0.9 ps, against +24.2 ps with the flow's
SPEF (the sign-off itself gave +4.35 ps), and the trunk and west tap nets
read 2.5 to 3.2 times the flow's resistance::

    net                    flow's SPEF   sign-off FF
    clk_trunk_B                  637.3       1,742.8
    clk_tap_west                 358.6       1,133.1
    clknet_0_clk_tap_west        387.7       1,148.1
    clk_tap_B                    592.9         599.0

The released databases keep their layouts, so on them only the sign-off
judges hold on those hops. Crosstalk is not judged by any check here. The IR drop and power rest on the SRAMs'
typical-only Liberty and are estimates.
