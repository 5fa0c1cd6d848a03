==========================
r07: Clock tree to routing
==========================

1. Run
======

The flow was extended past placement with five stages (clock tree, global
route, detailed route, fill and a routed ECO) and three corners loaded from
the clock tree on. A clean build from synthesis to the final DEF, netlist,
SPEF and GDS took under two minutes on 8 threads.

2. Faults found on the way
==========================

The tree builder hung the open macro clock pins on the leaf of each macro's
address register. For level 0 that was a gated leaf of the root unit 110 um
away, so the macro was clocked only when the root table was, and its clock
arrived 660 ps late at SS. Hold into the macro missed by 148 ps. The stage
now moves every macro to the nearest ungated leaf that holds no other macro
and evens the tree out again.

The first detailed route left 13 markers, all on M4 where a lower macro's
top pin met the macro stacked on it, and the record macro's 92 pins had no
access point, as its origin was off the M4 track grid. Stacked macros now
stand 0.288 um apart and every macro origin is snapped to the 0.048 um
track pitch. The detailed route then closed with no marker.

3. Results
==========

The routed and extracted timing in functional mode is given in the
following table, before and after the fixes above.

==================== ============= =========
Figure               First route   This run
==================== ============= =========
Setup WNS, SS        not reached   +52.2 ps
Hold WNS, SS         not reached   +33.7 ps
Hold WNS, TT         not reached   +19.1 ps
Hold WNS, FF         not reached   +7.4 ps
Router markers       13            0
Wiring faults        not reached   0
Cells (no fill, tap) 30,753        30,753
SLVT share           6.6 %         6.6 %
Utilization          53.9 %        53.9 %
==================== ============= =========

The project's clock check reads the routed database with its SPEF at each
corner in a session of its own::

  ss  insertion  434.4 ps  skew  102.3 ps  over 6498 register clock pins  fail
  tt  insertion  316.5 ps  skew   70.5 ps  over 6498 register clock pins  pass
  ff  insertion  251.6 ps  skew   53.9 ps  over 6498 register clock pins  pass

4. Open
=======

Insertion and skew of clk miss the specification's 350 ps and 80 ps at SS.
The tree builder foretold 322 to 374 ps and 52 ps of skew on estimated
wires. The trunk's double-width rule was written as taper on M6 and M7, so
the trunk routed at least width. The tree is built by the tool from the
southwest pin, not as a planned trunk along the south band. Shift mode was
not timed in these stages, and the routed ECO found nothing to repair.

Sign-off of slack, electrical and clocks on this layout::

  PASS  slack        42 of 42 items passed
  FAIL  electrical   slew/func/SS: 29 pins over; worst u_root.u_data_gate.rebuffer619/A 0.384 ns (at most 0.32)
        port_buffers: 26 ports meet logic with no buffer or pad between: apb_psel, apb_rst_n, in_desc[64] ...
  FAIL  clocks       slew/func/TT: 77.296 ps (at most 60), u_level5.r_token$_SDFF_PP0_/CLK; 51 of 6588 pins over
  figures: setup_slack_ns=0.14666 hold_slack_ns=0.012299

The routed ECO ran no repair, as it looks at slack alone, so the slew
misses were left standing.
