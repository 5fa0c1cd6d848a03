=====================================================================
r36: Layout and sign-off of lir_compact_wide_fast
=====================================================================

1. Build
========

The layout was built with the settings of commit caff061 (the floor
trial's arrangement with the macro clock lead at 0 ps, run record r35) in
``build/compact_wide_fast`` at eight threads: from synthesis to global
route in 4 min 42 s (trial wf_t1), then detailed route, fill, the routed
ECO, the leaf buffer stage, the final views and the GDS in 5 min 1 s.

===================================  ===========================================
Stage (router's aimed view)          Timing
===================================  ===========================================
Global route, after repair           setup +7.5 ps SS, hold +2.1 ps FF
Routed, extracted                    setup +45.7 ps SS, hold -9.9 ps FF
After the routed ECO stage           setup +22.7 ps SS, hold +2.5 ps FF
After the leaf buffer stage          setup -7.1 ps SS, hold -0.9 ps FF
===================================  ===========================================

The router reported no violation after detailed routing and after the
leaf buffer stage's route.

2. Leaf buffer stage, tried alone
=================================

The stage of section 15.6 of the specification sized all 479 BUFx12f
leaves down (474 BUFx4f, 5 BUFx6f) and routed 689 nets again; the worst
leaf clock pin slew is 69.6 ps at SS. In the router's aimed view, which
keeps a margin for switching neighbours, it took setup at SS from +22.7 to
-7.1 ps: the three failing paths run from the control unit's staging flops
into the level 0 and level 2 macros (``wd_in``), whose launching leaves
became smaller and later. The same layout without the stage was built in
``build/cwf_nl`` (``GRADE_STAGES`` empty), on commit d8e94ff with make
file and peak-window changes uncommitted that no layout stage reads, as was
run wf_leaves_slack.

==============================  ======================  ======================
Item                            with the stage          without (cwf_nl)
==============================  ======================  ======================
Router's view, setup / hold     -7.1 / -0.9 ps          +22.7 / +2.5 ps
Sign-off slack, setup / hold    +107.9 / +4.35 ps       not run
Cells in the utilization check  4,553.1 um2             4,622.7 um2
Cell area goal                  at most 4,584 um2       at most 4,584 um2
==============================  ======================  ======================

``signoff run --only slack,electrical`` on the layout with the stage
(run wf_leaves_slack, 8 min 47 s) passed 42 of 42 slack items and 13 of
13 electrical items, with setup +107.9 ps and hold +4.35 ps. The layout
without the stage would miss the cell area goal in the utilization check's
count, and the whole sign-off passed with the stage (section 3), so the
stage was kept. Its power saving was not measured on this grade.

3. Sign-off
===========

Run wf_r01: ``signoff run signoff/lir_compact_wide_fast.toml --record -j
8`` on commit e630fec, 35 min 10 s, SIGNOFF PASS, 29 checks passed; not
applicable: antenna (the kit has no antenna rules), rebuilt, levels,
faults, record (its row written to ``runs/signoff.csv``). Among them:
frozen 3 of 3 (outline, pins and pin order against ``lir_compact_wide``'s
final DEF), bench 16 of 16, gatesim 24 of 24 (the locked testbench on the
synthesized and final netlists at 769 ps), equiv 6 of 6, mutants 2 of 2,
coverage 3 of 3, slack 42 of 42, goals 7 of 7.

=================================  ==========================================
Figure                             wf_r01
=================================  ==========================================
Setup, ``func``, SS                +107.9 ps, ``in_desc[89]`` to
                                   ``u_ingress.key[23]``
Hold, ``func``, FF                 +4.35 ps, ``u_level5.p_slot[78]`` to
                                   ``u_level6.r_prio[1][0]`` (SI)
Power on the workload, TT          35.24 mW (at most 41.4)
Cell area                          4,553.1 um2 (goal at most 4,584)
Latency, lookup rate               29 cycles, 1,170.35 M/s
Synthesized cells                  17,356 (at most 34,600)
Die                                55,630 um2, 1.3246
Static drop on the workload        1.22% VDD, 1.22% VSS
=================================  ==========================================

The peak configuration ran ``signoff run
signoff/lir_compact_wide_fast_peak.toml --only power,ir -j 4`` on the same
layout beside wf_r01 (run wf_peak_r01, 16 min 41 s): power 4 of 4 and ir 2
of 2 passed, 83.38 mW in the window of 146,300 to 153,221 ns, of which
64.17 mW in macros, drop 1.47% on VDD and 1.50% on VSS against 3%.

4. Power
========

``flow/power_table.py build/signoff/wf_r01 --macros 13``:

=================  ===========================  ===========================
Group              lir_compact_wide, wide_r03   lir_compact_wide_fast, wf_r01
=================  ===========================  ===========================
SRAM macros        15.98 mW                     18.61 mW
Clock network      4.78 mW                      5.91 mW
Registers          6.53 mW                      7.75 mW
Other logic        2.42 mW                      2.97 mW
Total              29.72 mW                     35.24 mW
Leakage, part      1.72 mW                      1.76 mW
=================  ===========================  ===========================

The dynamic groups scale with the clock (909 / 769 = 1.18): the total is
1.186 times the derivative's, and the plan's estimate was about 35.5 mW.

5. Own checks
=============

On the final layout (``make GRADE=compact_wide_fast ...``), every check
passed: clock insertion 307.9 ps and skew 41.2 ps over 6,662 register and
macro clock pins (worst of SS, TT and FF); SLVT 17.9% of 29,202 cells;
utilization 61.8% (from 60% planned, at most 63%); the floorplan check's
ten groups, the grade's columns, order and orientation among them; both
modes' constraints; the reset check with ``test_mode`` at 0 and at 1 on
the RTL and the final netlist; scan shift through every chain (950 x 6,
946 and 84 flops). The bad inputs of the clock check (trunk and one macro
clock net at fifty times their resistance) and of the floorplan check
(the derivative's bad placements) each failed, as they must, with their
logs beside them. The peak window check passed and failed on the window
moved by half a frame.

6. Memory of one sign-off run
=============================

The machine's used memory was sampled every ten seconds during wf_r01 and
wf_peak_r01. The largest single process held 8.6 GB (``/usr/bin/time``).

======================================  ===================
Period                                  Most memory used
======================================  ===================
Both runs (minutes 0 to 16)             21.5 GB
wf_r01 alone, eight threads             15.0 GB
======================================  ===================

So a whole run needs about 15 GB at its peak and a power and drop run
about 6 to 8 GB, of the machine's 47 GB. In release 1.6 four whole runs
side by side ran out of memory, and three whole runs starting together
would reach their peaks together at about 45 GB. ``make signoff`` runs
two lanes of whole runs and a third lane of the three peak
configurations (about 38 GB at most).

7. Frozen die and pins of the compact derivatives
=================================================

Release 1.6's configurations of ``lir_compact_lp`` and
``lir_compact_wide`` held their pin order alone against their parents'
final DEFs. ``signoff run --only frozen`` was run on the release run's
builds (the clean clone of r34, bit for bit the released layouts) with
``outline``, ``pins`` and ``pin_order`` kept, each with its own ``--out``:

=====================================  ==========================================
Configuration, start                   Result
=====================================  ==========================================
``lir_compact_lp``, ``lir_compact``'s  PASS, 3 of 3 items, 0 changes each
final DEF
``lir_compact_wide``, the copy of      PASS, 3 of 3 items, 0 changes each
``lir_compact_lp``'s final DEF
without its half macros
``lir_compact`` as released (pin       PASS, 1 of 1 item
order against ``lir_eco_sweep``)
``lir_compact`` with all three         FAIL, 1 of 3: outline (die 291.168 x
(for information)                      219.510 against 271.458 x 204.930 um) and
                                       293 pins differ, as the outline is
                                       smaller by design
=====================================  ==========================================

Both derivatives' configurations now keep all three; their layouts and
hashes are unchanged, as only the sign-off configurations changed.
``lir_compact`` keeps the pin order alone.

8. Two builds
=============

A clean clone of commit 869361b ran ``make compact-wide-fast`` (build
b2) from committed files at eight threads. It ended in 11 min 30 s with
the final netlist and DEF at the hashes of the layout that wf_r01 signed
off (``lir.v`` e953c7a49f56..., ``lir.def`` ecc233d0553c...), so two
builds give one hash at eight threads.

9. Not checked
==============

The leaf buffer stage's power saving on this grade and a sign-off of the
layout without it were not run. The figures rest on typical-only macro
models and are estimates where they touch the macros. Crosstalk is not
judged.
