..
   ===========================================================================
   integration.rst   Notes for placing lir in the router's ingress pipeline
   ===========================================================================

##############################
Bergerac-LIR Integration Notes
##############################

=========
1 Placing
=========

``lir`` is a hard block with its pins on fixed edges, and each of the eight
ingress pipelines gets one instance. The parser abuts the west edge, where
the descriptor enters, and the results leave on the east edge. The APB port
is on the north edge, and the clock, resets and test ports are on the south
edge, with ``clk`` at the west end of it where the pipeline's clock spine
ends. The outline and pin order are fixed at RTL freeze and do not change
for the late change, which is taken as an ECO.

Signals use M1 to M7 inside the block. M8 and M9 carry the supply mesh, and
the chip's supply straps join it from above. Routing over the block is
possible on M8 and M9 only between the mesh straps.

=========
2 Timing
=========

The port budgets of the block are those of Bergerac-LIR Interface, section 2,
and they count from the mean clock arrival at the block's port registers.
The integrator's clock must therefore arrive at the ``clk`` pin with the
latency that the block's timing views assume. Each view is written for one
corner, from the block's own SDC without the driving cells of the slow
library, so hold at the chip level is judged from the fast view itself.

``clk`` and ``apb_clk`` are asynchronous to each other. The handshake needs
at least two ``clk`` edges between any two ``apb_clk`` edges, which the
specified 909 ps and 5 ns give with a wide margin. In shift mode both clocks
run at 10 ns.

====================
3 Reset and software
====================

Both resets are asserted asynchronously and released through synchronizers
inside the block, so the integrator needs no reset synchronizer of its own.
They can be released in either order. After a release of ``rst_n`` the
software waits for STATUS.READY, clears STATUS.CORE_RESET, writes all tables
and commits the roots last. A command counts as done only when its APB
write has completed without ``apb_pslverr``, and after a reset of the APB
side an unfinished command is repeated before any node of an old tree is
reused. Bergerac-LIR Interface, sections 6 to 8, gives the details.

=========
4 Power
=========

The block's static IR drop is judged against the specification's 3% per
rail with its supply fed at the M9 mesh. In a hierarchy the drops of the
levels add, so the chip's own grid must leave the block's share free. The
SRAM power used in that check is the Liberty's, which is above the
specification's figures, and it rests on typical-only SRAM models, so the
IR figures are estimates.

================
5 Hand-off views
================

For the closed database and for the ECO database, ``make handoff`` writes
the GDS, the final netlist, the SDC of each mode, the LEF abstract, Liberty
views for the slow, typical and fast corners and the SPEF. The runs table in
``runs/runs.csv`` states the run and commit that made each set.
