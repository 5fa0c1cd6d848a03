==================================================
r30: Power levers on lir_compact_lp
==================================================

Each lever was tried alone. Every figure below comes from a copy of the
layout of commit 1f7629b (the routed ECO stage and final views of run
lp_r02), so the levers are measured against one baseline.
Power is the sign-off's power run on the workload (202,917 clk edges at
909 ps, TT, extracted parasitics):

    signoff run signoff/lir_compact_lp.toml --only power -j 4 -D build=FOLDER --out build/signoff/NAME

Timing marked "router" is the router's own view on the routed copy,
extracted, with the sign-off aim on; timing marked "sign-off" is the
sign-off's slack and clocks checks. Insertion and skew
come from the project's clock check (flow/check_clock.tcl, with
LIR_CHECK_DB and LIR_CHECK_SPEF set to the copy). No lever was put into the
flow of build/compact_lp.

1. Baseline
===========

Copy build/lever_base, run lever_base. The four groups are the sign-off's
own figures and add up to the total.

=============  ========  ==========
Group          Power mW  Leakage mW
=============  ========  ==========
Macros         19.794    2.707
Clock network  5.731     0.039
Registers      6.560     0.002
Other logic    2.373     0.028
Total          34.458    2.776
=============  ========  ==========

Router timing of the same database: setup WNS 99.1 ps at SS, hold WNS
16.6 ps at SS, 14.6 ps at TT and 0.1 ps at FF. Clock check: insertion
323.9 ps, skew 60.8 ps over 6,670 register and macro clock pins (PASS).

The clock check's log in the build folder reads FAIL (insertion
367.6 ps, skew 104.4 ps, latest pin u_level0.u_sram_lo). That log is the
last one written by make check-clock-fails, whose bad input puts that
macro's clock net at fifty times its resistance; it is not the layout's
own result, which passes as above.

2. SLVT cells with spare slack
==============================

Script flow/vt_swap.tcl opens 14_eco, and for every SLVT cell off the
clock network (clock tree buffers, clock gates and the flow's dont-touch
port buffers stay) tries the RVT twin, then the LVT twin, keeping a twin
only where the worst setup slack through the cell stays at least 60 ps at
SS with the new cell in place. Cells are taken in order of falling slack.
A second pass returns to SLVT every swapped cell whose slack fell under
60 ps through the larger input pins of cells swapped later beside its
paths (31 cells). Twins share footprint and pins, so the routing stands.
It writes 15_vt.odb and final/lir.def and lir.v like the final stage.

A first version without the second pass (copy lever_vt) let setup WNS
fall to 51.9 ps at SS (u_control.u_update.tok_index[3] to
u_root.node_ce_q), under the 60 ps rule, which is why the pass was added.

Of 1,522 SLVT cells off the clock network, 1,078 went to RVT and 138 to
LVT, and 306 stayed SLVT. The swap is compared with the baseline in the
following table (copy lever_vt2, run lever_vt2).

====================  ==========  =========  ======
Figure                lever_base  lever_vt2  Change
====================  ==========  =========  ======
Power mW              34.458      34.426     -0.032
Macros mW             19.794      19.794     0.000
Clock network mW      5.731       5.731      0.000
Registers mW          6.560       6.560      0.000
Other logic mW        2.373       2.342      -0.032
Leakage mW            2.776       2.759      -0.016
Setup WNS SS ps       99.1        59.9       -39.2
Hold WNS FF ps        0.1         4.5        +4.4
Hold WNS TT ps        14.6        14.6       0.0
Setup SS ps sign-off  157.5       150.2      -7.3
Hold FF ps sign-off   13.7        13.7       0.0
====================  ==========  =========  ======

The sign-off's slack check passes on lever_vt2 (42 of 42 items, run
lever_vt2_slack); its baseline figures are those of run lp_r01. The
router reads the loss as 39 ps and the sign-off as 7 ps, because their
worst paths differ.

Decision: not taken. The lever saves 0.032 mW (0.09%), because the
design's SLVT logic draws only 0.25 mW in all (0.025 mW of it leakage), and
it spends 7 to 39 ps of setup slack at SS (sign-off and router views),
margin that later changes may need. The SLVT share is already under the 32% cap.

3. Clock tree buffers
=====================

The clock network of the baseline splits by cell as given in the
following table (instance table of lever_base; a leaf buffer drives
register clock pins).

=======================================  =====  =====
Part                                     Cells  mW
=======================================  =====  =====
Trunk and tap buffers                    9      0.168
Tap delay buffers                        23     0.079
Tree buffers above the leaves            161    2.074
Leaf buffers                             421    2.943
Macro branch buffers (clk_macro_*)       21     0.094
Macro clock gates                        21     0.099
Register clock gates (23 of them spare)  209    0.289
Total                                    865    5.746
=======================================  =====  =====

The registers' clock pins are inside the register group and cannot be
split from their data power in the instance table. By clock rate, the
6,739 flops draw: 473 at the full 2.2e9 toggles/s 0.688 mW, 3,513 behind
clock gates at 0.906 of the full rate 5.699 mW, and 2,753 rarely or never
clocked 0.174 mW.

The macro branch buffers draw 0.094 mW in all, so sizing them down or
removing them cannot save more than 0.3% of the total. Their sizing to
BUFx2 was estimated at -0.040 mW (section 5) and not tried. The leaf
buffers are the largest part: 368 of the 421 are BUFx12f, driving a median
of 14 clock pins each, and they draw 3.9 mW. The estimate for all 368
leaves at one smaller size was BUFx8 -0.67 mW, BUFx6f -0.89 mW and BUFx4f
-1.14 mW.

Script flow/clock_leaves.tcl gives each BUFx12f leaf the smallest of
BUFx4f, BUFx6f and BUFx8 that keeps its clock pins within 70 ps at SS
(about 52 ps at TT, under the 60 ps that sign-off allows), then routes the
nets on both sides of each resized leaf again (incremental global route,
detailed route), puts the fillers back and writes 15_leaves.odb and the
final DEF, netlist and parasitics. On copy lever_clk2, 359 leaves took
BUFx4f and 9 BUFx6f, the worst leaf clock pin slew was 68.8 ps at SS, 561
nets were routed again, the detailed route ended with 0 violations and 0
wiring faults, and no cell moved. The leaves lose about 53 um2 of cell
area. A first trial with the route in a separate session (copy lever_clk,
run lever_clk_r) gave 33.314 mW, and a run on the resized cells without
the route failed in the sign-off's extraction (368 unrouted leaf pins,
run lever_clk). The script's result is compared with the baseline in the
following table (copy lever_clk2, runs lever_clk2 and lever_clk2_clocks;
the baseline's sign-off clock figures are those of run lp_r01 on the same
database).

============================  ==========  ==========  ======
Figure                        lever_base  lever_clk2  Change
============================  ==========  ==========  ======
Power mW                      34.458      33.317      -1.141
Macros mW                     19.794      19.794      0.000
Clock network mW              5.731       4.640       -1.091
Registers mW                  6.560       6.508       -0.052
Other logic mW                2.373       2.375       +0.002
Leakage mW                    2.776       2.761       -0.015
Setup WNS SS ps (router)      99.1        91.8        -7.3
Hold WNS FF ps (router)       0.1         1.5         +1.4
Hold WNS TT ps (router)       14.6        10.8        -3.8
Insertion ps (clock check)    323.9       332.9       +9.0
Skew ps (clock check)         60.8        69.7        +8.9
clock_latency_ns (sign-off)   0.288       0.292       +0.004
clock_skew_ns (sign-off)      0.078       0.085       +0.007
port_skew_ns (sign-off)       0.057       0.059       +0.002
clock_slew_ps (sign-off, TT)  47.0        50.3        +3.3
Setup slack SS ps (sign-off)  157.5       170.2       +12.7
Hold slack FF ps (sign-off)   13.7        11.0        -2.7
Hold slack TT ps (sign-off)   24.6        21.9        -2.7
============================  ==========  ==========  ======

The sign-off's clocks and slack checks pass on lever_clk2 (16 of 16 and
42 of 42 items, runs lever_clk2_clocks and lever_clk2_slack).

Decision: measured and not taken in release 1.5. The lever saves
1.14 mW (3.3%) with every sign-off check that was run passing, but it is a
stage after the routed ECO that the flow does not yet carry, and it gives
up 2.7 ps of hold at FF and 8.9 ps of the 80 ps skew target. Taking it
means a new closure and sign-off of the layout, which this release did
not carry, and the power stands 11 mW under its own goal without it. It
stays open with these figures. The sign-off's own ``clock_skew_ns``, a
figure with no bar, rises from 78 to 85 ps, and the project's clock check,
which measures the 80 ps target over every leaf of ``clk``, reads 69.7 ps.
The branch buffers stay as they are.

4. Registers clocked on empty slots
===================================

This lever is an RTL change and was estimated, not tried. The activity of
lever_base gives each flop's clock rate. The slot registers of the
pipeline are already gated: 3,513 flops stand behind the synthesized
register clock gates and clock on 0.906 of edges, where in_valid is high
on 0.900, so their gates already stay shut on empty slots.

The flops of the pipeline still clocked on every edge are given in the
following table, with their own power and their share of the leaf buffers
that drive them (0.91 uW a flop, from the full-rate leaves).

=============================================  =====  ======  ==========
Flops at the full clock rate                   Count  Own mW  Leaf share
=============================================  =====  ======  ==========
u_record.out_desc (result register)            92     0.163   0.084
Stage flags (lookup, token, ce, we, hit bits)  124    0.188   0.113
root_valid and default_valid (port tables)     128    0.165   0.117
Control, update engine and reset               37     0.048   0.034
Spare flops (not pipeline)                     92     0.123   0.104
=============================================  =====  ======  ==========

Gating on empty slots removes at most one edge in ten. Even for all of the
result register and the stage flags the bound is 0.1 x (0.351 + 0.197) =
0.055 mW (0.16%), before the new gates' own power (about 1.4 uW each on a
full-rate clock, from the 209 register gates). The stage flags carry each
slot's valid and lookup state and must load on an empty slot too, so only
the result register could be gated without a change of function, which
bounds the lever at about 0.025 mW. The port tables are full-rate flops
because each bit has its own write enable, and 128 one-bit gates would
draw about as much as they save. Decision: not worth trying.

Not tried here, but seen in the same table: the 92 spare flops and 23
spare clock gates are clocked on every edge and draw 0.14 mW, plus
0.10 mW of leaf buffers.

5. What was not checked
=======================

The sign-off's DRC, routing, electrical and IR checks were not run on any
lever copy, and neither was the bench on the changed netlists (both levers
swap cells only, and nothing checks their equivalence here). Sign-off
slack (both modes) and clocks were run on lever_clk2, and slack on
lever_vt2. The branch buffer and register
figures are estimates from the timer's power report on the baseline's
parasitics and activity with the cells swapped in one session, which gave
the baseline's 34.458 mW exactly before any swap. The scripts of the two
levers tried are ``flow/vt_swap.tcl`` and ``flow/clock_leaves.tcl``, run
on a copy of the build folder after its routed ECO stage.
