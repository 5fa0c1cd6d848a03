==========================================
r09: First whole sign-off run
==========================================

1. Run
======

The whole sign-off command ran once on a saved copy of the routed run
r07_route (commit f12da4e with the back-end stages of f7b9ccb, RTL of
02d780b), both modes, corners SS, TT and FF, into ``full_r07``. It took
15 minutes at six cores. The bench of that copy already held the
specification's four-cycle reset window.

2. Result
=========

Twenty-five checks passed, five were not applicable, and four failed. The
verdict line and the failing items are quoted below::

    FAIL  electrical   10 of 13 items passed
          fail slew/func/SS: 29 pins over; worst u_root.u_data_gate.rebuffer619/A 0.384 ns (at most 0.32)
          fail port_buffers: 26 ports meet logic with no buffer or pad between: apb_psel, apb_rst_n, ...
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 77.296 ps (at most 60), u_level5.r_token$_SDFF_PP0_/CLK; 51 of 6588 pins over
    FAIL  drc          3 of 5 items passed
          fail rule/M7.W.2: 66 of 'Max. horizontal width of M7 : 640nm'
          fail rule/V6.S.1-2-3: 1012 of 'Min. spacing between V6 : 45nm'
    ERROR record       runs/signoff.csv has no row for lir
    SIGNOFF FAIL lir (not signed off): 25 passed; failed: drc, clocks, electrical, record

The checks that passed include bench, coverage (100% of lines and
branches), mutants (30 of 30, and 19 of 20 in control logic), gatesim on
both netlists, equiv, rtl, structure, crossings, slack in both modes at
every corner, sdc, constrained, exceptions, macros, grid, routing, lvs,
power and ir. The main figures are given in the following table.

=======================  ==============
Figure                   Value
=======================  ==============
setup slack              +146.7 ps
hold slack               +12.3 ps
clock latency (SS)       353.3 ps
clock skew               93.6 ps
clock slew (TT)          77.3 ps
port skew                25.7 ps
power                    78.2 mW
static IR drop           2.47 % (17.3 mV)
utilization              54.3 %
cell area                4,583.1 um2
wire length              379,744 um
=======================  ==============

The power and IR figures rest on the SRAMs' typical-only Liberty and are
estimates.

3. Causes and next steps
========================

The DRC markers lie in the grid's stacked vias from M6 to M9, whose M7
landing shapes are wider than the rule allows and whose V6 cuts stand too
close. M7 straps of their own, with a cut pitch on each connect, replace the
stack. The clock-pin slew and the insertion at SS come from a tree built
from RVT buffers without a bound on skew; the slew misses at SS lie on
repair buffers of the root table's data gate, and the unbuffered ports on
inputs that the flow did not buffer. All are layout matters, and the RTL
stays frozen.
