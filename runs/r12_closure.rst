=====================================================
r12: Closure with clock, IR and path margins shown
=====================================================

1. Cause
========

Run r11 signed off, but four of its margins were not shown or were thin.

- The own clock check left out the 21 macro clock pins. Counted with the
  registers, the r11 layout had 65.6 ps of skew at SS, and the sign-off
  command's own skew figure of 79.8 ps turned out to be the spread of
  ``apb_clk`` (section 3).
- The static drop was 2.97% against 3%, at the west ends of channels A and
  B, which had one M5 strap pair each.
- The test-mode bypass of the reset synchronizers was built by synthesis
  with a consensus term, so two 1818 ps bounds from ``rst_n`` and
  ``apb_rst_n`` stood in the constraints. They covered 11 endpoints in
  ``func``. Of the 4,382 excepted endpoints that sign-off counts, 3,992 come
  from the intended 6000 ps bound of each reset in ``shift``.
- The run records gave slack figures but no paths.

2. Fixes
========

The grid's core M5 straps moved to 8.64 um, a sixth of the channel period,
so the rows of every channel reach two pairs. The bypass became an
instantiated AO22 cell in ``lir_reset_sync``, which the timer blocks with
``test_mode`` at 0, and the 1818 ps bounds were dropped (exceptions 24 to
22). This is the only RTL change after the freeze at 02d780b.

These two changes moved the placement, and with macros counted the rebuilt
block's skew was 81.1 ps at SS. The tap delays were sized from placement
estimates, which miss the trunk's M6 and M7 rule. On global-route
parasitics, tap B's registers came 30 ps after the others and each macro
10 to 35 ps ahead of its channel's registers, as the following lines of
stage 11 show::

    Clock leaves at global route
      clk_tap_C      registers  280.2 ..  312.1 ps at SS
      clk_tap_B      registers  304.6 ..  344.3 ps at SS
      clk_tap_E      registers  272.8 ..  309.1 ps at SS
    Clock leaves after balancing
      clk_tap_C      registers  308.9 ..  345.6 ps at SS
      clk_tap_B      registers  304.1 ..  345.3 ps at SS
      clk_tap_E      registers  304.3 ..  340.1 ps at SS

The global-route stage now pads each tap to the latest tap's middle and
each macro to its own tap's middle, and routes again. The own clock check
judges every leaf and fails on a macro clock net at fifty times its
resistance.

3. Results
==========

The layout of commit a305a22 was saved and given to the whole sign-off
command (``full_r12``). Every check but ``record`` passed, and ``record``
failed only on the four figures that the fixes moved::

    FAIL  record       13 of 17 items passed, 0 s
            fail excepted_endpoints: 4364, recorded as 4382 (within 0.02)
            fail exceptions: 22, recorded as 24 (within 0.02)
            fail max_delays_ns: 6.909, recorded as 8.727 (within 0.175)
            fail setup_slack_ns: 0.12654, recorded as 0.14923 (within 0.0182)

The figures were recorded (``rec_r12``, with ``--record``), and the whole
command was run again on the same layout (``full_r12b``)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures before and after are given in the following table.

============================  ===============  ===============
Figure                        r11              r12
============================  ===============  ===============
setup slack, func, SS         +145.7 ps        +126.5 ps
hold slack, FF                +10.1 ps         +3.8 ps
insertion, every leaf, SS     317.7 ps         324.4 ps
skew, every leaf, SS          65.6 ps          43.5 ps
skew, registers only, SS      52.9 ps          43.5 ps
sign-off clock skew           79.8 ps          apb_clk, below
static IR drop, VDD           2.90 %           1.28 %
static IR drop, VSS           2.97 %           1.24 %
power, workload, TT           80.6 mW          80.3 mW
exceptions                    24               22
excepted endpoints            4,382            4,364
cells placed                  27,208           26,396
============================  ===============  ===============

The sign-off command's ``clock_latency_ns`` (0.274 ns on r11) is the mean,
over the 6,498 register clock pins of ``clk`` in ``func`` at SS, of each
pin's midpoint between early and late arrival. Macros and clock gates are
left out. Its ``clock_skew_ns`` is the worst spread over both clocks, and
on r11 it was that of ``apb_clk`` at SS (90 pins, 76.3 to 156.1 ps).
``clk`` alone gave 38.0 ps by the same measure. The specification's caps
are on ``clk`` and are judged by the own check over every leaf.

4. Worst paths
==============

The worst sign-off paths of r12 are given in the following table.

=================  =========  ====================================================================
Check              Slack      Path
=================  =========  ====================================================================
setup, func, SS    +126.5 ps  ``u_level2.u_sram_hi.u_macro/rd_out[39]`` to ``u_level2.r_hit[1]`` (L2.R)
setup, func, TT    +235.2 ps  ``in_desc[89]`` to ``u_ingress.key[16]`` (IN)
hold, func, FF     +3.8 ps    ``u_ingress.ctx[47]`` to ``u_root.slot_q[53]/SI`` (ROOT, scan hop)
hold, func, TT     +21.1 ps   ``u_level0.p_slot[113]`` to ``u_level1.a_slot[113]`` (L1.A)
hold, func, SS     +45.7 ps   ``u_level6.p_slot[66]`` to ``u_level6.r_lookup/SI`` (L6.R, scan hop)
output setup, SS   +309.4 ps  ``u_record.out_desc[8]`` to ``out_desc[8]`` (OUT)
output hold, FF    +51.6 ps   ``u_record.out_desc[58]`` to ``out_desc[58]`` (OUT)
recovery, SS       +382.7 ps  ``rst_n`` to ``u_core_reset.held/RESETN``
=================  =========  ====================================================================

``make paths`` writes the five worst setup paths in ``func`` at SS, the five
worst hold paths in ``func`` and ``shift`` at FF, and the worst path of each
class with its stage, from the router's timer without its sign-off aim. Its
output for this layout is kept in ``excerpts/paths_r12.txt``. That timer
reads the hold paths 9 ps better than sign-off, so the table above is the
one to judge by. What a period 10% shorter (818 ps) would move, class by
class, is given below, from the r11 figures of the same report.

- Register to register and macro reads: the worst (L5.P and L5.R) have
  about +146 ps and would keep about +55 ps. The macro access alone is
  240 ps with its 10% derate.
- Input ports: the 410 ps input delay stays, so the whole cut falls on the
  path, from +162 ps to about +71 ps.
- Output ports: the 365 ps output delay stays, from +285 ps to about
  +194 ps.
- Macro inputs: the write bus into the L0 macros, from +248 ps to about
  +157 ps.
- Crossing and reset bounds: written as 909 ps, so they move only if they
  are rewritten to one period (then +723 ps to about +632 ps, and +324 ps
  to about +233 ps).
- Hold does not move with the period.

5. Notes
========

The own checks passed on the same build: clock (above), SLVT share,
utilization, floorplan and modes, the four-state reset check and scan
shift through every chain. The hold margin at FF fell from 10.1 to 3.8 ps.
A hold margin of 20 ps in the flow was tried on a scratch build and
doubled the hold buffers (3,884 to 7,885) for about 8 ps, so it was not
taken. A parent that times the block flat can read hold a few picoseconds
worse than the block alone. The drop figures rest on the SRAMs'
typical-only Liberty and are estimates. The DRC deck ran on 132 of the
die's 660 windows.
