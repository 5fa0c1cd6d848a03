==================================
r23: Release 1.3, five databases
==================================

1. Run
======

A clean clone of commit 2e929ce, beside the locked limits, ran
``make signoff`` at eight threads in 84.5 minutes. It built the five
databases from committed files, ran the sign-off command with
``--release`` on each configuration and every own check on each layout.
The run's verdicts are given in the following table
(``runs/excerpts/release_1_3.txt``).

==================  ==========================  ===========  ==========
Configuration       Verdict                     Setup, SS    Hold, FF
==================  ==========================  ===========  ==========
``lir``             SIGNOFF PASS, 29 checks     +126.5 ps    +3.8 ps
``lir_eco``         SIGNOFF PASS, 30 checks     +126.5 ps    +3.8 ps
``lir_fast``        SIGNOFF PASS, 30 checks     +77.6 ps     +11.6 ps
``lir_fast_eco``    SIGNOFF PASS, 30 checks     +78.4 ps     +11.7 ps
``lir_eco_sweep``   SIGNOFF PASS, 30 checks     +126.5 ps    +4.4 ps
==================  ==========================  ===========  ==========

Nothing was pending, and ``frozen``, the goals and the record passed on
every configuration that has them. The own checks passed on each layout,
among them ``make eco-sweep-checks`` (clock insertion 324.4 ps and skew
43.4 ps over 6,584 clock pins, SLVT 8.1%, utilization 53.5%, floorplan and
scan rules, both modes, the reset check with ``test_mode`` at 0 and at 1,
scan shift through all eight chains) and the instance list's comparison
with the frozen check of this run.

2. Hashes
=========

Every final netlist and DEF rebuilt to the hash that the README gives,
``lir_eco_sweep`` among them (``lir.def`` ``3e12630dbca6``, ``lir.v``
``8bb21c910d5e``), so ``lir``, ``lir_eco``, ``lir_fast`` and
``lir_fast_eco`` are bit for bit as released.

3. Not run
==========

CI ran separately, on a clean clone of the same commit with an empty
HOME: 21 steps passed in 8 minutes. Crosstalk and the other limits listed
in the README were not judged by this run.
