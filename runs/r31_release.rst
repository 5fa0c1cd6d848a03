==================================================
r31: Release 1.5
==================================================

A clean clone of commit 83c6ba8 ran ``make signoff`` at eight threads in
150 minutes. It built the seven databases from committed files, and the
fourteen final netlists and DEFs gave the README's hashes, the six
released databases' as released and ``lir_compact_lp``'s as in run lp_r03.
The sign-off with ``--release`` passed on every configuration, with
nothing pending, as the following table gives
(``runs/excerpts/release_1_5.txt``).

====================  ===================================
Configuration         Verdict
====================  ===================================
lir                   SIGNOFF PASS, 29 checks
lir_eco               SIGNOFF PASS, 30 checks
lir_fast              SIGNOFF PASS, 30 checks
lir_fast_eco          SIGNOFF PASS, 30 checks
lir_eco_sweep         SIGNOFF PASS, 30 checks
lir_compact           SIGNOFF PASS, 30 checks
lir_compact_lp        SIGNOFF PASS, 30 checks
lir_compact_lp_peak   power and ir passed (``--only``),
                      76.31 mW, drop 1.24% VDD, 1.11% VSS
====================  ===================================

Every own check passed on each layout, each heading of the excerpt with
its verdict line. The sign-off's gate-level runs of the testbench's
``core_reset`` run on the final netlists of ``lir_compact`` and
``lir_compact_lp`` gave READY at edge 2,564 on one idle slot in ten from
all four starts. CI passed on a clean clone of commit 70ad3b8 with an
empty HOME, 31 steps in 15.5 minutes while this run shared the machine.
