=====================================================
r33: Layout and sign-off of lir_compact_wide
=====================================================

1. Layout
=========

The derivative was laid out with ``make compact-wide`` from the patched
copy that ``make wide-src`` writes, in the arrangement of the floor trial
(wide_t1, run record r32). The core is set in the configuration and not
derived again: the scan netlist holds 3,455.0 um2 of standard cells with
scan flops at twin area, which with 28,539.9 um2 of macros starts the core
at 59.7%. The flow's figures at each stage are given in the following
table (router's timer, sign-off aim on from global route).

=========================  ============  ==========  ===============================
Stage                      Setup SS      Hold FF     Other
=========================  ============  ==========  ===============================
Placed (ideal clocks)      +104.6 ps                 62.2% with macros
Global route, repaired     -4.4 ps       +0.9 ps     no overflow
Routed ECO, extracted      +37.8 ps      +1.5 ps     0 router violations
Leaf buffers, extracted    +24.7 ps      +1.5 ps     429 leaves resized, 639 nets
                                                     routed again, 0 violations
=========================  ============  ==========  ===============================

The macro clock lead of 30 ps was kept. The paths into the node macros,
the write bus above all, are the tightest setup paths at global route,
and the read data out of them keep 290 ps or more on every level-to-level
hop (run record r32), so a larger lead would take from the tighter side.
A smaller one was not tried: it would cost hold buffers in front of the
macro inputs, and the cell area stood within 16 um2 of its goal.

2. Leaf buffer stage
====================

Sizing the clock tree's leaf buffers down to their load, measured on a
copy of ``lir_compact_lp`` in run record r30 and not taken there, is now a
stage of the flow after the routed ECO (``15_leaves``,
``flow/leaves.tcl``), which the derivative's build lists in
``mk/grades/compact_wide.mk``. It was tried alone: the same layout without
the stage (run wide_r01) and with it (run wide_r02) were each judged by a
whole sign-off, as given in the following table.

==============================  ===========  ===========  ========
Figure                          wide_r01     wide_r02     Change
==============================  ===========  ===========  ========
Power on the workload, mW       31.293       29.718       -1.575
Standard cell area, um2         4,474.2      4,411.8      -62.4
Setup slack, SS, ps             +104.4       +103.9       -0.5
Hold slack, FF, ps              +13.5        +8.4         -5.1
Checks failed                   goals        none
==============================  ===========  ===========  ========

Without the stage the cell area missed the goal of 4,428 um2 (``fail
cell_area_um2: 4474.2 (at most 4428)``). With it every check passed, so
the stage was taken. The goal was written before the first run and was
not moved. All 429 BUFx12f leaves took a smaller cell (424 BUFx4f, 4
BUFx6f and 1 BUFx8) with the worst leaf clock pin slew at 69.3 ps at SS.
Run wide_r01 also failed frozen, DRC and LVS, because the frozen start
could not be read (section 3) and the run's copy of the layout had no GDS;
the same layout's frozen check passed on its own afterwards (run
wide_r01_frozen).

3. Frozen pin order
===================

The configuration holds the pin order to ``lir_compact_lp``'s final DEF.
The sign-off reads that DEF with the derivative's macro views, and its
components name the 256x128 half macros, so the first run stopped on
``unknown library cell referenced (fakeram_256x128)``. The check now reads
a copy without the 16 half macros and their pins on 3,079 net lines, which
``flow/def_without_macros.py`` writes (``make wide-frozen-start``). The
copy keeps the outline, pins, cells and nets of that layout.

4. Sign-off
===========

The runs of the following table judged the layout of commit a54a564 (the
leaf stage) built from the settings of commit 19813fc. Runs wide_r02 and
wide_peak_r01 were made on a saved copy of that build, and wide_r03 on the
build itself, whose final DEF has the same hash.

==============  ==========================================================
Run             Result
==============  ==========================================================
wide_r01        without the leaf stage: 25 passed; goals failed (cell
                area), frozen, DRC and LVS could not run, record had no row
wide_r02        with the leaf stage: 29 passed, record had no row
wide_r03        ``--record``: SIGNOFF PASS, 29 checks, row written
wide_peak_r01   peak configuration, ``--only power,ir``: 2 passed
==============  ==========================================================

The figures of the derivative are given in the following table beside
those of ``lir_compact_lp`` (lp_r02).

===============================  ==============  ==============
Figure                           lir_compact_lp  lir_compact_wide
===============================  ==============  ==============
Power on the workload, mW        34.46           29.72
Macros, mW                       19.79           15.98
Clock network, mW                5.73            4.78
Registers, mW                    6.56            6.53
Other logic, mW                  2.37            2.42
Leakage in these, mW             2.78            1.72
Peak power in the window, mW     76.31           70.16
Drop at peak, VDD / VSS          1.24% / 1.11%   1.10% / 1.23%
Drop on the workload, VDD / VSS  0.96% / 0.86%   1.01% / 1.15%
Setup slack, SS, ps              +157.5          +103.9
Hold slack, FF, ps               +13.7           +8.4
Standard cell area, um2          4,343.7         4,411.8
Synthesized cells                17,347          17,394
Clock insertion, SS, ps          323.9           323.8
Clock skew, ps                   60.8            44.6
SLVT share                       10.3%           6.8%
===============================  ==============  ==============

The worst setup path at SS is ``in_desc[89]`` to ``u_ingress.key[23]``,
within the port budget, and the worst hold path at FF is
``u_level6.a_slot[97]`` to ``u_level6.r_slot[97]``. The macros lose 3.81
mW against ``lir_compact_lp``: each level has one macro's clock energy and
leakage less in the SRAM Liberty, which gives every macro the same energy
per edge and leakage whatever its width. That saving is the model's, as a
256-bit array spends more on a read than a 128-bit one. The clock network
loses 0.95 mW, most of it by the leaf stage. In the peak window each node
macro carries 2.795 mW of Liberty power and the 2.21 mW added, 5.005 mW
(``power/instances.tsv`` of wide_peak_r01), and the drop stays under 1.3%
on both rails. The drop on the workload is close to that at peak: in both
runs the worst point of each rail lies at the same place among the cells
of channel A (x 69.1 to 76.6 um, y 105.6 to 106.4 um, ``ir/VDD.voltage.csv``
and ``ir/VSS.voltage.csv``), not at a macro. On VDD it is a leaf buffer of
channel A's clock tap (``clkbuf_leaf_4_clk_tap_A``, drop map of
``make doc-picture-compact-wide``), whose current the clock draws on every
edge in both streams.

The own checks of the layout passed on the build of wide_r03: clock
insertion 323.8 ps and skew 44.6 ps over 6,662 register and macro clock
pins (worst of SS, TT and FF), SLVT 6.8% of 27,386 cells, utilization
61.5%, the floorplan check (columns, orientation, grid, strips, spare
groups, scan), both modes' constraints, the four-state reset check with
``test_mode`` at 0 and at 1, and scan shift through all 8 chains (6,730
scan flops). ``make GRADE=compact_wide check-floorplan-fails`` failed on
each bad input, among them ``wide_orient``: ``u_level2.u_sram.u_macro is
R0, not MX as column C2 with pins to the west``.

5. Not checked
==============

The current of the cells around the worst points was not split by stream.
The DRC deck ran on 118 of the die's 588
windows. Crosstalk is not judged. Power and drop rest on typical-only
SRAM Liberty and are estimates.
