================================
r26: Release 1.4, six databases
================================

1. Run
======

A clean clone of commit b4b7619, beside the locked limits, ran
``make signoff`` at eight threads in 110.1 minutes, while CI ran on a
second clean clone for its first ten minutes. It built the six databases
from committed files, ran the sign-off command with ``--release`` on each
configuration and every own check on each layout. The run's verdicts are
given in the following table (``runs/excerpts/release_1_4.txt``).

==================  ==========================  ===========  ==========
Configuration       Verdict                     Setup, SS    Hold, FF
==================  ==========================  ===========  ==========
``lir``             SIGNOFF PASS, 29 checks     +126.5 ps    +3.8 ps
``lir_eco``         SIGNOFF PASS, 30 checks     +126.5 ps    +3.8 ps
``lir_fast``        SIGNOFF PASS, 30 checks     +77.6 ps     +11.6 ps
``lir_fast_eco``    SIGNOFF PASS, 30 checks     +78.4 ps     +11.7 ps
``lir_eco_sweep``   SIGNOFF PASS, 30 checks     +126.5 ps    +4.4 ps
``lir_compact``     SIGNOFF PASS, 30 checks     +104.7 ps    +12.1 ps
==================  ==========================  ===========  ==========

Nothing was pending, and ``frozen``, the goals and the record passed on
every configuration that has them. On ``lir_compact`` the goals read die
area 55,630 um2 (at most 55,850), width to height 1.3246 (1.32 to 1.335)
and cell area 4,408.0 um2 (at most 4,428), and ``frozen`` found no change
of pin order against ``lir_eco_sweep``. The own checks passed on each
layout. On ``lir_compact`` they gave clock insertion 315.2 ps and skew
50.9 ps over 6,670 clock pins, SLVT 11.0%, utilization 61.7% (at most 63%),
every floorplan and scan rule with the spare groups at their sites, both
modes, the reset check with ``test_mode`` at 0 and at 1, and scan shift
through all eight chains (950 flops on each of six ``clk`` chains, 946 on
the seventh and 84 on ``apb_clk``).

2. Hashes
=========

Every final netlist and DEF rebuilt to the hash that the README gives,
``lir_compact`` among them (``lir.def`` ``b9338ee8ff7e``, ``lir.v``
``561a9f205c70``), so the five databases of release 1.3 are bit for bit
as released.

3. Not run
==========

CI ran on a clean clone of the same commit with an empty HOME: 25 steps
passed in about ten minutes. The commits after b4b7619 change documents
and records only. Crosstalk and the other limits listed in the README were
not judged by this run.
