==========================================
r11: Clock trunk at its non-default rule
==========================================

1. Cause
========

Run r10 signed off, but the trunk of the clock tree, which the plan routes
on M6 and M7 under a non-default rule, was written at default width. The
rule asked for twice the default width, 0.064 um, which is not in the width
table of M6 and M7 (0.032, 0.16, 0.288 um and up), and the router said so::

    [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and are
    written as taper, without the rule's spacing ...

2. Fix
======

The rule now takes 0.16 um, the least wide width, at 0.072 um spacing, and
names every layer so that pin wires keep the default width. Of 2,930 um of
rule wire, 0.18 um stays tapered next to pins. The layout of commit 8b48c80
was built, saved and given to the whole sign-off command (``full_r11``)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on the same build (clock 317.7 ps and 52.9 ps, SLVT
9.0%, utilization 53.6%, four-state reset check and scan shift on the final
netlist, floorplan and modes). The figures before and after are given in the
following table.

=========================  ==============  ==============
Figure                     r10             r11
=========================  ==============  ==============
setup slack, SS            +149.2 ps       +145.7 ps
hold slack, FF             +12.1 ps        +10.1 ps
own check insertion, SS    317.3 ps        317.7 ps
own check skew, SS         41.1 ps         52.9 ps
sign-off clock skew        75.3 ps         79.8 ps
static IR drop, worst      2.86 %          2.97 %
power                      80.6 mW         80.6 mW
cells placed               27,377          27,208
=========================  ==============  ==============

3. Notes
========

The wider trunk reaches the east taps earlier, and the delay buffers that
balance the taps are sized from placement estimates that do not see the
rule, so skew grew by about 12 ps. The sign-off command's skew figure is
not one of its checks; the specification's 80 ps is judged by the own clock
check. The IR drop is 0.03 points under its limit, on the SRAMs'
typical-only Liberty, and is an estimate.
