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
ingress pipelines gets one instance. At 1.1 GHz the database to integrate is
``lir_eco_sweep`` (release 1.3). It is pin-compatible with ``lir_eco``, as
its sign-off freezes the outline, the pins and their order against
``lir_eco``'s layout, so it takes ``lir_eco``'s place without any change in
the parent. At 1.3 GHz the database to integrate is ``lir_fast_eco``.

The block is handed off as five databases of one outline, one pin order and
one set of supply pins:

- the closed block at 1.1 GHz, signed off by ``signoff/lir.toml``;
- the block after the late change (a per-port exact-versus-range priority
  option), taken as an ECO on the closed database and signed off by
  ``signoff/lir_eco.toml``;
- the 1.3 GHz grade ``lir_fast``, a new layout of the function after the
  late change, signed off by ``signoff/lir_fast.toml``, whose sign-off
  compares its outline, pins and pin order with the closed database's;
- the grade after the sweep change ``lir_fast_eco`` (release 1.2), a new
  layout of the function after the sweep change with the grade's flow,
  signed off by ``signoff/lir_fast_eco.toml``, whose sign-off holds the
  outline, pins and their order against ``lir_fast``'s layout;
- the same sweep change on the 1.1 GHz block ``lir_eco_sweep`` (release
  1.3), placed on the late change's routed layout with every existing cell
  fixed in place and signed off by ``signoff/lir_eco_sweep.toml``, with the
  late change's placement and clock tree and new cells beside ROOT.

``lir``, ``lir_eco`` and ``lir_fast`` keep an erratum of the exact sweep
after a core reset. On a legal stream with idle slots in pairs, READY can
rise as late as edge 2,819 after ``rst_n`` rises, against 2,564 for
``lir_fast_eco`` and ``lir_eco_sweep`` (Bergerac-LIR Interface, section 4).
Software that waits for READY after a core reset sees only the longer wait.

Any of them drops into the same slot of the parent's floorplan.

Every database of release 1.8 holds the two mends of the core reset
(Bergerac-LIR Interface, section 7). ``lir``, ``lir_eco``, ``lir_eco_sweep``,
``lir_compact`` and ``lir_compact_wide_fast`` take them as an ECO on their
layouts as released, with every other cell in place; ``lir_fast``,
``lir_fast_eco``, ``lir_compact_lp`` and ``lir_compact_wide`` are laid out
anew, and the sign-off of each new layout holds its outline, pins and
their order against a database of the same slot (``lir_fast`` against the
closed block, ``lir_fast_eco`` against ``lir_fast``, ``lir_compact_lp``
against ``lir_compact``, ``lir_compact_wide`` against ``lir_compact_lp``),
so no parent changes.

The compact derivative ``lir_compact`` (release 1.4), signed off by
``signoff/lir_compact.toml``, is the function of ``lir_eco_sweep`` at
1.1 GHz laid out anew on a smaller outline: a die of 271.458 by 204.930 um
(55,630 um2, 13% less) and a core of 267.138 by 200.610 um. It has the same
ports on the same edges in the same order as ``lir_eco_sweep``, and its
sign-off holds that order against ``lir_eco_sweep``'s layout, but each pin
stands at its share of the shorter edge, so it is not a drop-in for the
other databases' slot. Its supply pins are 13 M9 straps on each rail.
Every timing figure of the 1.1 GHz block applies to it; its own figures are
given in the README.

The power change ``lir_compact_lp`` (release 1.5), signed off by
``signoff/lir_compact_lp.toml``, is ``lir_compact`` with each SRAM macro's
clock gated by its own enable. Its outline, pins and their order, supply
pins and timing budgets are those of ``lir_compact``, whose slot it takes
without any change in the parent; its sign-off holds the outline, the pins
and their order against that database's layout. Its function at the ports is the same.

The node-wide derivative ``lir_compact_wide`` (release 1.6), signed off by
``signoff/lir_compact_wide.toml``, is ``lir_compact_lp`` with the two
256x128 macros of each tree level replaced by one 256x256 macro, laid out
anew. Its outline, pins and their order, supply pins and timing budgets are
those of ``lir_compact_lp``, and its sign-off holds the outline, the pins
and their order against that database's layout, so it takes the same slot
without any change in the parent. Its function at the ports is the same, and READY rises by edge
2,564 after ``rst_n`` on every legal stream, as on ``lir_compact_lp``. It
holds the 13 SRAM macros of the following table, against 21 in the other
databases.

==========================================  ======================  =====
Instances                                   Macro                   Count
==========================================  ======================  =====
``u_levelN.u_sram.u_macro`` (N = 0 to 7)    ``fakeram7_256x256``    8
``u_exact.u_wayN.u_macro`` (N = 0 to 3)     ``fakeram_256x64``      4
``u_record.u_sram.u_macro``                 ``fakeram7_2048x39``    1
==========================================  ======================  =====

The grade ``lir_compact_wide_fast`` (release 1.7), signed off by
``signoff/lir_compact_wide_fast.toml``, is ``lir_compact_wide`` laid out
anew at 1.3 GHz (769 ps). Its function, latency (29 cycles), macros, outline,
pins and their order and supply pins are those of ``lir_compact_wide``, and
its sign-off holds the outline, the pins and their order against that
database's layout, so it takes the same slot without any change in the
parent. Its port budgets on ``clk`` are those of ``lir_fast`` (section 2),
and READY rises by edge 2,564 after ``rst_n``, 1.97 us at 769 ps.

The die is 291.168 by 219.510 um and the core 286.848 by 215.190 um. The
parser abuts the west edge, where the descriptor enters, and the results
leave on the east edge. The APB port is on the north edge, and the clock,
resets and test ports are on the south edge, with ``clk`` at the west end
of it where the pipeline's clock spine ends. Signals use M1 to M7 inside
the block. M8 and M9 carry the supply mesh, and the chip's supply straps
join it from above. Routing over the block is possible on M8 and M9 only
between the mesh straps.

=====================
2 Pins and budgets
=====================

The pins and their budgets are those of Bergerac-LIR Interface, section 1.
The pins are the same on every database, and the budgets of the ports on
``clk`` shrink with the grade's period. They are summarized in the
following table.

==============================  ==========  ========================================
Pins                            Edge        Budget at the block's pins
==============================  ==========  ========================================
``in_valid``, ``in_desc``       west        410 ps input delay on ``clk``
                                            (347 ps for the 1.3 GHz grades)
``out_valid``, ``out_desc``     east        365 ps output delay on ``clk``
                                            (309 ps for the 1.3 GHz grades)
``apb_*``                       north       2.5 ns of the 5 ns ``apb_clk`` period
``clk``, ``rst_n``              south, W    see section 3
``apb_clk``, ``apb_rst_n``      north       see section 3
``scan_*``, ``test_mode``       south       40% of the 10 ns shift period
==============================  ==========  ========================================

The budgets count from the mean clock arrival at the block's port
registers. Each input is assumed driven by ``BUFx4_ASAP7_75t_R`` and each
output loaded with 5 fF. The Liberty views are written for one corner each,
from the block's own constraints without the driving cells of the slow
library, so hold at the chip level is judged from the fast view itself.
They leave out the bounds that end inside the block on the reset
synchronizers' clear pins, so a parent times those resets only to the pin.

===================
3 Clocks and resets
===================

``clk`` enters at the southwest corner. Its insertion to every register
and macro clock pin is at most 324.4 ps at SS on the closed block,
with 43.5 ps of skew, and 345.7 ps with 46.7 ps of skew on ``lir_fast``
(release run r42). The timing views carry this latency, so the
integrator's clock must reach the ``clk`` pin as the chip's other sinks of
that spine do. ``apb_clk`` enters on the north edge and feeds the north
band alone. The two clocks are asynchronous to each other, and the
handshake needs at least two ``clk`` edges between any two ``apb_clk``
edges, which 909 ps (769 ps for ``lir_fast``) and 5 ns give with a wide
margin. In shift mode both clocks run at 10 ns. ``lir_eco_sweep`` keeps the
clock tree of ``lir_eco``, and its one new register is a further sink of an
existing leaf.

Both resets are asserted asynchronously and released through synchronizers
inside the block, so the integrator needs no reset synchronizer of its own.
They can be released in either order. With ``test_mode`` at 1 each reset
pin drives its domain's reset net directly, for the tester.

====================
4 Software
====================

A short core reset need not end any transfer with ``apb_pslverr``, and the
block has no interrupt, so the software reads STATUS after every command and
after any unexpected ``apb_pslverr``, and polls it while it sends no
command. When STATUS.CORE_RESET is 1 it waits for STATUS.READY, clears
STATUS.CORE_RESET, writes every table again and commits the roots last, as
rule 4 of Bergerac-LIR Interface, section 8, gives. A command counts as done
only when its APB write has completed without ``apb_pslverr``, and after a
reset of the APB side an unfinished command is repeated before any node of
an old tree is reused. Bergerac-LIR Interface, sections 6 to 8, gives the
details.

On every database but the closed block, bit 12 of a default write's DATA0
is the port's range-first option, written with the port's default in one command. A core
reset clears every option to 0 (exact first, the closed block's behaviour)
with the defaults, and an APB reset alone leaves them as they stand. After
a core reset the software writes every default again with its option. A
read of space 13 returns the option in bit 12. On the closed database the
bit is reserved, must be written 0 and reads 0.

=========
5 Power
=========

The supply pins are VDD and VSS, each as 14 M9 straps over the core. The
static drop inside the block is judged against the specification's 3% per
rail with the supply fed ideally at those straps. The drop of the closed
block is 1.28% on VDD and 1.24% on VSS (release run r42), and that of
each other database is given in the README. The chip's grid, from its
bumps to the block's M9 straps, may therefore take 1.7% of the supply on
each rail. The SRAM power in that check is the Liberty's, which is above
the specification's figures and rests on typical-only SRAM models, so the
drop and power figures (80.3 mW on the workload at TT) are estimates.

On ``lir_fast`` the macros' Liberty power rises with the clock, and the
block draws 95.4 mW on the workload at TT, 76.6 mW of it in the macros.
Its drop is 1.69% on VDD and 1.71% on VSS (run r42), also estimates.

The compact derivative draws 81.6 mW on the workload at TT, and its drop
is 1.16% on VDD and 1.05% on VSS (run r42), estimates on the same
grounds.

The workload is a line-rate stream, nine lookups in ten slots, so these
are line-rate figures. The power of the compact databases on it falls
into four groups, with leakage a part of each, given in the following
table.

=================  ==================  =====================  =========================  ===========================
Group              ``lir_compact``     ``lir_compact_lp``     ``lir_compact_wide``       ``lir_compact_wide_fast``
                   (r42)               (r42)                  (r42)                      (r42, 769 ps)
=================  ==================  =====================  =========================  ===========================
SRAM macros        65.22 mW            19.80 mW               15.98 mW                   18.61 mW
Clock network      7.08 mW             6.42 mW                4.97 mW                    5.92 mW
Registers          6.63 mW             6.64 mW                6.55 mW                    7.75 mW
Other logic        2.72 mW             2.41 mW                2.51 mW                    2.97 mW
Total              81.64 mW            35.27 mW               30.01 mW                   35.25 mW
Leakage, in these  2.78 mW             2.78 mW                1.74 mW                    1.76 mW
=================  ==================  =====================  =========================  ===========================

The SRAM Liberty is typical only and charges its read energy, 1.345 pJ,
on every clock edge whatever ``ce_in`` says. The 45.2 mW that the gates of
``lir_compact_lp`` save is therefore the model's saving. In silicon it
depends on the SRAM's clock energy on a deselected edge, which no model
here gives. With gated macros the drop is judged at a peak stream in which
every macro reads on nine edges in ten: 1.26% on VDD and 1.03% on VSS at
77.15 mW, against 0.88% and 0.81% on the workload (release run r42). The
chip's grid should be sized for the peak, because the workload's lower
current depends on how often the tables are walked.

In the SRAM Liberty a node macro of ``lir_compact_wide`` draws what one
256x128 macro draws, 1.345 pJ on each clock edge and 128.9 uW of leakage,
though a 256-bit array spends more energy on a read than a 128-bit one.
Its saving against ``lir_compact_lp``, one macro's clock energy and leakage
per tree level, is therefore the model's, and the saving of its gates
rests on the same caveat as that of ``lir_compact_lp``. Its drop is judged
at the same peak with each node macro at 5.0 mW, twice the specification's
figure for a 256x128 macro. There it is 1.18% on VDD and 1.21% on VSS at
70.52 mW, against 1.09% and 1.14% on the workload. At 1.3 GHz,
``lir_compact_wide_fast`` takes each node macro at 5.91 mW, the same figure
scaled by 909 / 769, and its drop is 1.47% on VDD and 1.50% on VSS at
83.39 mW at peak, against 1.22% and 1.22% on the workload (all of
release run r42). These figures are estimates.

================
6 Hand-off views
================

For each database the hand-off views are built from its final DEF by
``make handoff`` (``build/lir/handoff``), ``make handoff-eco``
(``build/eco/handoff``) and ``make fast`` (``build/fast/handoff``). Each set holds the files of the following table,
and its ``MANIFEST.json`` gives each file's sha256, the commit and build
folder, and for the ECO the hash of the closed database it started from.

========================  ===================================================
File                      Contents
========================  ===================================================
``lir.gds``               layout, the SRAM macros as their abstract cells
``lir.lef``               abstract with pins and obstructions on M1 to M7
``lir.v``                 netlist without physical-only cells, for simulation
                          and timing
``lir_physical.v``        netlist with fillers, tap cells and supply pins, for
                          LVS
``lir_ss/tt/ff.spef``     parasitics; the kit has one set of extraction rules,
                          so the three files hold the same nominal extraction
``lir_ss/tt/ff.lib``      timing views of ``func`` at SS, TT and FF
``lir_func.sdc``,         constraints of the two modes
``lir_shift.sdc``
========================  ===================================================

The views of ``lir_fast_eco`` are made the same way in
``build/fast_eco/handoff/`` by ``make sweep-handoff``; its manifest names
the grade's DEF that the change started from. The grades' timing views are
written from their own constraints at 769 ps,
so their port arcs, latencies and checks differ from those of the 1.1 GHz
views, and a parent times each database with its own views.

The views of ``lir_eco_sweep`` are made in ``build/eco_sweep/handoff/`` by
``make eco-sweep-handoff``, with the files of the table and the
constraints of both modes at 909 ps. Its manifest names the final DEF of
``lir_eco`` that the change started from. Its Liberty views at SS, TT and
FF take the macro arcs from the typical-only SRAM models, so every arc that
passes a macro is an estimate.

The views of ``lir_compact`` are made in ``build/compact/handoff/`` by
``make compact`` (or ``make GRADE=compact handoff``), with the files of
the table and the constraints of both modes at 909 ps. Those of
``lir_compact_wide`` are made in the same way in
``build/compact_wide/handoff/`` by ``make compact-wide``, from the
derivative's constraints, whose 10% macro derate names the node macro.
Those of ``lir_compact_wide_fast`` are made in
``build/compact_wide_fast/handoff/`` by ``make compact-wide-fast``, from
the grade's constraints of both modes at 769 ps.

Each view is read back and compared with the DEF as part of the target.
The instances that the ECO added, removed, resized or moved are listed by
``make eco-instances`` in ``build/eco/reports/instances.txt``, with cell
type and location. ``make eco-sweep-report`` lists those of
``lir_eco_sweep`` in ``build/eco_sweep/reports/instances.txt``, with the
existing instances that the change resized or reconnected, each with its
reason, and the nets rerouted with their layers. The runs table in
``runs/runs.csv`` gives the run and commit of each database.

=====================
7 What is not checked
=====================

- The SRAMs are abstract models with typical-only timing and power, so
  every figure that touches them is an estimate, and their timing carries
  10% more derate.
- The DRC deck runs on 132 of the die's 660 windows in each sign-off run.
- The block's hold margin at FF is 3.83 ps on the closed database
  and 3.83 ps on ``lir_eco``, 4.35 ps on ``lir_eco_sweep``,
  8.24 ps on ``lir_fast``, 15.01 ps on ``lir_fast_eco``,
  12.08 ps on ``lir_compact``, 9.65 ps on ``lir_compact_lp``,
  4.48 ps on ``lir_compact_wide`` and 4.35 ps on
  ``lir_compact_wide_fast`` (release run r42). Timed flat
  inside a parent, hold can read a few picoseconds worse than the block
  alone, so the parent must time the block flat or keep that margin.
- The reset bypass for the tester is simulated by the four-state reset
  check with ``test_mode`` at 1 and ``scan_en`` at 0, on the RTL and the
  final netlist of ``lir_eco`` and ``lir_fast_eco`` and, in ``make
  eco-sweep-checks``, of ``lir_eco_sweep``, and by the RTL test of short
  core resets in test mode (``make reset-test-mode-bench``). Both drive
  ``in_valid`` known from the rise of ``rst_n``, as Bergerac-LIR Interface,
  section 7, requires in test mode. No other testbench run uses
  ``test_mode`` at 1.
- With ``test_mode`` at 1 the core's reset net follows ``rst_n``, so a
  pulse that holds no rising edge of ``clk`` resets no flop of the core,
  while the APB side sees it as in ``func``. A transfer that the core served
  before the APB side saw the pulse can then end with ``apb_pslverr`` and
  keep its effect. CORE_RESET is set all the same, so software rule 4 of
  Bergerac-LIR Interface, section 8, writes the tables again. Likewise an
  ``apb_rst_n`` pulse that holds no rising edge of ``apb_clk`` resets
  nothing, so a master that drops its transfer on such a pulse can see the
  next transfer complete with the dropped one's answer. In test mode the
  tester must hold each ``apb_rst_n`` pulse over an ``apb_clk`` edge. Neither
  case of ``apb_rst_n`` is simulated or modelled.
- The drop is judged with ideal supplies at the M9 straps, not from the
  chip's bumps.
- The spare groups of the grades (four scan flops, a clock gate and
  fourteen gates in each) stand in every channel and the north band, those
  of channels A to E of ``lir_fast`` and ``lir_fast_eco`` at the channel's
  north end. On ``lir_compact``, ``lir_compact_lp`` and
  ``lir_compact_wide`` they stand along their channels. ``lir_fast_eco``
  uses 42 spare cells of groups A1 to A3 and north1, which have no x2 gate
  left.
- No check judges crosstalk, and timing sees coupling only as capacitance.
  The new wires of ``lir_fast_eco`` run down channel A beside the paths of
  levels 0 and 1. On ``lir_eco_sweep`` a new net runs on M4 beside the
  gated clock of ROOT's slot register, which then arrives about 0.035 ps
  later in the router's view. Before a hold buffer was added on the scan hop into
  ``u_root.slot_q[53]``, that cost the block's worst hold path 0.011 ps
  (3.818 ps in trial esw_t2).
