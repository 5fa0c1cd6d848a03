=====================================================
r39: Release 1.7
=====================================================

At the beginning of a session a clean clone of commit e9a487c, the landed
head whose nine layouts were closed, ran ``make signoff`` once, with
``build/`` a link to an empty folder and no other run on the machine. It
started at 18:49:48 and ended at 23:22:39 (4 h 32 min 51 s). No stage or
setting was changed during the run and it was not restarted.

Builds
======

The nine databases were built from committed files one after another at
eight threads in 55 minutes (18:49:48 to about 19:45). Each of the
eighteen final netlists and DEFs has the hash that the README gives, so the
eight databases of release 1.6 rebuilt bit for bit as released, and
``lir_compact_wide_fast`` as in run wf_r01 (the fourth build of it with one
hash).

Sign-off
========

The sign-off then ran in the three lanes of ``make signoff``: lane A
(``lir``, ``lir_fast``, ``lir_eco_sweep``, ``lir_compact_lp``,
``lir_compact_wide_fast``) and lane B (``lir_eco``, ``lir_fast_eco``,
``lir_compact``, ``lir_compact_wide``) of whole runs with ``--release`` at
six threads each, and lane C of the three peak configurations with ``--only
power,ir`` at three threads, each of these with its own ``--out``, beside
the own checks. Every configuration's verdict is given in the following table.

=============================  ========================================
Configuration                  Verdict
=============================  ========================================
lir                            SIGNOFF PASS, 29 checks
lir_eco                        SIGNOFF PASS, 30 checks
lir_fast                       SIGNOFF PASS, 30 checks
lir_fast_eco                   SIGNOFF PASS, 30 checks
lir_eco_sweep                  SIGNOFF PASS, 30 checks
lir_compact                    SIGNOFF PASS, 30 checks
lir_compact_lp                 SIGNOFF PASS, 30 checks
lir_compact_wide               SIGNOFF PASS, 30 checks
lir_compact_wide_fast          SIGNOFF PASS, 30 checks (frozen 3 of
                               3, goals 7 of 7, record 18 of 18)
lir_compact_lp_peak            power 4 of 4 and ir 2 of 2 passed
                               (``--only``): 76.31 mW, drop 1.24% VDD,
                               1.11% VSS
lir_compact_wide_peak          power 4 of 4 and ir 2 of 2 passed: 70.16
                               mW, drop 1.10% VDD, 1.23% VSS
lir_compact_wide_fast_peak     power 4 of 4 and ir 2 of 2 passed: 83.38
                               mW, drop 1.47% VDD, 1.50% VSS
=============================  ========================================

Nothing was pending on any configuration; each whole run lists antenna,
rebuilt, levels and faults as not applicable, and ``lir`` frozen too, as
in run r34. The peak configurations' verdict lines are ``SIGNOFF PARTIAL
... (not signed off): 2 passed; not run: ...``, which ``make signoff``
requires of a run with ``--only power,ir``.

Lane times
==========

Each lane ran its configurations one after another; the times are those
of each log's last line, from the start of the sign-off at 19:45.

====  ================================================================  ========
Lane  Configurations, minutes each                                      Ended
====  ================================================================  ========
A     lir 43, lir_fast 46, lir_eco_sweep 38, lir_compact_lp 46,         23:22
      lir_compact_wide_fast 43
B     lir_eco 46, lir_fast_eco 45, lir_compact 34, lir_compact_wide 48  22:38
C     lir_compact_lp_peak 17, lir_compact_wide_peak 15,                 20:32
      lir_compact_wide_fast_peak 15
====  ================================================================  ========

Lane C ended after 47 minutes and lane B 44 minutes before lane A, so the
grade's whole run ran alone for its last 44 minutes. Moving one whole run
into lane C after the peak configurations would end the sign-off about 40
minutes earlier; it has not been tried.

Memory
======

A logger of the machine's used memory (``free -m``, once a minute) ran
beside the run. Used memory peaked at 35,057 MB at 19:51, when the
three lanes and the own checks ran together, at most 32,873 MB
with the two lanes of whole runs alone and 14,674 MB with one whole run,
of 48,330 MB. No run was killed.

Own checks
==========

Every own check passed on each of the nine layouts, in 10 minutes beside
the lanes: clock insertion and skew, Vt share, utilization, floorplan, both
modes' constraints, the four-state reset check (with ``test_mode`` at 1
too on the four compact databases) and scan shift, the checks of the three
changes (``eco-checks``, ``sweep-checks``, ``eco-sweep-checks``), and the
three peak windows (``lp-peak-window``, ``wide-peak-window``,
``wide-fast-peak-window``). After the lanes the sweep change's instance
list on ``lir_eco_sweep`` matched its sign-off run.

Result
======

``make signoff`` ended with ``signed off: SIGNOFF PASS on every
configuration and every own check passed on each``. The excerpt of its log
is ``runs/excerpts/release_1_7.txt`` (``flow/release_excerpt.py``).

The release run's figures equal those of the runs that the README names
for each database: worst setup at SS and hold at FF, power on the workload,
standard cell area and synthesized cells, given in the following table from
each run's ``report.json``.

=====================  ===========  ==========  ==========  ===========  =======
Configuration          Setup, SS    Hold, FF    Power       Cell area    Cells
=====================  ===========  ==========  ==========  ===========  =======
lir                    +126.5 ps    +3.8 ps     80.26 mW    4,321.0 um2  17,231
lir_eco                +126.5 ps    +3.8 ps     80.26 mW    4,350.9 um2  17,356
lir_fast               +77.6 ps     +11.6 ps    94.86 mW    4,520.7 um2  17,287
lir_fast_eco           +78.4 ps     +11.7 ps    94.86 mW    4,520.7 um2  17,324
lir_eco_sweep          +126.5 ps    +4.35 ps    80.27 mW    4,354.1 um2  17,326
lir_compact            +104.7 ps    +12.1 ps    81.63 mW    4,408.0 um2  17,326
lir_compact_lp         +157.5 ps    +13.7 ps    34.46 mW    4,343.7 um2  17,347
lir_compact_wide       +103.9 ps    +8.4 ps     29.72 mW    4,411.8 um2  17,394
lir_compact_wide_fast  +107.9 ps    +4.35 ps    35.24 mW    4,553.1 um2  17,356
=====================  ===========  ==========  ==========  ===========  =======

Every figure of ``runs/signoff.csv`` is the same in this run but for the
row of ``lir``, which its first recorded run (run record r10, before the
closure of run record r12) wrote: its power (80.58 mW), cell area, cells
and wire length differ from this run's by 0.2 to 1.9%, within the 2% by
which the sign-off's record check compares them (run record r14), and the
README gives the figures of run full_r12b, which this run repeats.

Not run here: CI (run record r37 timed it on an idle machine; the release
commit's CI runs on the landed commit).
