=====================================
r04: Placement aimed at sign-off
=====================================

1. Run
======

The placed design of r03 was timed again with the layout tool's sign-off aim,
which counts coupling and slow stages as sign-off reads them. The worst path
moved from -13 ps to -438 ps::

    u_merge.out_ctx[7]$_DFF_P_/D   839.4  1276.9  -437.5 (VIOLATED)
    u_merge.out_ctx[10]$_DFF_P_/D  841.2  1225.0  -383.8 (VIOLATED)
    u_root.slot_q[4]$_DFF_P_/D     849.7  1216.8  -367.1 (VIOLATED)

2. Cause
========

The failing paths end in wide selects driven by weak cells with slow edges,
which coupling delays most. The select of the merge stage (from
``u_level7.p_token``) reaches 64 bits of context through an AND3x1 with a
241 ps slew. The root stage reads the 64-entry root table by the port field
of the key, through 11 levels of logic.

3. Fix
======

The aim is now set in both placement stages, so the timing-driven placer and
repair see these paths, and the placement stage runs setup repair before
legalization.

The following table gives the placed timing under the aim.

===================== ============ ============ ============
Figure                Plain repair Aimed placer With repair
===================== ============ ============ ============
WNS                   -437.5 ps    -179.7 ps    +6.3 ps
TNS                   -23596 ps    -2618 ps     0 ps
Cells                 19,358       20,293       20,245
SLVT share            not kept     6.0 %        8.2 %
===================== ============ ============ ============

4. Not checked
==============

The aim is the layout tool's forecast; sign-off's own timing after the clock
tree and extraction has not been run.
