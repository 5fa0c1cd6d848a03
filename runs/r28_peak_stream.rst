==================================================
r28: Peak stream and static drop of lir_compact_lp
==================================================

1. Stream
=========

With each macro's clock gated by its ``ce``, a macro draws its clock pin
energy only on enabled edges, so the 3% drop limit is judged at peak, on a
stream in which every lookup reads all eight node levels, the four exact
ways and the record at nine slots in ten. No run of the bench has such a
stream. A monitor module bound into ``lir`` outside the testbench logged
the ``ce`` of all 21 macros at every edge of every run. It gave the duties
of run record r27 over the workload to four places, and no block of 500
edges in any run had all 21 at 0.85 or more (best: ``capacity``, whose
weakest macro reached 0.176). The line-rate runs never read level 3.

``eco/power/model.patch`` lets the case generator end ``workload_option``
with full trees on port 0, the first port without a tree: an outer tree
of 15 nodes on levels 0 to 3, one inner tree of 15 nodes on levels 4 to 7
and 16 records. Every range covers its node's bounds and every outer
result is the inner root, so each key reads all eight levels and ends as
a range hit. The generator walks each key itself and stops on one that
reads fewer levels; it was seen to stop when the inner tree was made a
chain ("peak key 0339a93d reads 5 levels"). One loading phase commits the
root, and the final phase sends 240 keys at nine in ten for 9,000 lookups
with no APB operation. Earlier lines of ``workload_option.txt`` are
unchanged and ``workload.txt`` is the same byte for byte.

The phase went into ``workload_option`` and not into the workload, so the
workload stays the line-rate stream on which the 72 mW limit, the own goal
and the baseline of run record r27 are measured. A peak phase there would
have added about 22,000 cycles with every macro enabled on nine edges in
ten and raised the workload's figure by about 2 mW. The bench figures are
given in the following table.

================  =================  =========  =========
Run               Figure             Before     After
================  =================  =========  =========
workload          edges of ``clk``   202,917    202,917
workload          lookups, rate      182,571,   182,571,
                                     990.10     990.10
workload_option   edges of ``clk``   149,617    171,877
workload_option   lookups, rate      134,601,   154,635,
                                     990.10     990.10
Both              latency, cycles    29         29
================  =================  =========  =========

2. Window
=========

Edge 1 of ``clk`` falls at 456 ps and then one every 909 ps. In the trace
the peak phase's first key is sampled at edge 161,833 and its last at
edge 171,841, and every ``ce`` is high on nine edges in each ten from edge
161,805 to 171,844. The window takes edges 162,334 to 171,333, 900 whole
frames of ten with about 500 edges to spare on each side: from 147,561 ns
(edge 162,334 at 147,561.153 ns) to 147,561 + 900 x 9.09 = 155,742 ns.
Because it holds whole frames, every macro's ``ce`` duty in it is exactly
0.9000, as the trace gave. The sign-off's RTL run of ``workload_option``
ends at 156,236.649 ns, as the trace does, so the two share a time base.
The times hold for this case file only.

3. Sign-off at peak
===================

The peak configuration includes the derivative's limits, which have no
power goal, and the power change's design and files, and adds its
``[power]`` table. Its first run (peak_r01) named the run as
``test=workload_option`` and both checks stopped, because the sign-off
names runs with their case folder (``test=workload_option,cases=cases``).
peak_r02 ran with that name on the layout of lp_r02. Its figures, with the
workload's from lp_r02 beside them, are given in the following table.

=======================  =================  =================
Figure                   Peak (peak_r02)    Workload (lp_r02)
=======================  =================  =================
Power                    76.31 mW           34.46 mW
Macros                   59.18 mW           19.79 mW
Clock network            6.44 mW            5.73 mW
Registers                7.71 mW            6.56 mW
Other logic              2.99 mW            2.37 mW
Drop, VDD                1.24% (8.66 mV)    0.96% (6.74 mV)
Drop, VSS                1.11% (7.79 mV)    0.86% (6.02 mV)
=======================  =================  =================

At peak each macro draws about 2.82 mW with its leakage, above the
specification's 2.5, 1.5 and 2.0 mW, so the drop is judged at more macro
current than those figures give. Both rails are within 3%. The figures
rest on the SRAMs' typical Liberty and are estimates. The window was
derived on the RTL and not measured again on the final netlist, where the
bench is cycle for cycle the same.
