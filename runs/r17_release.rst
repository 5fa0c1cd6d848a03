==================================================
r17: Release 1.1 from a clean checkout
==================================================

1. Run
======

A clean clone of commit 5db419a, with an empty build folder and an empty
home folder, ran ``make signoff``. It rebuilt the closed block from
synthesis to GDS at the pinned eight threads with its hand-off views, the
ECO on it with its views, and the 1.3 GHz grade from the patched sources
with its views. It then ran the whole sign-off command with ``--release``
on the three configurations and every own check on the three layouts. The
final netlists and DEFs came out bit for bit equal to those of runs r12,
r13 and r16, as the following table shows. The release 1.0 databases are
therefore unchanged by the scripts that the grade shares with them.

===========================  ========================  ==========
File                         sha256, first 16 digits   Same as
===========================  ========================  ==========
closed ``final/lir.v``       500723899c283986          r12, r14
closed ``final/lir.def``     54cd28268bafd039          r12, r14
ECO ``final/lir.v``          02a4b58c78b491d3          r13, r14
ECO ``final/lir.def``        f0d35bb324eb7b2d          r13, r14
lir_fast ``final/lir.v``     9cf101d7b8993dbd          r16
lir_fast ``final/lir.def``   2b6c3016a0db69af          r16
===========================  ========================  ==========

2. Verdicts
===========

The verdict lines of the three sign-off runs were::

    SIGNOFF PASS lir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lir_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lir_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three ran with the release bars and nothing pending, and ``record``
passed on each (every main figure within 2% of ``signoff.csv``). On the
grade, ``frozen`` compared the outline, the pins and the pin order with the
closed database that the same run had built. The own checks passed on the
three layouts: clock insertion and skew over every leaf of ``clk``, SLVT
share, utilization, floorplan and scan rules (with the grade's guided units
and spare groups), modes, the four-state reset check and scan shift
through every chain. The whole ``make signoff`` took 57 minutes.

The main figures are given in the following table.

==========================  ===============  ===============  ===============
Figure                      lir              lir_eco          lir_fast
==========================  ===============  ===============  ===============
clock period                909 ps           909 ps           769 ps
bench lookup rate           990.1 M/s        990.1 M/s        1,170.3 M/s
bench latency               29 cycles        29 cycles        29 cycles
setup slack, worst          +126.5 ps        +126.5 ps        +77.6 ps
hold slack, worst           +3.8 ps          +3.8 ps          +11.6 ps
insertion, every leaf, SS   324.4 ps         324.4 ps         332.9 ps
skew, every leaf, SS        43.5 ps          43.4 ps          43.3 ps
static IR drop, worst rail  1.28 %           1.28 %           1.56 %
power, workload, TT         80.26 mW         80.26 mW         94.86 mW
synthesized cells           17,231           17,356           17,287
placed cells                26,396           26,524           28,452
SLVT share                  7.9 %            8.1 %            15.8 %
==========================  ===============  ===============  ===============

The IR drop and power rest on the SRAMs' typical-only Liberty and are
estimates.

3. Not run
==========

Nothing of ``make signoff`` was left out. The clone stood beside the
locked files, so the sign-off command's lock comparison ran on each
configuration and passed.
