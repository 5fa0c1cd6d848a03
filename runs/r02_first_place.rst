============================
r02: First placement of lir
============================

1. Run
======

The complete RTL was synthesized and placed through all nine stages in 8 s.
Synthesis gave 17,336 cells with 6,570 registers, and the placed design met
timing in functional mode at SS with ideal clocks (WNS +19.3 ps, TNS 0). The
worst path was a crossing from the APB registers into the update engine under
its 909 ps bound.

2. Findings
===========

Synthesis keeps the modules, so the flattened names held '/' between levels.
The layout tool warned that 34,945 names of ports, cells or nets, such as
``u_control/_0713_``, held other signs than letters, digits and ``_ . $ [ ]``
(the message is kept in ``tools/logs/names.txt``).

Every stage now renames instances and nets with dots before it saves its
database, because sign-off's activity reader stops at '/'. The floorplan
stage also prints cells, flops and area by unit, which set the channel widths.

3. Not checked
==============

Hold, routing overflow and DRC are not measured at placement.
