=====================================
r16: The 1.3 GHz grade, lir_fast
=====================================

1. Runs
=======

The grade was built with ``make fast`` (``make GRADE=fast`` in
``build/fast``) from the patched RTL, and each layout was saved and given
to the whole sign-off command. The runs of the following table decided
something.

==========  ===================================  ====================================
Run         Layout                               Result
==========  ===================================  ====================================
fast_r01    first layout, chains ordered on the  slack passed (+52 ps setup at SS);
            tree                                 equiv and rtl failed on
                                                 ``u_level6.p_best[11]``
fast_r02    reorder mended, spare flops on the   equiv: 9 spare registers undecided
            nearest gated branch
fast_r03    spare flops on ``clk``, a spare      routing and drc: 3 markers of M7's
            clock gate in each group             rectangle rule on one leaf net
fast_r04    leaf nets off the trunk rule         29 checks passed, record had no row
            (commit a152b85)
fast_r05    the same layout, ``--record``        SIGNOFF PASS
==========  ===================================  ====================================

2. Causes and fixes
===================

The first reorder rewired the input of each scan output port's driver by
following buffers from the old last flop. A buffer that repair had put on
that flop's output also fed logic, so the scan output's new driver took it
over, and seven such buffers changed their input. Sign-off's equivalence
found one of them (``u_level6.p_best[11]``). The reorder now moves only the
input of the cell that drives the port itself. A proof of the placed
netlist after the reorder alone was then equivalent.

A spare flop tied low on a gated branch of the design keeps its power-up
value until its gate first opens, and the equivalence proof left 9 of the 92
undecided. The flops now hang on ``clk``, and each group holds a clock gate
of its own with the enable tied low and the output open, so that a change
can still put flops on a gated branch in metal.

A leaf clock net in the west channel spanned more than 60 um and took the
trunk rule. Near a pin the router tapered it to the default width on M7,
and the step between widths broke M7's rule that every shape be a
rectangle::

    FAIL  routing      5 of 6 items passed
            fail rules/Rect_Only/M7: 3 ... clknet_leaf_0_u_root__0605_ at 17.152 95.760 um
    FAIL  drc          3 of 4 items passed
            fail rule/M7.AUX.3: 2 of 'M7 may not bend' at (17.15, 95.74) in lir

Leaf nets are short enough without the rule, so the grade leaves them out
of it (59 trunk nets instead of 67). The 1.1 GHz setting is unchanged.

3. Paths by stage
=================

The following table gives the worst setup path into each stage at SS by
``make paths`` (the router's timer without its sign-off aim), for the
1.1 GHz layout of run r12 at its own period and at 769 ps, and for the
grade's layout of fast_r04. The last column gives where the grade's worst
path starts.

=========  ==========  ==========  ==========  ==========
Stage      1.1 GHz     1.1 GHz     lir_fast    Worst from
           at 909 ps   at 769 ps   at 769 ps
=========  ==========  ==========  ==========  ==========
IN         +146.1 ps   +69.1 ps    +82.1 ps    port
ROOT       +183.1 ps   +43.1 ps    +132.1 ps   IN
L0.A       +241.3 ps   +101.3 ps   +171.9 ps   control
L0.R       +161.2 ps   +21.2 ps    +77.1 ps    L0.A
L0.P       +213.4 ps   +73.4 ps    +151.3 ps   L0.R
L1.A       +242.0 ps   +102.0 ps   +172.0 ps   control
L1.R       +141.1 ps   +1.1 ps     +87.6 ps    L1.A
L1.P       +189.2 ps   +49.2 ps    +80.5 ps    L1.R
L2.A       +238.7 ps   +98.7 ps    +166.2 ps   control
L2.R       +113.4 ps   -26.6 ps    +118.3 ps   L2.A
L2.P       +209.8 ps   +69.8 ps    +114.2 ps   L2.R
L3.A       +244.6 ps   +104.6 ps   +196.8 ps   control
L3.R       +124.2 ps   -15.8 ps    +97.9 ps    L3.A
L3.P       +172.5 ps   +32.5 ps    +155.0 ps   L3.R
L4.A       +303.5 ps   +163.5 ps   +183.9 ps   L3.P
L4.R       +117.3 ps   -22.7 ps    +79.0 ps    L4.A
L4.P       +216.1 ps   +76.1 ps    +209.5 ps   L4.R
L5.A       +307.8 ps   +167.8 ps   +189.4 ps   control
L5.R       +129.4 ps   -10.6 ps    +94.5 ps    L5.A
L5.P       +191.5 ps   +51.5 ps    +149.6 ps   L5.R
L6.A       +308.3 ps   +168.3 ps   +173.3 ps   L5.P
L6.R       +153.7 ps   +13.7 ps    +90.8 ps    L6.A
L6.P       +188.2 ps   +48.2 ps    +122.4 ps   L6.R
L7.A       +308.9 ps   +168.9 ps   +209.3 ps   control
L7.R       +137.0 ps   -3.0 ps     +99.4 ps    L7.A
L7.P       +189.7 ps   +49.7 ps    +135.4 ps   L7.R
EX         +263.4 ps   +123.4 ps   +182.3 ps   EX
MERGE      +158.1 ps   +18.1 ps    +147.3 ps   L7.P
REC/OUT    +293.0 ps   +153.0 ps   +214.8 ps   control
control    +232.6 ps   +92.6 ps    +132.0 ps   control
=========  ==========  ==========  ==========  ==========

At 769 ps the 1.1 GHz layout misses L2.R to L5.R and L7.R by 3 to 27 ps.
The grade's layout meets every stage, the worst being L0.R at +77.1 ps and
L4.R at +79.0 ps, with SLVT cells at 15.8% of all cells from repair alone.
MERGE moved from channel D to channel E and went from +18.1 ps to
+147.3 ps, its worst path now starting at L7.P across the level 7 and
exact columns. Sign-off gives +77.6 ps of setup at SS and +11.6 ps of
hold at FF.

4. Chain order
==============

The chains were stitched by placement as in the 1.1 GHz block and then
ordered again on the built tree, by clock leaf. The following table
compares the grade built both ways (fast_a, by placement alone, with its
own ``--only slack`` run) with every other setting equal.

==================================  ================  ================
Figure                              By placement      By clock leaf
==================================  ================  ================
Leaf changes along the chains      3,360             535
Hold endpoints repaired, tree       2,746             1,814
Hold endpoints repaired, route      732               426
Hold buffers in the final layout    7,446             5,807
  of them on scan hops              2,234             480
Hold slack at FF, sign-off          +9.6 ps           +11.6 ps
Setup slack at SS, sign-off         +73.9 ps          +77.6 ps
==================================  ================  ================

The 1.1 GHz block has 5,240 hold buffers (1,881 on scan hops) and +3.8 ps
of hold at FF. Hold buffers are counted by name in the final database and
sorted by the pin that their chain of buffers ends on.

5. Levers tried and not taken
=============================

Both trials ran on the layout of fast_r02, with the spare flops on gated
branches. A macro clock lead of 30 ps gave Ln.R 14 to 35 ps more in seven
levels and 18 ps less in L5.R, took 11 to 44 ps from the macro inputs, and
209 hold buffers fewer; the router's timer read hold at FF 5 ps worse.
Every stage already met timing without it, so the lead stays at 0. A hold
margin of 16 ps in repair instead of 10 added 1,421 hold buffers for 3 ps
at FF and was not taken.

6. Not checked
==============

No metal-only change was tried on the spare groups. The hold margin at FF
is judged by sign-off alone at the block's ports, and a parent that times
the block flat may read it a few picoseconds worse. The SPEF of every
corner is the one nominal extraction of the kit.
