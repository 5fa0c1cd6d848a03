=====================================================
r34: Release 1.6
=====================================================

A clean clone of commit f1a393c ran ``make signoff``. It
built the eight databases from committed files in 49 minutes, while CI
shared the machine,, and the sixteen final netlists and DEFs gave the
README's hashes, the seven released databases' as released and
``lir_compact_wide``'s as in run wide_r03, so two builds of the derivative
give one hash. The sign-off of the configurations then ran one after
another. ``signoff/lir.toml`` passed (29 checks) but took 35 minutes, where
release 1.5 took about 15 per configuration, so seven more would have
ended the run past the session's limit. The run was stopped, and ``make
signoff`` was changed to sign off the configurations side by side (commit
bc28879, four at a time). The clone was brought to that commit and ran
``make signoff`` again; its stamps found every database as built and no
layout stage ran. Four side by side ran out of memory, and the machine
killed three of the runs (``Out of memory: Killed process ... (python3)``,
6.6 to 9.0 GB each). That run was stopped too, ``make signoff`` was changed
to two lanes at six threads beside the own checks (commit 0bf3239), and the
clone, brought to that commit, ran ``make signoff`` a third time, again
with no layout stage run. The commits between f1a393c and 0bf3239 change
documents, CI, the peak window's trace target and ``mk/signoff.mk`` only.

The third ``make signoff`` ended with ``signed off: SIGNOFF PASS on every
configuration and every own check passed on each`` after 163 minutes. The
sign-off with ``--release`` passed on every configuration, with nothing
pending, as the following table gives.

======================  ========================================
Configuration           Verdict
======================  ========================================
lir                     SIGNOFF PASS, 29 checks
lir_eco                 SIGNOFF PASS, 30 checks
lir_fast                SIGNOFF PASS, 30 checks
lir_fast_eco            SIGNOFF PASS, 30 checks
lir_eco_sweep           SIGNOFF PASS, 30 checks
lir_compact             SIGNOFF PASS, 30 checks
lir_compact_lp          SIGNOFF PASS, 30 checks
lir_compact_wide        SIGNOFF PASS, 30 checks
lir_compact_lp_peak     power and ir passed (``--only``), 76.31 mW,
                        drop 1.24% VDD, 1.11% VSS
lir_compact_wide_peak   power and ir passed (``--only``), 70.16 mW,
                        drop 1.10% VDD, 1.23% VSS
======================  ========================================

Every own check passed on each layout, beside the sign-off lanes (8
minutes in all), and the sweep change's instance list matched its
sign-off run after the lanes ended. Each configuration's sign-off
took 40 to 45 minutes in a lane, so the two lanes ended after about two
and a half hours. The excerpt of the log is ``runs/excerpts/release_1_6.txt``.

Not run here: CI on an idle machine (CI passed on a clean clone of commit
27bb7c7, 36 steps in 31 minutes while this run's builds shared the
machine).
