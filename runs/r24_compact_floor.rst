==================================================
r24: Floor trial and hold levers of lir_compact
==================================================

1. Outline and floor
====================

The derivative's scan netlist holds 3,445.6 um2 of standard cells (scan
flops at their twins' area), which with the macros' 28,667.6 um2 gives a
core of 53,522.0 um2 at 60%, or 267.138 x 200.610 um on whole sites and
rows, and a die of 271.458 x 204.930 um (55,630 um2, ratio 1.3246). The
first placement was run on the plan's estimate of the core (267.192 um
wide); the derived width replaced it before any other stage.

The columns leave 96.33 um of the core's width to six channels. The
1.1 GHz flow's least channel, 14 um of rows and a 2.16 um halo on each
side, is 18.576 um, and six of them do not fit. The trial took rows of
11.5 um with the halos kept, a least channel of 16.038 um, because both
columns of channels A to E face their pins into the channel and the hold
buffers in front of the macro inputs stand in the rows at the halo's edge.
Five channels stand at the floor and channel E takes the 16.138 um left.
The same floor gives a south band of 12.69 um and a north band of
19.056 um (17.976 um of rows), so narrower halos were not needed.

The trial (cmp_t0, flow settings of the grade with this floor) ran from
the floorplan to the routed ECO stage in about three and a half minutes at
eight threads. Its findings are given in the following table.

=====================================  ==========================================
Item                                   Trial cmp_t0
=====================================  ==========================================
Tap cells, end caps                    581 taps, 7,812 end caps; every row piece
                                       of a channel has a tap cell at each end
Farthest cell from a tap               12.4 um (rule: 30 um), sign-off cmp_r01
Placed setup, SS                       +79.7 ps
Global route, after repair             no overflow; setup +23.1 ps at SS, hold
                                       +4.6 ps at FF (router's aimed view)
Routed, after the routed ECO stage     0 router violations; setup +46.3 ps, hold
                                       +3.3 ps (aimed view)
Standard cell area                     4,553.6 um2 (goal 4,428), 62.0% with macros
=====================================  ==========================================

The global route figures come from the same trial with the core M5 straps
at an offset of 4.7 um, before the offset was set to 3.5 um (specification,
section 13.4); every other figure is of the trial at 3.5 um.

The congestion map (``make GRADE=compact congestion-map``, picture
``doc/images/lir_compact_congestion.png``) routes the globally placed
layout again in the open tool and reads each gcell's use. On the layout of
cmp_r01 no gcell is over 100%; the worst is 91.9% in channel D and 86.1%
in the north band above channel D, where the write bus drops into levels 5
to 7. The router's own check called the layout routable, its tightest spot
in channel E at 111% of what it counts as easy to route. The table of the
map (``build/compact/lir_congestion.txt``) reads::

    region     x from     x to   y from     y to   gcells  worst %   mean %  over 100%
    C          133.87   149.91    14.83   183.70     8260     89.2     39.6          0
    D          183.35   199.39    14.83   183.70     7965     91.9     37.9          0
    E          232.83   248.97    14.83   183.70     7965     82.9     41.5          0
    north        0.00   271.46   183.70   204.93    17100     86.1     14.5          0

The map's summary stops on a missing dump, an unreadable line or a region
without gcells; each was seen to stop it once by hand, with wrappers that
were not kept. The flow's ceiling on routed utilization was set to 63%,
one point above the 62.0% of cmp_t0, the densest layout routed; the
1.1 GHz flow's 60% would fail it.

2. Hold levers
==============

The trial's cell area missed the derivative's goal by 125.6 um2, of which
6,173 hold buffers were 510.0 um2. The levers of run record r19 were tried
one at a time on the same placement, each a whole run from the floorplan,
as the table below shows. Figures are the router's aimed view after the
routed ECO stage, and cells are placed cells without fill and taps.

=======  ======================================  ===========  =============  ========  ========  ========
Trial    Settings                                Hold buf.    Cell area      Setup SS  Hold FF   Cells
=======  ======================================  ===========  =============  ========  ========  ========
cmp_t0   grade's settings                        6,173        4,553.6 um2    +46.3     +3.3      28,518
cmp_t1   hold margin 5 ps                        6,056        4,544.8 um2    +42.5     +1.5      28,431
cmp_t2   macro clock lead 30 ps                  5,189        4,472.3 um2    +41.5     +9.4      27,541
cmp_t3   lead, hold repaired at global route     4,804        4,444.6 um2    +18.1     +3.1      27,106
         alone
cmp_t4   lead, once, margin 5 ps                 4,133        4,386.1 um2    +19.6     +1.8      26,435
=======  ======================================  ===========  =============  ========  ========  ========

The margin alone moved little (117 buffers, where r19 estimated about 600),
and the lead took away 984 (r19: 1,022). Repairing once at global route
took 385 more, as the tree stage's repair had padded paths on placement
estimates that routing then lengthened. Only the three together met the
goal, so all three were taken (cmp_t4 is the layout of cmp_r01). Setup
fell to +18 ps in the aimed view on the descriptor inputs, whose hold
buffers all come at global route now. Shared leaves were not tried.

3. Not checked
==============

The trial's figures are the router's own views; only runs cmp_r01 and
cmp_r02 (run record r25) were judged by the sign-off. The congestion map is
the open tool's global route of the same placement, not the router's.
Crosstalk is not judged.
