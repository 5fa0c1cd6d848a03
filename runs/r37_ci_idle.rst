==========================================
r37: CI on an idle machine
==========================================

``.ci/run`` ran on a clean clone of commit ce65edf with an empty HOME and
``build/`` a link to an empty folder, twice.

==========  ==================================================  ============  =============
Run         Machine                                             Wall time     Steps
==========  ==================================================  ============  =============
ci17a       shared: three sign-off runs of the configurations   20 min 16 s   42 passed,
            were started by mistake in the work tree (a dry                   0 failed
            run of ``make signoff`` runs its recipe, which
            calls make) and ran beside it for 30 minutes
            until they were stopped
ci17b       idle: no other run on the machine                   18 min 14 s   42 passed,
                                                                              0 failed
==========  ==================================================  ============  =============

In ci17b ``make ci`` took 1,095 s: the patched sources 69 s, then the
three groups side by side, the 1.1 GHz block's steps 525 s, the late and
sweep changes with the compact derivative 967 s, and the derivatives with
gated macros 1,026 s. The longest steps were the
function group of the sign-off with mutants on the closed block (236 s)
and on the late change (262 s), and the early sign-off of each placed
design (148 to 150 s).

CI stays within the requirements' aim of 20 minutes on an idle machine,
by 1 min 46 s. Release 1.6's CI (36 steps, two groups) took 31 minutes
while a release run shared the machine and was not timed idle.
