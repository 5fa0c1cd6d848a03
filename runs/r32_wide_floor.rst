=====================================================
r32: Floor trial of lir_compact_wide
=====================================================

1. Arrangement
==============

The derivative's scan netlist (17,407 synthesized cells, 13 macros) was
laid out in the compact slot, core 267.138 x 200.610 um, with the plan's
six columns: C1 level 0 over level 1 (MY), C2 level 3 over level 2 (MX),
C3 level 4 over level 5 (MY), C4 level 7 over level 6 (MX), C5 the exact
ways (MY) and C6 the record macro (R0). The columns take 170.05 um, and the
flow's channel plan, which shares the rest by the cell area of each
strip's units with channel E enlarged by a quarter, gave the strips in the
following table. The plan's figures came from flop counts.

=========  ===========  ==============  =====================================
Strip      Width (um)   Plan (um)       Units
=========  ===========  ==============  =====================================
west       16.038       16.0            ingress, ROOT
A          27.648       29.2            levels 0 to 3
B          27.810       29.2            levels 4 to 7
E          25.592       22.7            exact stage, MERGE, record address
=========  ===========  ==============  =====================================

The core M5 straps stand at 8.559 um, an eleventh of the 94.148 um period
of channels A and B, with an offset of 2.5 um. Every strip's rows reach at
least two strap pairs at any offset from 0.06 to 4.95 um (west 2, A, B and
E 3 each at 2.5 um).

Each trial ran the whole flow from the floorplan to the routed ECO stage
at eight threads, in about four minutes (wide_t0) and eight minutes
(wide_t1, while a sign-off shared the machine).

2. Trials
=========

The first arrangement (wide_t0, run on 21ff602 with the settings that
commit 19813fc holds, except that the mirrored columns stood half a track
below the column's top) routed with two router violations::

    Violations left: 1 Corner Spacing on M4, 1 Metal Spacing on M4.
      2 at ( 206.66 99.38 ) - ( 206.66 99.41 ): pins or wires hemmed in by
      obstructions or supply wires

The point lies where column C4 abuts the exact column C5. Moved down half
a track (0.024 um) to keep its pins on M4 tracks, C4's gap between levels
7 and 6 (99.384 to 99.672 um) overlapped C5's gap between ways 1 and 2
(99.120 to 99.408 um) by 0.024 um, and the two gaps met through a sliver
that no wire can use. The mirrored columns now move up half a track
instead (C4's gap 99.432 to 99.720 um), so that each gap ends on the other
column's macro, as in lir_compact. wide_t1 is that arrangement, the
settings of commit 19813fc.

=====================================  ===================  ===================
Item                                   wide_t0              wide_t1
=====================================  ===================  ===================
Tap cells, end caps                    581, 5,284           581, 5,284
Placed setup WNS, SS (no tree)         +74.9 ps             +104.6 ps
Global route, before repair, SS        +3.9 ps              -15.6 ps
Global route, after repair, SS / FF    -32.9 / +6.2 ps      -4.4 / +0.9 ps
Global route overflow                  0                    0
Routed, after the routed ECO stage     setup +54.8 ps,      setup +37.8 ps,
                                       hold +5.8 ps (FF)    hold +1.5 ps (FF)
Router violations                      2 (M4, C4 and C5)    0
Utilization with macros                62.2%                62.2%
=====================================  ===================  ===================

Figures are the router's aimed view. The misses at global route were
write data into the south node macros (level 2 ``wd_in[243]`` -32.9 ps,
level 1 -27.8 ps), where a BUFx2 drove 33.8 fF down channel A with 271 ps
of slew and the macro's clock led by 55 ps. The routed ECO stage mended
them in both trials.

3. Hops
=======

``make GRADE=compact_wide hop-slack`` gives the worst setup slack at SS of
the paths from one unit's registers and macros to another's. At
placement the clocks are ideal; at global route they are propagated
through the built tree, after the stage's repair (wide_t1, reports
``hops_9_place.txt`` and ``hops_11_groute.txt``).

==========================  ==========  ===========  ==================================
Hop                         Placed ps   Routed ps    Worst endpoint at global route
                                        (global)
==========================  ==========  ===========  ==================================
ingress to ROOT             +130.0      +56.4        ``u_root.node_q[1]``
ROOT to level 0             +217.8      +204.0       level 0 macro ``addr_in[1]``
level 0 to level 1          +556.5      +442.8       ``u_level1.a_slot[40]``
level 1 to level 2          +421.0      +290.4       level 2 macro ``we_in``
level 2 to level 3          +453.5      +322.6       ``u_level3.a_token_read``
level 3 to level 4          +143.2      +67.4        level 4 macro ``addr_in[1]``
level 4 to level 5          +500.0      +360.2       level 5 macro ``ce_in``
level 5 to level 6          +540.8      +441.4       level 6 macro ``we_in``
level 6 to level 7          +449.6      +320.2       ``u_level7.a_token_read``
level 6 to exact stage      +162.8      +42.8        ``u_exact.h_addr[3][0]``
level 7 to MERGE            +122.7      +27.4        ``u_merge.out_subif[10]``
exact stage to MERGE        +472.5      +415.1       ``u_merge.record_addr[5]``
MERGE to record             +338.3      +315.1       record macro ``addr_in[3]``
write bus to ROOT           +120.3      +26.4        ``u_root.node_q[2]``
write bus to levels 0 to 3  +138.5      +44.4        level 0 macro ``wd_in[70]``
write bus to levels 4 to 7  +165.4      +117.3       level 6 macro ``wd_in[73]``
write bus to exact stage    +173.3      +53.2        way 3 ``wd_in[11]``
==========================  ==========  ===========  ==================================

The long hops of the plan hold: ROOT to level 0 across C1, level 3 to
level 4 across C2 and C3 (+67.4 ps at global route), and the two hops into
channel E across C4 and C5 (+42.8 and +27.4 ps). Within each column a
level's read data stand beside the next level's address pins, and the
level-to-level hops keep 290 ps or more.

4. Congestion
=============

The congestion map (``make GRADE=compact_wide congestion-map``, picture
``doc/images/lir_compact_wide_congestion.png``, layout of wide_t1) routes
the placed layout again in the open tool. The open tool found no overflow
and the router's own check called the layout routable. The table of the
map, with the north band over each strip added for the write bus's drops,
reads::

    region     x from     x to   y from     y to   gcells  worst %   mean %  over 100%
    west         2.16    18.20    14.83   183.72     7965     68.6     12.1          0
    A           51.45    79.10    14.83   183.72    13865     97.2     31.7          0
    B          145.60   173.41    14.83   183.72    14160     86.1     39.9          0
    E          223.38   248.97    14.83   183.72    12980     80.6     24.1          0
    north        0.00   271.46   183.72   204.93    17100     82.9     14.2          0
    north_west     2.16    18.20   183.72   204.93      972     32.4     10.0          0
    north_A     51.45    79.10   183.72   204.93     1692     52.8     10.8          0
    north_B    145.60   173.41   183.72   204.93     1728     77.1     30.7          0
    north_E    223.38   248.97   183.72   204.93     1584     45.7     10.3          0
    south        0.00   271.46     0.00    14.83    12350     54.1      9.5          0

Channel A, which faces the pins of four node macros (2,092 signal pins),
is the busiest strip at 97.2% in its worst gcell. The north band over the
west strip, where ROOT's nine commit bits drop, stays at 32.4%.

Decision: wide_t1's arrangement is the layout's. Every node macro pin was
reached (router and wiring check without a fault), taps are the flow's
(the sign-off's placement check judges their reach), and the placed and
routed slacks are within the period.

5. Not checked
==============

Figures are the router's own views; the sign-off judged the layout of
wide_t1 in run wide_r01 (run record r33). The congestion map is the open
tool's global route of the same placement. Crosstalk is not judged.
