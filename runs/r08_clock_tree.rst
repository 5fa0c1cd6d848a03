======================================
r08: Clock trunk and electrical limits
======================================

1. Run
======

The clock stage was rebuilt to the planned structure, and the routed
design was brought within the specification's insertion and skew at
every corner. A build from placement to GDS takes about one minute on 8
threads.

2. Cause
========

In r07 the tree builder drove clk from one root near the middle of the
south edge and built a tree of its own, not the planned trunk. The
register arrivals at SS spread from 330 to 440 ps. The latest leaves were
those that the macro clock pins had been hung on after the tree, which
slowed them to a slew of 80 to 120 ps, and the gated branches ran through
RVT gates of the least drive. The routed clock was also 100 ps later than
the tree stage foretold, because global route took clock nets down to M2
and M3, while the tree was built for M5 wires.

The electrical misses were on the scan enable tree. The functional
constraints hold `scan_en` at 0, so the flow counted its nets as constant
and never repaired them, while sign-off judges their slew. The port check
failed on ports whose buffer the tool had skipped, as their driver and
delay are given.

3. Fix
======

The clock stage now builds the trunk by script. A trunk buffer stands in
the south band at every second channel, and each channel has a tap
buffer whose tree climbs the channel north. Registers and clock gates go
to the tap of the nearest channel, and every macro gets its own buffer at
its clock pin. The gated nets are built first and the taps second, so the
tap trees balance against the delay behind each gate. The early taps then
get delay buffers in front of them until the middle of their arrivals at
SS meets the latest tap. Clock buffers and gates are SLVT, and global
route keeps clock nets on M4 to M7.

Slew repair runs with the mode ports free of case analysis at placement,
after the tree, at global route and in the routed ECO, which now also
runs on slew, capacitance and fanout misses. Both port directions are
buffered, and the port buffers are held against removal.

A first try built one trunk buffer for every channel and all trees in one
call. The tree builder did not balance the tap and gated trees against
each other, and the registers spread over 315 ps at the tree stage.

The tap balance at the tree stage, at SS on estimated wires, is given in
the following table.

============ ============== ============= ================
Tap          Before delays  Delay buffers After delays
============ ============== ============= ================
west         231 to 244 ps  6             322 to 335 ps
A            212 to 235 ps  7             316 to 339 ps
B            220 to 241 ps  6             309 to 330 ps
C            302 to 331 ps  0             300 to 330 ps
D            301 to 321 ps  0             299 to 319 ps
E            309 to 326 ps  0             307 to 324 ps
============ ============== ============= ================

4. Results
==========

The routed and extracted figures are compared with r07 in the following
table.

======================== ======================== ========================
Figure                   r07                      This run
======================== ======================== ========================
Setup WNS, SS            +52.2 ps                 +42.6 ps
Hold WNS, SS / TT / FF   +33.7 / +19.1 / +7.4 ps  +40.5 / +22.5 / +8.5 ps
Insertion, SS / TT / FF  434.4 / 316.5 / 251.6 ps 321.0 / 250.4 / 213.7 ps
Skew, SS / TT / FF       102.3 / 70.5 / 53.9 ps   51.3 / 38.5 / 32.4 ps
Router markers           0                        0
Cells (no fill, tap)     30,753                   27,279
SLVT share               6.6 %                    8.1 %
Utilization              53.9 %                   53.5 %
======================== ======================== ========================

The project's clock check on the routed database::

  ss  insertion  321.0 ps  skew   51.3 ps  over 6498 register clock pins  pass
  tt  insertion  250.4 ps  skew   38.5 ps  over 6498 register clock pins  pass
  ff  insertion  213.7 ps  skew   32.4 ps  over 6498 register clock pins  pass

5. Open
=======

The trunk nets carry the double-width rule, and the trunk runs east on M6
along the south band, but the router wrote every segment of them at
default width (TAPER in the DEF), so the rule is not yet in the layout.
The tap balance is judged at SS alone, on estimated wires.
