=====================================================
r42: Release 1.8, one release run
=====================================================

A clean clone of commit 16d68c8 in a folder beside the project, with
``build/`` a link to an empty folder, ran ``make signoff`` once, from
22:54:56 to 01:03:17 (2 h 8 min 21 s), with no other sign-off or layout run on the machine (two
pictures were drawn from the working build at 22:58). No stage or setting
was changed during the run and it was not restarted. Commit 16d68c8 differs
from the commit of run r41's second ``make signoff`` (704b9cb) only in the
release record, the excerpt tool's ERROR lines and the free-space check of
CI, none of which a build or a sign-off run reads.

Builds
======

The nine databases were built from committed files one after another at
eight threads in 26.5 minutes (22:54:56 to 23:21:31). Each of the eighteen
final netlists and DEFs has the hash that the README gives, so every
database of release 1.8 has now been built three times with one hash (the
working build of run record r41, the release clone of r41 and this one).

Sign-off
========

The sign-off then ran in the three lanes of ``make signoff`` from 23:21:31:
lane A (``lir``, ``lir_fast``, ``lir_eco_sweep``, ``lir_compact_lp``,
``lir_compact_wide_fast``) and lane B (``lir_eco``, ``lir_fast_eco``,
``lir_compact``, ``lir_compact_wide``) of whole runs with ``--release`` at
six threads each, and lane C of the three peak configurations with ``--only
power,ir`` at three threads, each with its own ``--out``, beside the own
checks. Every configuration's verdict is given in the following table.

=============================  ====================================  ==========================================
Configuration                  Verdict (``--release``)               Figures
=============================  ====================================  ==========================================
lir                            SIGNOFF PASS, 30 checks, lock 3 of 3  setup +126.6 ps, hold +3.83 ps, 80.26 mW
lir_eco                        SIGNOFF PASS, 30 checks, lock 2 of 2  setup +126.7 ps, hold +3.83 ps, 80.27 mW
lir_eco_sweep                  SIGNOFF PASS, 30 checks, lock 2 of 2  setup +128.1 ps, hold +4.35 ps, 80.27 mW
lir_compact                    SIGNOFF PASS, 30 checks, lock 3 of 3  setup +105.7 ps, hold +12.08 ps, 81.64 mW
lir_compact_lp                 SIGNOFF PASS, 30 checks, lock 3 of 3  setup +147.1 ps, hold +9.65 ps, 35.27 mW
lir_compact_wide               SIGNOFF PASS, 30 checks, lock 3 of 3  setup +140.0 ps, hold +4.48 ps, 30.01 mW
lir_fast                       SIGNOFF PASS, 30 checks, lock 3 of 3  setup +82.7 ps, hold +8.24 ps, 95.38 mW
lir_fast_eco                   SIGNOFF PASS, 30 checks, lock 2 of 2  setup +91.7 ps, hold +15.01 ps, 95.63 mW
lir_compact_wide_fast          SIGNOFF PASS, 30 checks, lock 3 of 3  setup +107.0 ps, hold +4.35 ps, 35.25 mW
lir_compact_lp_peak            power and ir passed (``--only``)      77.15 mW, drop 1.26% VDD, 1.03% VSS
lir_compact_wide_peak          power and ir passed                   70.52 mW, drop 1.18% VDD, 1.21% VSS
lir_compact_wide_fast_peak     power and ir passed                   83.39 mW, drop 1.47% VDD, 1.50% VSS
=============================  ====================================  ==========================================

Nothing was pending on any configuration; each whole run lists antenna,
rebuilt, levels and faults as not applicable. The peak configurations'
verdict lines are ``SIGNOFF PARTIAL ... (not signed off): 2 passed; not
run: ...``, which ``make signoff`` requires of a run with ``--only
power,ir``. Every own check passed on each layout (the ECO check targets of
the five ECOs, and clock, Vt, utilization, floorplan, modes, the four-state
reset checks and scan on the four new layouts), and the three peak windows
passed. The log's last line::

  signed off: SIGNOFF PASS on every configuration and every own check passed on each

Every figure of the whole runs (setup and hold slack, power and its
groups, synthesized and placed cells, cell area, timed and excepted
endpoints, drop on each rail) and of the own checks (clock insertion and
skew, SLVT share) equals that of run r41 on the same configuration, and
the peak figures equal r41's release run. The power and drop figures are
estimates (typical-only SRAM Liberty).

Lane times
==========

Each lane ran its configurations one after another; the times are those
of each log's last write.

====  ================================================================  ========
Lane  Configurations, minutes each                                      Ended
====  ================================================================  ========
A     lir 20, lir_fast 21, lir_eco_sweep 20, lir_compact_lp 19,         01:03
      lir_compact_wide_fast 22
B     lir_eco 21, lir_fast_eco 21, lir_compact 18, lir_compact_wide 20  00:42
C     lir_compact_lp_peak 7, lir_compact_wide_peak 7,                   23:42
      lir_compact_wide_fast_peak 7
====  ================================================================  ========

The own checks ended at 23:26. Used memory, sampled each minute, peaked
at 29.3 GB of 47 (00:25). The excerpt of the log is
``runs/excerpts/release_1_8_r42.txt`` (``flow/release_excerpt.py``), and the
rows ``r42_release_*`` of ``runs/runs.csv`` hold the figures.

Not run or open
===============

* The run was made once; its lanes are those of ``make signoff`` at eight
  build threads and six sign-off threads a lane, so its figures are
  those of that thread count.
* Every item listed open in the README's section Closed and open stays
  open; this run changes none of them but the release run in one
  invocation, which it gives.
