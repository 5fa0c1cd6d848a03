=====================================================
r22: Sweep change placed on the 1.1 GHz late change
=====================================================

1. Change
=========

The sweep change of release 1.2 (specification, section 11) was taken on
the routed database of the late change, whose final DEF ``make`` rebuilds
to hash ``f0d35bb324eb``, as a placed ECO (specification, section 12).
``make eco-sweep`` synthesizes the RTL of ``lir_fast_eco`` at 909 ps,
copies the changed cones into the database with the router's netlist
update, places the new cells with every existing cell locked, moves the new
flop onto a leaf of the ``clk`` tree, stitches it into its chain, routes the
changed nets and repairs setup and hold with the change's own cells. From a
built ``build/eco`` it takes about two and a half minutes at eight threads.
Two builds gave the same final DEF (``3e12630dbca6``) and netlist
(``8bb21c910d5e``). The configuration ``signoff/lir_eco_sweep.toml`` and its
goals were committed at 53ce828, after one trial of the layout stages and
before the first sign-off run.

The cells-added goal of 34 is the patch's 20 mapped cells plus one repair
cell for each of the change's 14 new register paths and scan hops, each
path rounded up to a whole cell. Taken over the total instead, the late
change's ratio (21 repair cells for 64 flops) gives 14 x 21 / 64 = 4.6, so
5 repair cells and a goal of 25, which the 31 cells added here would miss.
The goal stays as committed.

2. Runs
=======

Three partial sign-off runs (slack, frozen and goals) judged the layout
while it changed, and two whole runs followed. The runs are listed in the
following table.

==========  ==========  ==========================================  =============================
Run         Commit      Layout                                      Result
==========  ==========  ==========================================  =============================
esw_t1      53ce828     hold buffers named with escaped brackets    slack could not run: the
                                                                    SPEF's net names did not parse
esw_t2      53ce828     names made plain                            hold 3.818 ps against the
                        (repair.tcl uncommitted)                    goal's 3.829 ps; frozen failed
                                                                    on two except names
esw_t3      3545851     one hold buffer on ``slot_q[53]/SI``        slack, frozen and the four
                                                                    goals it measures passed
esw_r01     0976d62     as esw_t3                                   29 passed, record failed for
                                                                    want of a row
esw_r02     0976d62     as esw_t3, with ``--record``                see section 4
==========  ==========  ==========================================  =============================

In esw_t2 the frozen check counted no change for the two gates whose
threshold voltage the setup repair swapped in place, so their ``except``
entries matched nothing and were taken out. The hold miss of esw_t2 came
from coupling. A new net, the output of the take-side buffer
``rebuffer11993``, runs on M4 for about 1.5 um on the track beside the slot
register's gated clock net (``u_root._0577_``). The router's view without
its aim put the capture clock of the scan hop from ``u_ingress.ctx[47]``
into ``u_root.slot_q[53]`` 0.035 ps later, and the sign-off's worst hold,
on that hop in both modes, fell from 3.829 to 3.818 ps. The router's views
read that path at 12.8 ps (aimed) and 26.9 ps (without the aim), so no
repair driven by them would touch it. The repair stage therefore puts one
BUFx2 in front of ``slot_q[53]/SI``, with the reason in the script::

    slack hold/func/FF 0.003818 ns (at least 0), u_ingress.ctx[47]$_DFF_P_/QN to u_root.slot_q[53]$_SDFF_PP0_/SI   (esw_t2)
    slack hold/func/FF 0.00435 ns (at least 0), ...                                                               (esw_t3)

3. Cells and paths
==================

The netlist update mapped the patch to 20 cells with one flop, reached 12
registers and removed nothing. Repair added 5 buffers for setup and 6 for
hold, and swapped the threshold voltage of two existing gates in place. The
instance list (``make eco-sweep-report``) gives each cell with its place,
the 25 existing instances whose pins changed nets with their reasons, and
the 65 nets rerouted with their layers. ``make eco-sweep-instances-check``
compares its counts with the frozen check's, and they agree::

    cells_added    list    31  sign-off    31  equal
    cells_removed  list     0  sign-off     0  equal
    cells_resized  list     2  sign-off     2  equal
    cells_moved    list     0  sign-off     0  equal
    nets_rerouted  list    65  sign-off    65  equal

The worst paths into the change's endpoints on the router's timer without
its aim are given in the following table (``make eco-sweep-report``). On
this layout that view reads the block's worst setup 13 ps below the
sign-off's and its worst hold 8 ps above it.

=====================================  ==========  ==========  ==========  ==========
Endpoints (worst)                      SS setup    SS setup    FF hold     FF hold
                                       before      after       before      after
=====================================  ==========  ==========  ==========  ==========
slot register, index bits              +528.0 ps   +269.1 ps   +34.9 ps    +47.7 ps
take: ``tok_taken``, ``token_q``,      +485.6 ps   +343.4 ps   +67.2 ps    +51.7 ps
``sweep_taken``
slot register's clock gate enable      +456.7 ps   +250.9 ps   +152.9 ps   +148.0 ps
scan hops after ``node_we_q``          +643.1 ps   +614.9 ps   +34.0 ps    +43.2 ps
whole block                            +113.4 ps   +113.4 ps   +11.9 ps    +11.9 ps
=====================================  ==========  ==========  ==========  ==========

Before repair the enable path read +122.9 ps in this view and -104.3 ps in
the aimed view, in which the repair works. It runs from
``tok_index[2]`` through the existing all-ones detect of the index to the
new take logic beside the clock gate.

4. Result
=========

The late change's figures against the change's are given in the following
table.

=================================  ====================  ====================
Figure                             lir_eco, r21          lir_eco_sweep, r02
=================================  ====================  ====================
Setup, func, SS (sign-off)         +126.5 ps             +126.5 ps
Hold, FF (sign-off)                +3.8 ps               +4.4 ps
Cells added (goal at most 34)      (late change)         31
Nets rerouted (goal at most 84)                          65
Cells resized, moved, removed                            2, 0, 0
Insertion, skew of clk (SS)        324.4 ps, 43.4 ps     324.4 ps, 43.4 ps
SLVT share                         8.1%                  8.1%
Utilization                        53.5%                 53.5%
IR drop, VDD and VSS (estimate)    1.28%, 1.24%          1.28%, 1.24%
Power on the workload (estimate)   80.3 mW               80.3 mW
READY, one idle slot in ten        edge 2,564            edge 2,564
READY, idle pairs                  edge 2,819            edge 1,412
=================================  ====================  ====================

``signoff run signoff/lir_eco_sweep.toml`` passed every check but the
record in esw_r01 (29 passed), among them ``frozen`` (outline, pins, pin
order, placement and the clock tree kept, ``sweep_taken`` the one change
allowed), equivalence and RTL comparison with the patched RTL (6,647
registers and 2,577 macro inputs proved), DRC with no violation, LVS,
slack, electrical and IR drop. ``make eco-sweep-checks`` passed every own
check: clock insertion and skew over 6,584 clock pins, SLVT share,
utilization, floorplan and scan rules, both modes' constraints, the
four-state reset check on the RTL and the final netlist with ``test_mode``
at 0 and at 1, and scan shift through all eight chains (927, 928, 927, 927,
953, 965, 927 and 84 flops). The READY edges are those of the release 1.2
bench run at 909 ps (``make eco-sweep-bench``); on the released RTL the
same bench fails (``make eco-sweep-bench-released``).

5. Not checked
==============

Crosstalk is not judged by any check here; the coupling that esw_t2 showed
is the grounded capacitance that extraction counts, not a delay change from
switching neighbours. The repair's own view, in which hold was met with
10 ps of margin, reads hold 9 to 23 ps higher than the sign-off on some
paths, as ``slot_q[53]`` showed, so the sign-off alone judges the block's
hold. The READY edges at 909 ps are bracketed by STATUS reads, and the
unpadded edges (1,412, 1,034 and 260) are the model's, checked against the
RTL in run record r18. No gate-level run of the new bench phases was made
outside the sign-off's netlist simulation.
