==========================================
r10: Grid fix and the second whole run
==========================================

1. Run
======

The layout of commit 571c9d9 (RTL of 02d780b) was built from synthesis to
GDS and the views in 1 minute 22 seconds at eight threads, saved, and given
to the whole sign-off command (``full_r10``, recorded into
``runs/signoff.csv``). The project's own checks ran on the same build.

2. Result
=========

Every check of the sign-off passed but ``record``, which failed only on the
pending row that asked for the first record::

    PASS  drc          3 of 3 items passed, 676 s
    PASS  clocks       16 of 16 items passed, 350 s
    PASS  electrical   13 of 13 items passed, 174 s
    PASS  ir           2 of 2 items passed, 538 s
    PASS  mutants      2 of 2 items passed, 638 s
    FAIL  record       fail pending/*: nothing fails under the pending row lir:record: remove the row
    SIGNOFF FAIL lir (not signed off): 28 passed; failed: record

The own checks on the routed design and its final netlist gave::

    PASS  clock: insertion 317.3 ps (at most 350), skew 41.1 ps (at most 80), worst of ss, tt, ff
    PASS  vt: SLVT 7.7 % of 27377 cells (at most 32 %)
    PASS  utilization: 53.5 % cells and macros over the core (from 52 % planned, at most 60 %)
    check-xprop PASS  ... lir.v: ... unknowns=0
    check-scan PASS lengths=927,927,927,927,927,927,927,84 total=6573 scan_flops=6573
    all floorplan checks passed

The figures before and after the grid and clock changes are compared in
the following table (r09 was the first whole run).

=========================  ==============  ==============
Figure                     r09             r10
=========================  ==============  ==============
setup slack, SS            +146.7 ps       +149.2 ps
hold slack, FF             +12.3 ps        +12.1 ps
clock latency, SS          353.3 ps        273.4 ps
clock skew                 93.6 ps         75.3 ps
clock slew, TT             77.3 ps         43.7 ps
DRC markers judged         1,078           0
static IR drop, worst      2.47 %          2.86 %
power                      78.2 mW         80.6 mW
cells placed               30,753          27,377
=========================  ==============  ==============

3. Notes
========

The drop and power rest on the SRAMs' typical-only Liberty and are
estimates. The IR margin is 0.14 points. The DRC deck ran on 132 of the
die's 660 windows, as the sign-off command samples it. The clock latency
and skew of the sign-off command count from the mean arrival, and the own
clock check reports the largest insertion and skew over the registers, so
the two differ. Shift mode was timed by the sign-off command only.

4. Repeat run
=============

With the stale row removed, the whole command ran again on the same saved
layout (``full_r10b``, at commit 4c4a58c) and gave the block's first
sign-off::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its check lines are kept in ``runs/excerpts/full_r10b.txt``.
