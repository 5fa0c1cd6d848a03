==================================================
r14: Release 1.0 from a clean checkout
==================================================

1. Run
======

A clean clone of commit cad1ee9, with an empty build folder, ran
``make signoff``. It rebuilt the closed block from synthesis to GDS at the
pinned eight threads, its hand-off views, the ECO on it and the ECO's
hand-off views, then ran the whole sign-off command with ``--release`` on
both configurations and every own check on both layouts. The final
netlists and DEFs of both databases came out bit for bit equal to those of
runs r12 and r13, as the following table shows.

========================  ========================  ==========
File                      sha256, first 16 digits   Same as
========================  ========================  ==========
closed ``final/lir.v``    500723899c283986          r12
closed ``final/lir.def``  54cd28268bafd039          r12
ECO ``final/lir.v``       02a4b58c78b491d3          r13
ECO ``final/lir.def``     f0d35bb324eb7b2d          r13
========================  ========================  ==========

2. Verdicts
===========

The verdict lines of the two sign-off runs were::

    SIGNOFF PASS lir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lir_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both ran with the release bars, with nothing pending, and ``record`` passed
on both (every main figure within 2% of ``signoff.csv``). The own checks
passed on both layouts: clock insertion and skew over every leaf of
``clk``, SLVT share, utilization, floorplan and scan rules, modes, the
four-state reset check and scan shift through every chain. The whole
``make signoff`` took 34 minutes.

The main figures are given in the following table.

==========================  ===============  ===============
Figure                      lir              lir_eco
==========================  ===============  ===============
bench lookup rate           990.1 M/s        990.1 M/s
bench latency               29 cycles        29 cycles
setup slack, worst          +126.5 ps        +126.5 ps
hold slack, worst           +3.8 ps          +3.8 ps
insertion, every leaf, SS   324.4 ps         324.4 ps
skew, every leaf, SS        43.5 ps          43.4 ps
static IR drop, worst rail  1.28 %           1.28 %
power, workload, TT         80.26 mW         80.26 mW
placed cells                26,396           26,524
SLVT share                  7.9 %            8.1 %
cells added                                  137
cells removed                                9
cells resized                                53
cells moved                                  7
nets rerouted                                507
==========================  ===============  ===============

3. Notes
========

The same clean clone ran ``.ci/run`` with an empty HOME: 11 steps passed and
none failed, in 5.5 minutes. The DRC deck sampled 132 of the die's 660
windows in each run. The IR drop and power rest on the SRAMs' typical-only
Liberty and are estimates.
