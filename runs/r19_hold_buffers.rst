===================================================
r19: Hold buffers and spare clock power of lir_fast
===================================================

1. Layout and method
====================

This record reads the grade's released layout (run r16, layout of commit
a152b85, DEF hash ``2b6c3016a0db69af``) and changes nothing in it. Hold is
timed at FF on the routed database with the parasitics of sign-off run
fast_r05, in two views. The sign-off view lifts the router's timing aim, as
the path report does, and gives +11.67 ps on the same endpoint where
sign-off gives +11.64 ps::

    hold/func/FF 0.011638 ns (at least 0), u_level0.a_slot[79]$_DFF_P_/QN to u_level0.r_slot[79]$_DFF_P_/SI

The aimed view keeps the aim that placement stored in the database, which
hastens early data for coupling. Repair worked in this view. On the paths
of the hold buffers it reads the margin 2.6 to 54 ps lower than the
sign-off view, 26 ps at the median.

Each hold buffer is given the worst FF hold path through its output. The
launching and capturing unit are the first level of that path's start and
end. The skew is the capture clock's late arrival, less the reconvergence
credit, minus the launch clock's early arrival, as the hold check reads it.
For an input port, the port's arrival stands for the launch. The margin
before repair is the slack of that path with the cell delay of every hold
buffer set to zero, so that the chain's wires remain. Taken instead as the
slack less the delay of the path's hold buffers, it agrees within 1.4 ps
for 80% of the buffers in the sign-off view and within 5.3 ps in the
aimed view.

Power is that of the sign-off power check (``power`` in
``signoff/lir_fast.toml``, with no ``[power]`` table, so the run named
``test=workload`` at TT, mode ``func``). Its per-instance table of fast_r05
gives each buffer's power. For the clock network a script read the same
libraries, parasitics, port loads and activity file of fast_r05 and gave
the check's total again, 94.855 mW. The workload was not simulated anew.

2. Count and cost
=================

Hold buffers are the cells whose name ends in ``hold`` and a number. There
are 5,806. Run r16 and the README count 5,807, because a clock gate,
``u_control.u_bridge.u_hold_gate.u_icg``, also matches ``hold`` by name.
The chains of 480 buffers end on an SI pin (scan hops, 18 of them also
feeding logic), so 5,326 remain. The following table gives their cost.

===================  =======  ==========  ==========
Group                Buffers  Area (um2)  Power (mW)
===================  =======  ==========  ==========
All hold buffers     5,806    481.4       0.690
Scan hops            480      38.5        0.051
Others               5,326    442.9       0.639
===================  =======  ==========  ==========

The hold buffers are 20.4% of the 28,452 placed cells and 10.6% of their
4,520.7 um2. On the workload they draw 0.73% of the block's 94.86 mW and
3.8% of the 18.27 mW outside the macros. Of the others, 3,360 are
``BUFx2_ASAP7_75t_R`` and 1,851 ``BUFx4_ASAP7_75t_R``. The paths that they
serve end on macro inputs (2,944 buffers), on registers from registers
(1,486), on registers from input ports (798) and on output ports (98).
The write bus and address paths from ``u_control`` into the macros hold
2,310 buffers but draw only 4 uW, as the workload seldom writes.

3. Classes
==========

The following table gives the other 5,326 buffers by launching unit,
capturing unit and kind of endpoint, with their area (um2) and power (uW),
and the median skew and margins before repair at FF (ps) in the sign-off
and the aimed view. Short counts the buffers whose path has a margin below
zero without them. Classes under 40 buffers are summed as other.

=============  =============  ========  =======  =====  =====  =====  ========  =====  ======  =====
Launch         Capture        End       Buffers   Area  Power   Skew  Sign-off  Short   Aimed  Short
=============  =============  ========  =======  =====  =====  =====  ========  =====  ======  =====
``u_control``  ``u_level5``   macro         718   58.9    1.2  +18.5     +20.2     61   -17.7    606
port           ``u_ingress``  register      460   38.4  164.7  +28.3     -32.0    460   -35.8    460
``u_control``  ``u_level6``   macro         370   31.8    0.5   +2.7     +23.6     13    -4.5    267
``u_control``  ``u_level3``   macro         369   30.4    0.6  +13.6     +43.4      2    -5.3    225
port           ``u_control``  register      326   25.5    2.4  +17.8     -13.9    326   -26.5    326
``u_control``  ``u_level4``   macro         315   25.9    0.7  +20.8     +33.8      0   -10.5    251
``u_level1``   ``u_level2``   register      281   24.8   64.3  +18.7     +26.0      0   +11.3      0
``u_level4``   ``u_level4``   register      250   21.3   59.9  +36.6     +20.2     12    +5.1    113
``u_ingress``  ``u_root``     register      225   19.6   80.2  +24.4     +11.0      0    +2.5     15
``u_level5``   ``u_level6``   register      207   17.6   52.0  +23.6     +18.1      0    +8.1      9
``u_exact``    ``u_exact``    macro         187   16.3   62.8  +14.6     +18.1     34   -16.8    174
``u_control``  ``u_level7``   macro         139   11.6    0.2   +1.6     +19.8      5    -7.9    108
``u_level1``   ``u_level1``   register      121    8.9   27.3   +7.8     +25.1      0   +18.4      0
``u_control``  ``u_level0``   macro         101    8.3    0.1  +20.4     +48.3      0    -2.0     69
``u_control``  ``u_level1``   macro         100    8.3    0.2  +10.6     +65.4      1    +9.2     18
``u_control``  ``u_control``  register       85    7.3    1.7  +10.2     +36.6      0   +21.0      0
``u_record``   port           port           83    7.1   17.0  +12.5     +39.3      0   +24.1      0
``u_level5``   ``u_level6``   macro          75    6.3    0.5  +12.5      +5.8     25   -31.1     75
``u_level3``   ``u_level4``   macro          73    6.4   11.8  +37.3     -30.2     71   -65.8     73
``u_control``  ``u_exact``    macro          69    5.6    0.2  +11.1     +39.1      0    -7.3     48
``u_control``  ``u_record``   macro          67    5.5    0.2  +13.9     +31.1      0   -10.1     50
``u_level1``   ``u_level2``   macro          64    5.4    4.4  +25.8     -12.8     59   -49.0     64
``u_control``  ``u_level2``   macro          62    5.2    0.2   +2.8     +63.0      0   +14.7      7
``u_level6``   ``u_exact``    register       62    5.1   26.1  +21.5     +32.6      0   +12.5      4
``u_level2``   ``u_level2``   register       51    3.7    6.6  +23.3     +16.3      0    +7.3      0
``u_level2``   ``u_level3``   macro          49    4.2    0.5  +20.6     -14.8     42   -37.5     49
``u_merge``    ``u_record``   macro          42    3.6    7.4  +16.8     +14.0      0   -25.3     42
``u_record``   ``u_record``   register       42    3.1   11.6  +13.7     +28.8      0   +18.4      0
other                                       333   26.8   33.9  +12.6     +16.9     80    +4.9    160
all                                       5,326  442.9  639.2  +18.4     +20.3  1,191    -7.1  3,213
=============  =============  ========  =======  =====  =====  =====  ========  =====  ======  =====

Margins into the macros rest on the 50 ps hold of the SRAMs' typical-only
Liberty, at every corner, and are estimates.

The following table counts the same buffers by skew and by margin before
repair at FF (ps), in the sign-off view, with the totals of the aimed view
in the last row.

===========  =========  ========  =======  ========  =====  =====
Skew (ps)    Below -20  -20 to 0  0 to 10  10 to 20  20 up  All
===========  =========  ========  =======  ========  =====  =====
below 0      0          4         2        8         129    143
0 to 10      0          44        83       157       526    810
10 to 20     0          126       228      307       1,160  1,821
20 to 40     65         146       193      469       860    1,733
40 and up    5          3         0        0         13     21
input port   396        402       0        0         0      798
all          466        725       506      941       2,688  5,326
all, aimed   1,699      1,514     964      821       328    5,326
===========  =========  ========  =======  ========  =====  =====

In the sign-off view, 1,191 buffers serve paths that would fail hold at FF
without them and 506 serve paths that would keep less than the repair's
10 ps. The other 3,629 serve paths that keep 10 ps or more without them,
at FF, TT and SS alike. In the aimed view 3,213 serve paths that would
fail. Repair put 3,788 buffers in at the tree stage on placement
estimates, where the aimed margin of their paths was -3.1 ps at the
median. Of these 3,759 remain, and 2,047 more came at global routing and
in the routed ECO. On the routed layout the tree-stage paths read
-13.2 ps aimed and +15.4 ps in the sign-off view.

Only 12 buffers serve a path whose launch and capture share a clock leaf.
The largest skews are within ``u_level4`` (36.6 ps at the median) and from
level 3's pick into level 4's macros (37.3 ps). The input ports have no
leaf. Their minimum input delay is 0 in the locked limits, and at FF the
paths from ``in_desc`` have -32 ps of margin at the median and those from
the APB inputs -14 ps, so no layout lever reaches them.

4. What could be recovered
==========================

Each lever below was estimated on the routed layout. A path keeps the
share of its hold buffers that the delay it still needs asks for, at the
corner that asks most, rounded up to whole buffers. A lever's figure is
how many fewer buffers the paths then need, with their area and workload
power. The following table gives the figures for the 5,326 others. The
levers overlap, so their figures do not add.

==================================  =======  ==========  ==========
Lever                               Buffers  Area (um2)  Power (uW)
==================================  =======  ==========  ==========
Macro clock lead of 20 ps at SS     728      61.1        28.6
Macro clock lead of 30 ps at SS     1,022    85.9        39.7
Shared leaves within a channel      240      20.0        61.0
Hold margin of 5 ps                 603      49.7        82.6
Hold margin of 0 ps                 990      82.6        133.8
Buffers trimmed to the routed need  2,718    225.1       328.0
Hold repaired in the sign-off view  4,598    382.4       491.9
==================================  =======  ==========  ==========

The two trials of run r16, on the layout of fast_r02, test this method. A
macro clock lead of 30 ps removed 209 buffers, where the method gives
1,022, and a hold margin of 16 ps added 1,421, where the method gives 625
from the FF slacks of every endpoint. The flow's response to a setting can
therefore differ from these figures by a factor of two to five, and each
lever needs a trial before it is taken.

Macro clock lead. A lead clocks the macros earlier, so every path into a
macro input gains it at hold (about two thirds of the SS setting at FF) and
loses it at setup. Those paths keep more than +160 ps at setup (run r16),
and Ln.R gains. It acts on the 2,944 buffers into the macros, which cost
area but almost no power on the workload.

Clock leaf grouping. The figure assumes zero skew for every register pair
within one channel that now sees a positive skew, so it is an upper bound.
Leaves are bounded by fanout and reach, and the write bus from the north
band cannot share a leaf with the macros.

Hold margin. Repair adds its 10 ps on top of the aimed view, which already
counts coupling on early data. A margin of 5 ps would save about 600
buffers by the method, and up to about 1,200 at the slope of the r16
trial. The sign-off hold would stay positive on these paths, as each
reads at least 2.6 ps higher in the sign-off view than in the aimed one.

Trim after routing. On the routed layout, in the aimed view and with the
10 ps margin kept, the paths need 2,608 of the 5,326 buffers at the corner
that asks most. The rest stem mainly from repair on placement estimates at
the tree stage. Removing them is a routed ECO, with every touched net
rerouted.

Hold in the sign-off view. The paths need only 728 buffers by the sign-off
timer. That timer does not model coupling, and repairing against it drops
the allowance that the aim keeps for coupling on early data, so a parent
that times the block with crosstalk could find hold misses. It is an upper
bound, not a recommendation.

The scan hops were not estimated by lever. By the sign-off timer their
paths need 112 of the 480.

5. Spare groups in the clock power
==================================

The 23 spare groups hang on ungated ``clk``, so their flops and clock gates
are clocked in every cycle. Their clock pin power was found by holding
every other pin of every register and macro still and timing the power
again, so that only the clock pin's internal power remains. Each tree cell
is followed from the ``clk`` and ``apb_clk`` ports to the clock pins, and a
cell's power (internal, its output net's switching and leakage) is shared
among its loads by their pin capacitance plus an equal part of the net's
wire, a tree cell passing on the share of its own net. The following table
gives the result on the workload at TT.

============================================  ==========
Part                                          Power (mW)
============================================  ==========
Clock pins of the 92 spare flops              0.146
Clock pins of the 23 spare clock gates        0.017
Tree cells and wires that serve them          0.330
Spare groups in all                           0.493
Tree cells and wires of clk and apb_clk       7.543
Clock pins of the 6,738 registers             5.549
Clock network                                 13.092
Macro clock pins, not counted above           73.459
============================================  ==========

The tree row includes the spare clock gates and the cells that serve the
spares, and the register row the spare flops. The spare groups take 3.8%
of the clock network and 0.52% of the block's 94.86 mW. Their clock pins
alone take 1.2%. Their flops are 1.4% of the
registers on ``clk`` but take 2.6% of the registers' clock pin power,
because most of the design's registers sit on gated branches. Thirteen leaf
nets serve spare pins alone, and 19 tree buffers (0.128 mW) serve nothing
else. The other 0.202 mW is the spares' share of the tree above them. The
tree's 7.525 mW without the spare clock gates is the check's
``clock_power_mw``. The macros' Liberty puts each macro's read energy on its
clock pin, so the macro clock pins stay out of the clock network. Counted
in, they would make the spare share 0.57%. The clock network includes the
macros' own clock buffers (0.586 mW), whose load comes from the
typical-only macro models, so the shares are estimates.

The spare groups of channels A to E do not stand where section 10.3 of the
specification places them. All 16 stand at the top of their channel,
between 187.4 and 189.3 um, where the first row that spans the core lies,
and those of a channel sit one above another::

    A1  x 43.79 .. 49.03   y 187.38 .. 187.65
    A2  x 43.79 .. 49.52   y 187.65 .. 188.19
    A3  x 43.79 .. 49.63   y 188.19 .. 188.73

The groups of the west channel (45.4, 101.5 and 158.0 um) and the north
band are as planned. The rows beside the macros are split into one piece a
channel, and the group placement takes the first piece at the site's
height, which is the west channel's. For a site in another channel that
piece has no room, so the search climbs to the first whole row. The
floorplan check tests a group's span across its channel only. The
clustering is why whole leaves serve the spares. The metal-only change planned in
section 12 uses the west and north groups, which are where the plan puts
them.

6. Commands
===========

The tables are made by ``make hold-record``, which reads the grade's build
folder (``HOLD_BUILD``, by default ``build/fast``) and one sign-off run of
it (``HOLD_SIGNOFF``, by default ``build/signoff/fast_r05``) and writes
them into ``build/fast/reports/hold/``. A sign-off run is not a make
product, so the target stops with a FAIL line when the run folder or one
of its files is missing. Each layout script is run from the project's root
by the router, as ``run_report`` of ``tools/tools.mk`` runs the path
report, with ``LIR_BUILD`` on the build folder,
``LIR_GRADE_CONFIG=flow/fast/config.tcl`` and four threads. The sign-off
view takes the report hook and the aimed view leaves it out. The scripts
are these:

- ``flow/hold/hold_paths.tcl`` at FF, TT and SS in each view on
  ``14_eco.odb`` with the run's SPEF, and at FF, TT and SS on
  ``10_cts.odb`` with placement estimates in the aimed view. It writes
  each buffer's driver, loads, worst path, skew, hold buffer delay and
  margin, and every endpoint's slack under 40 ps with the buffers' delay
  and without it.
- ``flow/hold/clock_power.tcl`` with the power check's libraries, SPEF,
  port loads and activity of the run. It writes the clock tree with every
  load's capacitance and power, the clock pin power of every register and
  macro, and the origins of the spare groups' cells.
- ``flow/hold/hold_classes.py`` and ``flow/hold/spare_clock.py`` make the
  tables of sections 2, 3 and 5 from those files, the run's per-instance
  power and its ``report.json``.

The target took 45 s on the build folder of run r16 and fast_r05. The rerun
gives the DEF hash, the views' hold at FF, the block's 94.855 mW and every
count, area, power and skew of sections 2, 3 and 5 again, except those in
the following table. The figures of section 4 are not made by the target.

=====================================  ======  =======  =========================================
Figure                                 Record  Rerun    Cause
=====================================  ======  =======  =========================================
Paths keeping 0 to 10 ps, sign-off     506     509      Three buffers keep +9.997 ps, which
  with skew 20 to 40 ps                193     196      counts as 10 ps when rounded to 0.01 ps
Paths keeping 10 to 20 ps              941     938      (``hold12881``, ``hold12882``,
  with skew 20 to 40 ps                469     466      ``hold15085``)
Paths keeping 10 ps or more            3,629   3,626
Sign-off less aimed margin, largest    54 ps   77.4 ps  Not found. The largest are write data
                                                        buffers into ``u_level1``'s low macro,
                                                        whose worst path in the aimed view ends
                                                        on ``u_level0``'s macro instead
Margin against slack less buffer       1.4 ps  0.0 ps   Not found. Taken with the wire that
delay, 80%, sign-off                                    each buffer drives, 0.9 ps
  aimed                                5.3 ps  4.7 ps   With that wire, 6.3 ps
Tree stage, aimed margin at FF         -3.1    -2.9     Not found
Macros' own clock buffers              0.586   0.549    Not found. The rerun sums the 58
                                       mW      mW       ``clk_macro_*`` cells
Spare groups in all                    0.493   0.492    The record adds the rounded parts
                                       mW      mW       (0.4925 mW)
Others' area, all classes              442.9   442.8    Rounding (442.84 um2)
=====================================  ======  =======  =========================================

Six medians and areas of the class table differ in the last digit, by
rounding at a half. The spare groups are listed by the origins of their
cells, as in section 5.

7. Not done
===========

No layout was built or changed, and no lever was tried. The lever figures
are estimates on the routed layout, and the r16 trials show how far the
flow's response can stray from them. The workload was not simulated again,
and its activity is that of fast_r05. Glitches are not counted, as in the
check. Crosstalk on hold was not timed, since no timer here models it. The
skew of the classes is taken from one worst path a buffer, and the margins
of shared buffers from the worst path through them. The tree's share for
the spares is apportioned by capacitance, not found by building a tree
without them.
