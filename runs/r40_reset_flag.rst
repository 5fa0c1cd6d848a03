=====================================================
r40: The core-in-reset flag's path mended
=====================================================

1. Fault
========

In the released RTL the flag from ``u_core_flag`` passed through a second
two-flop synchronizer (``u_core_flag_sync``) before the bridge used it, so
the bridge first acted on a fall of ``rst_n`` at the third ``apb_clk`` edge
after it. The core leaves a short reset within two ``clk`` cycles and armed
as soon as it saw the request low. Two outcomes followed, both against
Bergerac-LIR Interface, sections 7 and 9: a STATUS write of 0x4 whose setup
phase the bridge took just after a short pulse was performed after the
reset and then ended with ``apb_pslverr``, so CORE_RESET read 0; and a read
whose acknowledge rose just before the fall completed normally at the third
edge after it.

The test of section 3 on the released flag path (the mend taken back, ``make
reset-flag-bench-released``) fails in all three runs, with 624 errors at
``apb_clk`` 5 ns, 701 at 10 ns and 227 at 2 ns, for example::

  ERROR: reset_flag: cycle 730 (663735 ps): STATUS write from idle, rst_n low at E0 + 100 ps for 50 ps: STATUS reads 0x00000000 after the pulse, CORE_RESET is 0
  lir_tb: DATA0 read                 width   50 ps  ........xxxxssssssss----

2. Mend
=======

The mend has three parts, in ``rtl/lir_control.sv``, ``rtl/lir_regfile.sv``
and ``rtl/lir_apb_bridge.sv`` (``eco/reset_flag/rtl.patch``):

* the bridge reads the flag through one ``apb_clk`` flop (``core_seen``), so
  its decisions see a fall from the second edge after it and it starts again
  from the fourth edge after the rise;
* the register file arms after its reset only once ``core_seen``, crossed to
  ``clk`` through ``lir_sync``, has read 0 and then 1 with the request low
  (new state ``C_ARMING``);
* a transfer that waits, for an old acknowledge to fall or for the APB
  side's own reset, at the edge where the bridge first sees the flag
  (``core_was_down`` holds the view of the edge before) is marked
  (``refuse_owed``, a flop without reset that falls with the select) and
  refused once the bridge is idle.

The mend was reached in steps, each judged by the test and the model. The
following table gives each step and what stopped it.

==============================================  ==================================================
Step                                            Outcome
==============================================  ==================================================
One-flop view, arming on a flop cleared by      passed at 5 and 10 ns; used flops with an
``rst_n`` and crossed by two more such flops    asynchronous clear outside the synchronizer
                                                wrappers, against the plan
One-flop view and arming on the view            passed at 5 and 10 ns; at ``apb_clk`` 2 ns a STATUS
(low, then high)                                write right behind a read waited for the read's
                                                acknowledge through the whole time the flag was
                                                seen and was served after the reset
Mark at every edge that sees the flag           passed the test at 2, 5 and 10 ns; the four-state
                                                reset check (locked bench) failed, because its
                                                first access starts as ``apb_rst_n`` rises with
                                                ``rst_n`` low for 0.5 ns more and was refused
Mark only at the first edge that sees the       test and reset check passed; the handshake model
flag, cleared by the APB reset                  found a transfer open at the fall served normally
                                                when that edge fell inside the APB side's own reset
Mark kept through the APB reset, falling with   test, reset checks and both model runs pass
the select (as committed)
==============================================  ==================================================

The bridge cannot tell a transfer that starts while it still sees the core
in reset, and then waits, from the power-up access, so such a transfer can
be served once the core is out of reset, also where ``rst_n`` falls again
meanwhile; the model holds this one exception and Interface section 9
states it. A transfer that the master opens at once after an APB reset
shorter than one ``apb_clk`` period, which dropped a marked transfer, keeps
the mark and ends with ``apb_pslverr``; a scratch copy of the model reaches
it, and section 9 states it too.

3. Test
=======

``eco/reset_flag/tb.patch`` adds ``+test=reset_flag`` and a plusarg for the
``apb_clk`` period to a copy of the frozen testbench. Each ``rst_n`` pulse is
placed from the edge E0 at which the setup phase is driven, 20 ps clear of
any clock edge. Every point starts from STATUS at 0x6.

=================================  ========================================  ==============================
Part                               Falls and widths                          Checked
=================================  ========================================  ==============================
STATUS write of 0x4, idle and      E0 + 100 ps in steps of 125 ps up to ten  the outcome by edge (normal
right behind a read                ``clk`` cycles after E1; 50, 380, 1300,   only before the fall or at
                                   2200 and 3000 ps                          the first two edges after it);
                                                                             CORE_RESET reads 1 after
                                                                             every pulse, READY in time
DATA0 read whose acknowledge       E0 + 200 ps in quarter periods up to one  ``apb_pslverr`` from the third
rises before the fall              period after the reference completion;    edge; data of a normal
                                   the same widths                           completion before the reset
=================================  ========================================  ==============================

``make reset-flag-bench`` passes at 5, 10 and 2 ns on the mended RTL (about
5 to 11 s a run). By hand the same binary also passed at 1.9, 2.5, 3, 7.5
and 20 ns with ``clk`` at 909 ps, and at 2, 5 and 10 ns with ``clk`` at
769 ps; ``make reset-flag-bench-derived`` passed on the RTL of
``lir_eco_sweep`` and ``lir_compact_wide``. Partial mends were run as probes:
without the first wait of the arming the test fails at 5 and 2 ns, without
the mark it passes at 5 ns and fails at 2 ns (which is why the 2 ns run is
in the list), and without the arming it fails at both. The mutant of run
record r15 that leaves ``u_core_flag.held`` without reset fails the test (31
errors at 5 ns). The frozen run list passes on the mended RTL (``make
bench``, 10 of 10), and so do the four-state reset checks with ``test_mode``
at 0 and 1.

4. Model
========

``model/murphi/lir_handshake.m`` now holds the flag path as built, both
resets any number of times and overlapping, and STATUS writes of 1 to
CORE_RESET (Protocol models, sections 1, 3.1 and 5). On a machine shared
with the sign-off runs, two threads:

=========================  ===============  ==============  ============
Run                        States           Rules fired     Time
=========================  ===============  ==============  ============
Handshake, safety          10,163,868       44,591,769      38 to 43 s
Handshake, liveness        11,280,318       48,064,380      140 to 153 s
Pipeline (unchanged)       1,833,373        7,259,659       70 s
=========================  ===============  ==============  ============

``make model`` passed in 282 s. ``make model-flag-fails`` passed in 11 s:
the released path (two flops, no arming, no mark) and the three partial
mends each stop on their own property.

5. Layouts
==========

The released layouts of ``lir``, ``lir_eco``, ``lir_eco_sweep``,
``lir_compact`` and ``lir_compact_wide_fast`` rebuilt from the released RTL
(the mend taken back) to the hashes that release 1.7 gives, and each takes
the mend as an ECO. The closed block's own flow places the pins of a new
layout by the netlist, and a new layout of the mended RTL, which passed
sign-off (setup +127.2 ps, hold +7.89 ps), moved 177 of them, so that
``lir_fast``'s frozen pins and pin order failed against it; the block is
therefore the released layout with the ECO of the mend. The late change
and the sweep change were tried first on a new layout of the mended closed
block: the late change's netlist update brought 152 cells (42 of them
inverters for the polarity of gates that the synthesis of the mended RTL
maps differently, even in unchanged modules) against its goal of 150, and
the sweep change's repair failed to place its hold buffers. They were
therefore kept as released and the mend taken as a second ECO.

=========================  ==============  ============================================
Database                   Method          Figures of the build
=========================  ==============  ============================================
``lir``                    ECO             23 cells (5 flops), 9 removed, 51 nets
                                           without wires, no hold buffer; a new layout
                                           placed 177 pins elsewhere
``lir_eco``                ECO             23 cells (5 flops), 7 removed, 50 nets
                                           without wires, no hold buffer
``lir_fast``               new layout      pins from the grade's table, as released
``lir_fast_eco``           new layout      the second layout, with the trunk rule off
                                           the nets below unit clock gates (section 6)
``lir_eco_sweep``          ECO             24 cells (5 flops), 7 removed, 55 nets
                                           without wires, no hold buffer
``lir_compact``            ECO             21 cells, 4 spare gates, 5 removed, 55 nets,
                                           2 hold buffers; the new layout had 4,443.6 um2
                                           of cells against the goal of 4,428
``lir_compact_lp``         new layout      4,420.0 um2 of cells (goal 4,428)
``lir_compact_wide``       new layout      4,370.8 um2 of cells (goal 4,428)
``lir_compact_wide_fast``  ECO             19 cells, 5 spare gates, 6 removed, 47 nets,
                                           2 hold buffers; the new layout had 4,614.1 um2
                                           of cells against the goal of 4,584
=========================  ==============  ============================================

In the ECO on ``lir_compact_wide_fast`` the routed repair judges the
change's own endpoints (``LIR_ECO_PATCH_TIMING``): the layout's own view
reads -7.3 ps of setup at SS far from the change, where sign-off reads
+107.9 ps, and a repair of the whole view could not place its cells.

6. Sign-off
===========

The runs were whole runs of ``signoff run CONFIG --record`` (``--only
power,ir`` with their own ``--out`` for the peak configurations) on the
working builds, in two or three lanes of five and three threads beside the
own checks and other work, between 11:49 and 14:10. Each run's
configuration is as committed at its start (``runs/runs.csv`` names the
commit). The first layout of ``lir_fast_eco`` failed two checks::

  FAIL  routing      5 of 6 items passed
          fail rules/Rect_Only/M7: 3 ... clknet_0_u_level5__0631_ at 199.296 68.504 um
  FAIL  drc          3 of 4 items passed
          fail rule/M7.AUX.3: 2 of 'M7 may not bend' at (199.30, 68.49) in lir

The root net below level 5's clock gate had taken the trunk rule and was
tapered on M7 near a buffer's pin, as a leaf net of the grade was in run
record r16; the grade after the sweep change now keeps the rule off the nets
below unit clock gates, and its second layout passed. ``lir_compact`` was
signed off twice on one layout, the second run emptying the first's
folder; both gave SIGNOFF PASS with 29 checks.

==========================  =========================  ===================  =====================================================
Configuration               Run                        Verdict              Figures                                              
==========================  =========================  ===================  =====================================================
lir                         rf_lir                     PASS, 29 passed      setup +126.5 ps, hold +3.83 ps, 80.26 mW, drop 1.28%
lir_eco                     rf_eco                     PASS, 29 passed      setup +126.5 ps, hold +3.83 ps, 80.27 mW, drop 1.28%
lir_eco_sweep               rf_eco_sweep               PASS, 29 passed      setup +126.5 ps, hold +4.35 ps, 80.27 mW, drop 1.28%
lir_compact                 rf_compact                 PASS, 29 passed      setup +104.7 ps, hold +12.08 ps, 81.64 mW, drop 1.16%
lir_compact_lp              rf_compact_lp              PASS, 29 passed      setup +119.4 ps, hold +13.41 ps, 34.67 mW, drop 1.07%
lir_compact_wide            rf_compact_wide            PASS, 29 passed      setup +166.5 ps, hold +6.20 ps, 29.54 mW, drop 1.14%
lir_fast                    rf_fast                    PASS, 29 passed      setup +99.9 ps, hold +13.89 ps, 94.86 mW, drop 1.50%
lir_fast_eco                rf_fast_eco                PASS, 29 passed      setup +77.5 ps, hold +12.42 ps, 95.26 mW, drop 1.59%
lir_compact_wide_fast       rf_compact_wide_fast       PASS, 29 passed      setup +106.7 ps, hold +4.35 ps, 35.24 mW, drop 1.22%
lir_compact_lp_peak         rf_compact_lp_peak         power and ir passed  power 76.58 mW, drop 1.13%
lir_compact_wide_peak       rf_compact_wide_peak       power and ir passed  power 69.99 mW, drop 1.22%
lir_compact_wide_fast_peak  rf_compact_wide_fast_peak  power and ir passed  power 83.38 mW, drop 1.50%
==========================  =========================  ===================  =====================================================

7. Not run or open
==================

* No release run: ``make signoff`` in its new order (the released layouts,
  the mend's ECOs, the new layouts, the lanes) has not run end to end on a
  clean clone, and the runs above were not made with ``--release``.
* The new layouts were each built once; no second build has shown their
  hashes. The layouts other than ``lir_fast_eco`` were built before the
  grade's trunk setting was added to ``flow/config.tcl`` and
  ``flow/cts.tcl``, with the same values.
* The goals of the mend's ECOs were written after one trial of their
  stages.
* The model's times were taken on a machine shared with sign-off runs, and
  the case flag_seen_in_apb_reset is replayed by no testbench run.
* The short APB reset that leaves a new transfer marked (section 2) was
  reached only in a scratch copy of the model.
