=====================================================================
r41: Core resets in test mode mended, and the release run of 1.8
=====================================================================

1. Fault
========

Two faults showed with ``test_mode`` at 1, where the reset synchronizers
are bypassed and each domain's reset net follows its pin.

* The core-in-reset flag's synchronizer (``u_core_flag``) was a
  ``lir_reset_sync`` with its bypass in use, so in test mode the flag
  followed ``rst_n`` and the bridge's flop ``core_seen`` sampled the pin
  itself. After a pulse between two ``apb_clk`` edges that view never read
  low, and the register file, which after its reset arms only once that
  view has shown the core in reset and then out of it (the mend of run
  record r40), stayed in ``C_UNARMED``. The bridge held its request for
  ever, and no APB transfer completed again. Before r40's mend the core
  armed on a low request alone, so r40 brought this in.
* The result register's clock gate in ``rtl/lir_record.sv`` was enabled by
  ``a_lookup | out_valid | ~rst_n``. A ``func`` reset lasts at least two
  ``clk`` edges, so the gate opens at the second and loads zero. A test-mode
  pulse that holds one edge opens it only there, where it loads the result
  that was due, and ``out_desc`` kept that value with ``out_valid`` at 0
  until the next result, against Bergerac-LIR Interface, section 3. This
  fault predates r40 and is in every release.

2. Mend
=======

The mend has three parts (``eco/test_mode_reset/rtl.patch``, which
``eco/reset_flag/rtl.patch`` now holds together with r40's mend):

* ``u_core_flag`` has its test input tied to 0, because the flag drives no
  reset net, so the APB side sees every pulse in both modes and the edges
  of Interface, section 7, hold with ``test_mode`` at 1. Synthesis removes
  the bypass cell, and the flag's flops keep their clear from the pin.
* CORE_RESET is also set while the core's view of the flag reads low. In
  test mode a pulse that holds no ``clk`` edge resets no flop of the core,
  and the APB side still sees it, so this term tells software of it. In
  ``func`` the core is in reset or unarmed whenever its view reads low, so
  the term changes nothing there; the handshake model confirms it
  (section 4).
* A flop without reset, ``out_clear``, holds ``~rst_n`` of the edge before,
  and the result register's gate opens on it too, so the register loads
  zero at the edge after the last edge in reset.

Two ways offered as trials were not taken: arming the register file on a
low request alone in test mode keeps the APB side blind to short pulses and
lets the core serve a request that the bridge then aborts, and opening the
result gate while ``out_desc`` is not zero costs a 92-input reduction in the
gate enable's path.

3. Test
=======

``eco/reset_flag/tb.patch`` now also adds ``+test=reset_test_mode``. With
``test_mode`` at 1 from power-up and ``scan_en`` at 0, and lookups on nine
cycles in ten throughout, it drives ``rst_n`` pulses of 100, 300, 600, 900,
1,200, 1,500, 1,800 and 2,000 ps falling 100, 300, 500, 700 or 850 ps after
a ``clk`` edge, the 36 pairs that hold at most two ``clk`` edges with 40 ps
guards (8 hold none, 15 one, 13 two), each once inside one ``apb_clk``
period and once across one of its edges. After each pulse STATUS is read
until READY is 1. Each read must complete within 32 ``apb_clk`` cycles of
its setup phase, ``apb_pslverr`` is allowed only up to the fourth edge after
the rise, CORE_RESET must read 1, and READY must be 0 at the first read
after a pulse that held a ``clk`` edge. CORE_RESET is then cleared as
software rule 4 gives. In every ``clk`` cycle ``out_desc`` must be 0 while
``out_valid`` is 0, except in the cycle after a reset's first edge, where
it may hold exactly the result due at that edge, and every result is
checked against its lookup. A run that hangs is stopped by ``timeout`` and
fails.

=====================  ================  ==================  ================
``apb_clk``            Pulses inside     Pulses across       Not placed
                       (none/one/two)    (none/one/two)
=====================  ================  ==================  ================
5 ns                   36 (8/15/13)      35 (8/14/13)        1
10 ns                  36 (8/15/13)      33 (8/12/13)        3
2 ns                   33 (8/15/10)      36 (8/15/13)        3 (too long)
=====================  ================  ==================  ================

``make reset-test-mode-bench`` passes at 5, 10 and 2 ns on the mended RTL
(about 1.2 to 1.5 s a run). ``make reset-test-mode-bench-unmended`` takes
``eco/test_mode_reset/rtl.patch`` back (r40's mend stays) and passes only if
every run fails on the three checks that the mend answers and on no other.
All three fail, with 101, 96 and 95 errors, for example at 5 ns::

  ERROR: reset_test_mode: cycle 3359 (3053735 ps): pulse 5 (100 ps wide, fall at clk phase 850 ps and apb_clk phase 1829 ps, 1 clk edge, inside an apb_clk period): STATUS read did not complete within 32 apb_clk cycles of its setup phase
  ERROR: reset_test_mode: cycle 2798 (2543735 ps): pulse 1 (100 ps wide, fall at clk phase 100 ps and apb_clk phase 1115 ps, 0 clk edges, inside an apb_clk period): CORE_RESET is 0 after the pulse: STATUS reads 0x00000002
  ERROR: reset_test_mode: cycle 3165 (2877441 ps): pulse 5 (100 ps wide, fall at clk phase 850 ps and apb_clk phase 1829 ps, 1 clk edge, inside an apb_clk period): out_desc is not 0 while out_valid is 0: out_desc 00010b0481a9a3dd0000000

Every pulse inside an ``apb_clk`` period that holds a ``clk`` edge hangs
there (28, 28 and 25 pulses), every pulse without a ``clk`` edge leaves
CORE_RESET at 0 (16, 12 and 16), and every pulse with one ``clk`` edge leaves
``out_desc`` holding a result (29, 28 and 29). The target was seen to fail on
a patch that leaves the copy mended, on an empty patch and with a 0.3 s time
limit. On the mended RTL the reset flag's runs still pass at 5, 10 and 2 ns,
they fail on the released RTL with 624, 701 and 227 errors as in r40, the
frozen run list passes 10 of 10, and ``make reset-flag-bench-derived`` runs
both tests on the RTL of ``lir_eco_sweep`` and ``lir_compact_wide`` and
passes. CI runs the new test and its unmended run.

The four-state reset check with ``test_mode`` at 1 (``check-xprop-test``)
failed on the mended RTL and netlists: its first access starts as
``apb_rst_n`` rises, with ``rst_n`` released about 3 ns later, and was
refused, because the flag now keeps its synchronizer in test mode and the
first three ``apb_clk`` edges after the rise may refuse a transfer
(Interface, section 7). ``tests/cases/xcheck_test_mode.sed`` now makes the
test-mode bench's first access wait for the fourth edge after the rise of
``rst_n``, and the make rule fails if that line is missing. The check then
passed on every database, and ``check-xprop-test-fails`` still sees the lost
reset and the lost bypass fail.

4. Model
========

``model/murphi/lir_handshake.m`` sets CORE_RESET while the core's view of
the flag reads low, as the RTL does, and has a test mode (``TEST_MODE``),
in which the core's flops take ``rst_n`` as their synchronous reset at each
``clk`` edge and the flag path is as in ``func``. Runs with two threads on a
machine shared with sign-off runs (load 14 to 16):

==============================  ============  ============  ========  ===============================
Run                             States        Rules fired   Time      Result
==============================  ============  ============  ========  ===============================
Handshake, safety               10,163,868    44,591,769    34 s      pass, states as in r40
Handshake, liveness             11,280,318    48,064,380    129 s     pass, states as in r40
Pipeline                        1,833,373     7,259,659     62 s      pass
Test mode, safety               16,172,130    70,457,934    57 s      pass
Test mode, liveness             1,276,560     5,268,714     17 s      pass (one transfer number)
Dropped check on                90,191                      < 1 s     stops on "took effect after
                                                                      the core reset"
Two ``clk`` edges a period      77,894                      < 1 s     stops on the STATUS check
Flag following ``rst_n``        851,922                     10 s      liveness violated
==============================  ============  ============  ========  ===============================

In test mode one check is dropped (``EFFECT_CHECK``): a DATA or CMD write
that ends with ``pslverr`` can keep its effect, because a pulse that holds no
``clk`` edge resets no flop of the core. The shortest trace (30 rules): the
core is armed and idle, a DATA write waits, and a pulse falls and rises with
no edge of either clock inside. At the next ``apb_clk`` edge the bridge still
reads the old view, raises the request and takes the flag into its view
flop; two ``clk`` edges later the core performs the write, and at the edge
after that the bridge ends the transfer with ``pslverr``. In place of the
dropped check the test-mode run asks that every transfer that ends with
``pslverr`` leave CORE_RESET at 1, which holds. The runs use three ``clk``
edges in an ``apb_clk`` period, because at two a STATUS write can clear
CORE_RESET at the edge where the core's view first reads low; the clocks of
the specification give 5.5. ``make model-test-mode-fails`` checks all three
variants of the table. A scratch run with the APB side's reset taken
straight from ``apb_rst_n`` stopped at once: an ``apb_rst_n`` pulse that
holds no ``apb_clk`` edge resets nothing, so a master that drops its
transfer on it sees the next one complete with the dropped answer. This is
a limit of test mode (Integration Notes, section 7) and is not modelled.

5. Layouts
==========

The released layouts of ``lir``, ``lir_eco``, ``lir_eco_sweep``,
``lir_compact`` and ``lir_compact_wide_fast`` rebuilt from the released RTL
(``eco/reset_flag/rtl.patch`` taken back) to the hashes that release 1.7
gives, and each takes both mends as one ECO with the stages of r40. The
ECO clock stage puts ``out_clear`` on the leaf of ``out_valid``
(``flow/eco/clock.tcl``), 8.7 um from its driver on ``lir``. ``lir_fast``,
``lir_fast_eco``, ``lir_compact_lp`` and ``lir_compact_wide`` were laid out
anew with their flows. Each frozen configuration now names the cells that
the new cones replace (placement and clock tree), taken from the instance
list of the ECO against the released layout (``flow/eco/instances.py``).

=========================  ==========  =========================================================
Database                   Method      Figures of the build (against the released layout)
=========================  ==========  =========================================================
``lir``                    ECO         31 cells added (6 flops, 1 hold buffer), 12 removed, 72
                                       nets without wires, 16 registers reached
``lir_eco``                ECO         28 added, 11 removed, 1 resized and moved
``lir_eco_sweep``          ECO         25 added, 10 removed, 2 resized and moved
``lir_compact``            ECO         21 added, 5 spare gates in service, 8 removed, 1 moved
``lir_compact_wide_fast``  ECO         28 added, 8 spare gates in service, 8 removed, 70 nets
                                       without wires
``lir_fast``               new layout  pins from the grade's table, as released
``lir_fast_eco``           new layout  with the grade's trunk setting
``lir_compact_lp``         new layout  26,669 cells placed
``lir_compact_wide``       new layout  same die, pins and order as ``lir_compact_lp``
=========================  ==========  =========================================================

On every ECO, synthesis removes the flag synchronizer's bypass cell, and the
old gate of the result register's clock enable is replaced by a four-input
one. The frozen checks with ``--only frozen,goals`` found one stale name
(``u_control.u_regfile._0722_`` on ``lir``, which the new synthesis leaves
alone) and ``lir_compact_wide_fast``'s goal of 85 rerouted nets failed at
107. That goal was written for the flag's mend alone, so it was written
again by the same rule after this trial of both mends: the netlist update
maps them to 25 cells and they reach 16 registers, macros and ports, so 41
cells; the route stage starts with 70 nets without wires, so 70 x 1.79,
rounded up, is 126 nets. The other goals of r40 stand, and the mends meet
them.

6. Sign-off runs
================

The runs were made on the working tree that was then committed as 1e1b4c6,
the whole runs with ``--record`` in two lanes of seven threads side by
side, from 18:27 to 19:39, each 14 to 21 minutes. ``lir`` had a whole run
without ``--record`` (rt_lir, six threads, beside the layout builds), which
failed only the record check::

  FAIL  record       16 of 17 items passed, 0 s
          fail excepted_endpoints: 4366, recorded as 4368 (within 0.02)

The count of excepted endpoints is judged exactly, so a run of the
exceptions check alone with ``--record`` renewed that row of
``runs/signoff.csv``. The peak configurations were not run.

==========================  ====================  =================  ========================================================
Configuration               Run                   Verdict            Figures
==========================  ====================  =================  ========================================================
lir                         rt_lir                FAIL, 29 passed,   setup +126.6 ps, hold +3.83 ps, 80.26 mW, drop 1.28%
                                                  record failed
lir_eco                     rt_eco                PASS, 29 passed    setup +126.7 ps, hold +3.83 ps, 80.27 mW, drop 1.28%
lir_eco_sweep               rt_eco_sweep          PASS, 29 passed    setup +128.1 ps, hold +4.35 ps, 80.27 mW, drop 1.28%
lir_compact                 rt_compact            PASS, 29 passed    setup +105.7 ps, hold +12.08 ps, 81.64 mW, drop 1.16%
lir_compact_lp              rt_compact_lp         PASS, 29 passed    setup +147.1 ps, hold +9.65 ps, 35.27 mW, drop 0.88%
lir_compact_wide            rt_compact_wide       PASS, 29 passed    setup +140.0 ps, hold +4.48 ps, 30.01 mW, drop 1.14%
lir_fast                    rt_fast               PASS, 29 passed    setup +82.7 ps, hold +8.24 ps, 95.38 mW, drop 1.71%
lir_fast_eco                rt_fast_eco           PASS, 29 passed    setup +91.7 ps, hold +15.01 ps, 95.63 mW, drop 1.35%
lir_compact_wide_fast       rt_compact_wide_fast  PASS, 29 passed    setup +107.0 ps, hold +4.35 ps, 35.25 mW, drop 1.22%
==========================  ====================  =================  ========================================================

Against release 1.8's first runs (rf_* of r40), the ECO databases moved by
at most 1.6 ps of setup and not at all in hold. The new layouts moved more:
``lir_fast`` lost 17.2 ps of setup and 5.65 ps of hold, ``lir_compact_lp``
gained 27.7 ps of setup and lost 3.76 ps of hold, ``lir_compact_wide`` lost
26.5 ps of setup and 1.72 ps of hold, and ``lir_fast_eco`` gained 14.2 ps of
setup and 2.59 ps of hold. ``lir_fast``'s clock insertion at SS is 345.7 ps
of at most 350, the closest of the own checks to its limit.

Every own check passed on the nine layouts (the ECO check targets, and
clock, Vt, utilization, floorplan, modes, both four-state reset checks and
scan on the new layouts), and the three peak windows passed.

7. Release run
==============

A clean clone of commit 1e1b4c6 in a folder beside the project, with its
own empty build folder, ran ``make signoff`` from 19:39:59 to 21:44:24 with
nothing else on the machine. The builds took until about 20:07, and all 18
final netlists and DEFs came out at the hashes of this session's working
build, so the four new layouts have been built twice with one hash. The
sign-off lanes gave SIGNOFF PASS with ``--release`` on eight configurations
(30 checks each, the lock 3 of 3 on the six with locked limits of their
own and 2 of 2 on the others), the three peak configurations' power and
drop checks passed, and every own check passed. One configuration failed::

  ERROR frozen       0 of 1 items passed, 0 s
          error run: frozen.start: there is no file build/compact/final/lir.def
  SIGNOFF FAIL lir_compact_lp (not signed off): 29 passed; failed: frozen; ...
  not signed off: lir_compact_lp

``lir_compact_lp``'s frozen start named ``build/compact``, the compact
derivative's new layout, which ``make signoff`` no longer builds since r40
made ``lir_compact`` an ECO in ``build/compact_mend``. The working build
still held a ``build/compact`` of an earlier session, so run rt_compact_lp
passed against it. Commit 704b9cb names ``build/compact_mend``, whose die,
pins and order are those of the released ``lir_compact``. The clone was
brought to 704b9cb (that file and the design review change) and ran ``make
signoff`` again from 21:46:30, with no build step re-run; its lanes would
have ended at about 23:45, so after ``lir`` had passed again (SIGNOFF PASS,
30 checks) it was stopped at 22:21, and the whole run of ``lir_compact_lp``
with ``--release`` ran alone on the clone at 14 threads from 22:22:46 to
22:30:33::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       3 of 3 items passed, 120 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS lir_compact_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

=====================================  ============  ==========  ==================================
Configuration                          Commit        Threads     Verdict (``--release``)
=====================================  ============  ==========  ==================================
lir                                    1e1b4c6       6           SIGNOFF PASS, 30 checks
lir_eco                                1e1b4c6       6           SIGNOFF PASS, 30 checks
lir_eco_sweep                          1e1b4c6       6           SIGNOFF PASS, 30 checks
lir_compact                            1e1b4c6       6           SIGNOFF PASS, 30 checks
lir_compact_lp                         704b9cb       14          SIGNOFF PASS, 30 checks (at
                                                                 1e1b4c6 FAIL on frozen)
lir_compact_wide                       1e1b4c6       6           SIGNOFF PASS, 30 checks
lir_fast                               1e1b4c6       6           SIGNOFF PASS, 30 checks
lir_fast_eco                           1e1b4c6       6           SIGNOFF PASS, 30 checks
lir_compact_wide_fast                  1e1b4c6       6           SIGNOFF PASS, 30 checks
lir_compact_lp_peak (power, ir)        1e1b4c6       3           2 passed, 77.15 mW, drop 1.26%
lir_compact_wide_peak (power, ir)      1e1b4c6       3           2 passed, 70.52 mW, drop 1.21%
lir_compact_wide_fast_peak (power,     1e1b4c6       3           2 passed, 83.39 mW, drop 1.50%
ir)
=====================================  ============  ==========  ==================================

Used memory, sampled each minute, peaked at 33.5 GB of 47 in the first
run. Every figure of the whole runs (setup and hold slack, power,
synthesized cells, cell area, wire length, timed and excepted endpoints,
drop) equals that of the run rt_* of section 6 on the same configuration.
The drops are estimates (typical-only SRAM Liberty), each within 3%. The
excerpt of the first run's log and of ``lir_compact_lp``'s run is
``runs/excerpts/release_1_8.txt``.

8. Not run or open
==================

* No ``make signoff`` passed in one invocation for release 1.8. The first
  failed ``lir_compact_lp`` on its start path, the second was stopped after
  ``lir``, and ``lir_compact_lp`` was then run alone on the same clone and
  builds at 704b9cb, which changes only its setup file and the design
  review.
* The model runs were made on a machine shared with sign-off runs, in a
  second checkout holding the same files.
* No simulation or model covers an ``apb_rst_n`` pulse that holds no
  ``apb_clk`` edge in test mode.
* ``make compact`` and ``make compact-wide-fast`` (new layouts of the mended
  RTL in the compact outline, which CI takes through placement) were not
  laid out to the end with both mends.
