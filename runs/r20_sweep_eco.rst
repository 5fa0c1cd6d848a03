===============================================
r20: Sweep change in metal on the 1.3 GHz grade
===============================================

1. Change
=========

The sweep change of release 1.2 (specification, section 11) was taken on
the grade's released layout, the DEF of run fast_r05 that ``make fast``
rebuilds to hash ``2b6c3016a0db``. ``make sweep`` maps the patched RTL onto
spare cells by the table ``flow/sweep/patch.tsv``, trims the wire of every
net that only loses a pin, routes the changed nets on M2 to M5 in a session
where every other net's wire is special wiring, and splices their wiring
back into the held DEF. From a clean ``build/fast_eco`` it takes about two
minutes at eight threads, and two builds gave the same final DEF
(``fe40419e1547``). The sign-off runs were fast_eco_r01 (all but the
record) and fast_eco_r02 (with ``--record``).

2. Attempts
===========

Three designs were routed and timed with the router's timer, which reads
setup about 60 ps below the sign-off's on this layout (+13.4 against
+77.6 ps before the change). Each trial took about a minute, so each
design's paths were read before the next.

=====  ============================================  ===================  =====================
Try    Design                                        Worst new path, SS   Cause
=====  ============================================  ===================  =====================
1      index from the update engine's next-state     slot index -26.6     the next state arrives at
       nets, sweep take in one AO21                  ps, clock gate       840 ps and the take
                                                     enable -191.6 ps     crosses the channel
                                                                          twice
2      incrementer on the update engine's prefix     -276.9 ps,           those prefix terms
       terms, ``tok_taken`` brought up from ROOT     -328.9 ps            loop through ROOT
                                                                          (arrive at 920 ps)
3      own prefix terms from the index registers,    +90.0 ps (slot       kept
       ``sweep_taken`` and three copies in spare     index), +48.4 ps
       flops, clock gate open in the sweep           (take)
=====  ============================================  ===================  =====================

Design 1 used the RTL of commit 51aee2f, design 2 that of fdc3b0d, and
design 3 that of 159a702, which adds ``sweep_taken`` and opens the slot
register's clock gate while the sweep runs. The third design went through
seven routed trials. The first three moved ``tok_taken`` to the last gate
of each carry and the slot enable off the take. The next two showed that
new loads on the outputs of ``tok_index[1]`` and on the lookup flag's
buffer slowed ROOT's own paths (slot register bit 4, from +14.3 to -40.0
ps), which the copies in spare flops cured. One table error, a NAND2 given
to two functions, left two nets with a single pin; ``patch.tcl`` now
refuses a pin given twice. Design 3 met every endpoint without a repair, so
no spare cell beyond the patch and no fallback was needed.

3. Result
=========

The 42 spare cells in service (groups A1, A2, A3 and north1) and the 69
nets rerouted are listed with their pins and wire by layer in
``build/fast_eco/reports/instances.txt`` (``make sweep-report``). The
grade's figures against the change's are given in the following table.

=================================  ====================  ====================
Figure                             lir_fast, fast_r05    lir_fast_eco, r02
=================================  ====================  ====================
Setup, func, SS (sign-off)         +77.6 ps              +78.4 ps
Hold, FF (sign-off)                +11.6 ps              +11.7 ps
Cells, placed                      28,452                28,452
Cells added, removed, moved        (grade)               0, 0, 0
Nets rerouted (goal at most 75)                          69
Spare cells in service (at most                          42
44)
Insertion, skew of clk (SS)        332.9 ps, 43.3 ps     340.1 ps, 44.8 ps
SLVT share                         15.8%                 15.8%
IR drop, VDD and VSS (estimate)    1.56%, 1.34%          1.56%, 1.34%
Power on the workload (estimate)   94.9 mW               94.9 mW
=================================  ====================  ====================

The insertion grew by 7.2 ps with the tree unchanged, because the new
wires add coupling to the clock nets near them. The paths into the
change's endpoints, on the router's timer with its sign-off aim, are given
in the following table (``build/fast_eco/reports/paths.txt``).

=====================================  ==========  ==========  ==========  ==========
Endpoints (worst)                      SS setup    SS setup    FF hold     FF hold
                                       before      after       before      after
=====================================  ==========  ==========  ==========  ==========
slot register, index bits              +251.9 ps   +90.0 ps    +29.9 ps    +20.2 ps
``tok_index`` registers                +93.4 ps    +81.7 ps    +27.9 ps    +21.7 ps
take: ``tok_taken``, ``token_q``,      +242.5 ps   +48.4 ps    +44.0 ps    +40.4 ps
``sweep_taken``
slot register's clock gate enable      +169.2 ps   +96.2 ps    +116.8 ps   +121.8 ps
copies of ``tok_index[1:0]``, lookup               +8.4 ps                 +15.1 ps
input register (``lookup``)            +116.8 ps   +38.2 ps
whole block                            +13.4 ps    +2.7 ps     +0.9 ps     +1.6 ps
=====================================  ==========  ==========  ==========  ==========

In shift mode at FF the new endpoints keep +14.9 ps of hold (the copies)
and more, and the block +0.0 ps against -0.8 ps before, on the same timer;
the sign-off's hold in both modes passed.

4. Checks
=========

``signoff run signoff/lir_fast_eco.toml`` passed every check but the
record in fast_eco_r01 (29 passed, record failed for want of a row), among
them ``frozen`` with no change to base layers, outline, pins, pin order,
clock tree and the layers V5 to V9, equivalence and RTL comparison with
the patched RTL (the three copies and ``sweep_taken`` proved), DRC with no
violation, slack, electrical and IR drop. ``make sweep-checks`` passed
every own check: clock insertion and skew over all 6,669 clock pins, SLVT
share, utilization, floorplan rules with 42 spares in service, both modes'
constraints, the four-state reset check on the RTL and the final netlist,
and scan shift through all eight chains. ``make sweep-checks-fails`` shows
the floorplan check failing when the spares in service are not named, and
the instance list failing on goals one under its figures.

5. Not checked
==============

Crosstalk is not judged by any check here. The new wires toggle during the
sweep beside the paths of levels 0 and 1; the sign-off counts their
coupling capacitance but not its delay change. The router's timer was used
to choose the design, and the copy of the lookup flag keeps only +8.4 ps
on it. No gate-level run of the new bench phases was made outside the
sign-off's netlist simulation, and no bench run releases ``rst_n`` inside
the reset synchronizer's recovery window.
