==================================================
r21: Release 1.2 from a clean checkout
==================================================

1. Run
======

A clean clone of commit 4222b7a, with an empty build folder, ran ``make
signoff``. It rebuilt the closed block from synthesis to GDS at the pinned
eight threads with its hand-off views, the ECO on it, the 1.3 GHz grade
from the patched sources, and the sweep change on the grade's rebuilt
layout, each with its views. It then ran the whole sign-off command with
``--release`` on the four configurations and every own check on the four
layouts. The final netlists and DEFs came out bit for bit equal to those of
the earlier runs, as the following table shows.

==============================  ========================  ================
File                            sha256, first 16 digits   Same as
==============================  ========================  ================
closed ``final/lir.v``          500723899c283986          r12, r14, r17
closed ``final/lir.def``        54cd28268bafd039          r12, r14, r17
ECO ``final/lir.v``             02a4b58c78b491d3          r13, r14, r17
ECO ``final/lir.def``           f0d35bb324eb7b2d          r13, r14, r17
lir_fast ``final/lir.v``        9cf101d7b8993dbd          r16, r17
lir_fast ``final/lir.def``      2b6c3016a0db69af          r16, r17
lir_fast_eco ``final/lir.v``    afd17d31e4a3d746          r20
lir_fast_eco ``final/lir.def``  fe40419e1547a160          r20
==============================  ========================  ================

2. Verdicts
===========

The verdict lines of the four sign-off runs were::

    SIGNOFF PASS lir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lir_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lir_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lir_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

All four ran with the release bars and nothing pending, and ``record``
passed on each. On ``lir_fast_eco``, ``frozen`` compared base layers,
outline, pins, pin order, clock tree and the layers V5 to V9 with the
grade's DEF that the same run had built, and found no change; the goals
held (cells added 0 of at most 0, nets rerouted 69 of at most 75). The own
checks passed on the four layouts, and on the sweep change's the instance
list held its spares to 42 of at most 44. The whole ``make signoff`` took
81 minutes. ``runs/excerpts/release_1_2.txt`` holds the verdicts, figures
and own checks, and ``runs/excerpts/release_1_2_lir_fast_eco.txt`` the
whole run of the changed grade.

The main figures are given in the following table.

==========================  ===========  ===========  ===========  ============
Figure                      lir          lir_eco      lir_fast     lir_fast_eco
==========================  ===========  ===========  ===========  ============
clock period                909 ps       909 ps       769 ps       769 ps
bench lookup rate           990.1 M/s    990.1 M/s    1,170.3 M/s  1,170.3 M/s
bench latency               29 cycles    29 cycles    29 cycles    29 cycles
setup slack, worst          +126.5 ps    +126.5 ps    +77.6 ps     +78.4 ps
hold slack, worst           +3.8 ps      +3.8 ps      +11.6 ps     +11.7 ps
insertion, every leaf, SS   324.4 ps     324.4 ps     332.9 ps     340.1 ps
skew, every leaf, SS        43.5 ps      43.4 ps      43.3 ps      44.8 ps
power, workload, TT         80.26 mW     80.26 mW     94.86 mW     94.86 mW
synthesized cells           17,231       17,356       17,287       17,324
==========================  ===========  ===========  ===========  ============

The power and the drop rest on the SRAMs' typical-only models and are
estimates. CI passed on a clean clone of commit dc88e02 with an empty home
folder (17 steps, 9 minutes); the commits after it change the README only.
