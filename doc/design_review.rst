..
   ===========================================================================
   design_review.rst Findings of the plan reviews
   ===========================================================================

##########################
Bergerac-LIR Design Review
##########################

==========
1 Findings
==========

Before design work the plan was reviewed against the requirements alone. The
review worked concrete cases through it step by step, recomputed its budgets
and reported only faults that it could show with a failing case. The seven
findings are listed in the following table, and the plan was changed for
each. The handshake and pipeline models named in the last column are
described in Protocol models.

+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| ID  | Failing case                             | Severity | Fix, or reason for none                  | Covered by             |
+=====+==========================================+==========+==========================================+========================+
| R1  | The macros power up, or gate simulation  | high     | After rst_n the update engine sweeps the | +test=core_reset,      |
|     | starts, full of ones. Every exact entry  |          | table with 256 clear tokens in at most   | +test=model, the       |
|     | then reads valid with key {63, 4095,     |          | 2,560 cycles. Lookups that enter before  | pipeline model         |
|     | 4095} and index 2047, so an untagged     |          | the last one ignore exact hits, and      |                        |
|     | frame on port 63 just after rst_n hits   |          | commands wait for the sweep.             |                        |
|     | in all four ways and returns kind 3. In  |          |                                          |                        |
|     | four-state simulation the hit flag is    |          |                                          |                        |
|     | unknown for every lookup.                |          |                                          |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| R2  | A read command is in flight when         | high     | A request withdrawn before its           | +test=apb_reset,       |
|     | apb_rst_n pulses. The APB side starts a  |          | acknowledge is abandoned, and an issued  | +test=core_reset,      |
|     | new transfer, the core sees the request  |          | token completes without an acknowledge.  | +test=model, the       |
|     | high when it finishes and raises the     |          | After its reset the core ignores the     | handshake model        |
|     | acknowledge, and the new transfer        |          | request until it has seen it low. The    |                        |
|     | completes with the old read data. A      |          | APB side raises a request only while the |                        |
|     | short rst_n pulse does the same the      |          | synchronized acknowledge is low.         |                        |
|     | other way.                               |          |                                          |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| R3  | Outer A (100 to 199, priority 6) has     | high     | No hardware change, because a second     | +test=priority         |
|     | inner 10 to 19 giving 100, and outer B   |          | inner walk would take 12 more cycles (41 |                        |
|     | (0 to 4094, priority 1) has inner 0 to   |          | in all). The specification states the    |                        |
|     | 4095 giving 200. For key (150, 30) A     |          | outer-winner-only rule, the control      |                        |
|     | wins, its inner tree misses, and the     |          | plane compiles overlapping outer ranges, |                        |
|     | default is returned although B's pair    |          | and the reference model follows the      |                        |
|     | matches.                                 |          | hardware.                                |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| R4  | A (100 to 199) and B (150 to 249) have   | medium   | The specification states the tie-break   | +test=priority         |
|     | equal priority. With root split 160 both |          | (level, then slot), the reference model  |                        |
|     | sit in the root and A wins key 170 on    |          | walks the same nodes, and the control    |                        |
|     | slot order. After an unrelated rebuild   |          | plane gives distinct priorities to       |                        |
|     | with split 210, A moves to level 1 and B |          | overlapping ranges whose order matters.  |                        |
|     | wins key 170.                            |          |                                          |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| R5  | rst_n pulses for 20 cycles between APB   | medium   | STATUS.CORE_RESET is set by every core   | +test=core_reset,      |
|     | transfers. Roots and defaults are        |          | reset and cleared by software.           | +test=apb              |
|     | cleared and nothing readable tells the   |          |                                          |                        |
|     | control plane, so every frame without an |          |                                          |                        |
|     | exact hit returns kind 0.                |          |                                          |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| R6  | The sign-off adds power.macro_mw to each | medium   | power.macro_mw is left out, and the drop | sign-off static IR     |
|     | macro's Liberty power, which is already  |          | is judged at the Liberty power, which    | drop, with the         |
|     | about 3.1 mW at 1.1 GHz. Adding 2.5, 1.5 |          | exceeds the specification's figure for   | activity of            |
|     | and 2.0 mW would count 113 mW of macros  |          | every macro. IR figures are marked as    | +test=workload         |
|     | against the specification's 48 mW.       |          | estimates.                               |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| R7  | Counting flops (about 6,300) and logic   | medium   | RANGES_PER_NODE is set to 6, the first   | first synthesis        |
|     | (about 10,500) from the stages and       |          | synthesis count becomes the planned      |                        |
|     | tables gives about 17,000 cells at       |          | size, and nothing is added to reach a    |                        |
|     | synthesis, not 48,000. RANGES_PER_NODE   |          | size.                                    |                        |
|     | is the only lever and can only lower the |          |                                          |                        |
|     | count from 6.                            |          |                                          |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+

================
2 Second review
================

A second review of the plan found the three cases of the following table.
Each changed the rules of the control plane or of the handshake, and none
changed the lookup pipeline.

+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| ID  | Failing case                             | Severity | Fix, or reason for none                  | Covered by             |
+=====+==========================================+==========+==========================================+========================+
| S1  | Copying inner ranges between partly      | high     | The control plane's compiler splits      | +test=priority         |
|     | overlapping outer ranges makes false     |          | outer ranges wherever the set of         |                        |
|     | matches. Outer A (100 to 200, priority   |          | overlapping ranges changes, each piece   |                        |
|     | 5) has inner 10 to 20 and outer B (150   |          | with its own inner tree, and checks      |                        |
|     | to 300, priority 3) has inner 30 to 40.  |          | every compiled tree against a search of  |                        |
|     | Copied into A's tree, B's inner range    |          | the original range list. The hardware    |                        |
|     | matches key (120, 35), although B does   |          | does not change.                         |                        |
|     | not contain 120.                         |          |                                          |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| S2  | A core reset shorter than one apb_clk    | high     | The APB side holds a core-in-reset flag, | +test=core_reset, the  |
|     | period arrives during an open APB        |          | which rst_n sets asynchronously and a    | handshake model,       |
|     | transfer. After its reset the core       |          | two-stage apb_clk synchronizer releases, | +test=reset_flag       |
|     | ignores the request until it has seen it |          | read by the bridge through one more      |                        |
|     | low, while the APB side holds the        |          | flop. While it is set, any open transfer |                        |
|     | request until it is acknowledged, so     |          | ends with apb_pslverr and the request is |                        |
|     | apb_pready stays at 0 and the port       |          | lowered. The core arms only once the     |                        |
|     | hangs.                                   |          | bridge's view of the flag, crossed back  |                        |
|     |                                          |          | to clk, has shown the reset end.         |                        |
|     |                                          |          | The flag has no test bypass, so the      | +test=reset_test_mode  |
|     |                                          |          | same holds with test_mode at 1.          |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| S3  | apb_rst_n pulses while a root commit is  | high     | A command counts only when its APB write | +test=apb_reset, the   |
|     | open, so the commit is abandoned before  |          | completes without an error, and the      | handshake model        |
|     | its token is issued. Software counts the |          | acknowledge of a CMD write comes after   |                        |
|     | commit as done and writes old nodes that |          | its token is taken. After an APB reset   |                        |
|     | the still committed tree uses, and       |          | an unfinished commit is repeated before  |                        |
|     | lookups walk a mixture of trees.         |          | old nodes are written.                   |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+

==================
3 Closure review
==================

A reading of the signed-off block's constraints, flow, run records and
pictures found the cases of the following table. Each was fixed at its
cause or shown fine, and no requirement was eased.

+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| ID  | Failing case                             | Severity | Fix, or reason for none                  | Covered by             |
+=====+==========================================+==========+==========================================+========================+
| C1  | The own clock check left out the 21      | high     | The check judges every register and      | make check-clock and   |
|     | macro clock pins. Counted with them, the |          | macro clock pin at SS, TT and FF. The    | check-clock-fails, run |
|     | rebuilt block had 81.1 ps of skew at SS, |          | global-route stage pads taps and macro   | r12 (43.5 ps)          |
|     | as tap delays were sized on placement    |          | buffers from routed estimates.           |                        |
|     | estimates that miss the trunk's rule.    |          |                                          |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| C2  | Static drop 2.97% against 3% at the west | medium   | Core M5 straps at 8.64 um, a sixth of    | run r12 (1.28%),       |
|     | ends of channels A and B, each fed by    |          | the channel period, so every channel's   | make ir-map            |
|     | one M5 strap pair, before the late       |          | rows reach two pairs.                    |                        |
|     | change adds cells in channel E.          |          |                                          |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| C3  | Synthesis built the reset bypass with a  | low      | The select is an instantiated AO22 cell  | sign-off exceptions,   |
|     | consensus term, so case analysis on      |          | that the timer blocks, and the 1818 ps   | crossings, run r12     |
|     | test_mode did not block rst_n, and two   |          | bounds are gone. The other 4,364         |                        |
|     | 1818 ps bounds from the reset pins       |          | excepted endpoints are the shift mode's  |                        |
|     | stood in the constraints.                |          | reset bound and the clear-pin bounds.    |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| C4  | A control mutant in u_record (the output | low      | None in the RTL. The mutant is           | +test=core_reset with  |
|     | clock gate's reset term removed) was     |          | observable: out_desc keeps a result      | +idle_zero,            |
|     | taken as unobservable without a proof.   |          | through a core reset. The interface now  | make mutant-proof,     |
|     |                                          |          | states that out_desc is 0 while          | make mutant-bench      |
|     |                                          |          | out_valid is 0, and the bench checks it. |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| C5  | Mutant draws with seeds 2 to 5 left 17   | low      | None in the RTL. New phases in the       | +test=core_reset,      |
|     | survivors, most in control logic: busy   |          | core_reset and apb cases catch 7: short  | +test=apb, run r15     |
|     | that clears with a token pending, a core |          | rst_n pulses, reads as the core leaves   |                        |
|     | reset of one edge after a short pulse,   |          | reset, commands held by and pending      |                        |
|     | a refused transfer that starts again and |          | behind the sweep, root and default       |                        |
|     | root entries that keep their node.       |          | read-back. The other 10 are kept with    |                        |
|     |                                          |          | their reasons in run r15.                |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+

=====================
4 Late change review
=====================

The late change, a per-port range-first option beside the defaults, was
reviewed in the same way before its patch was written. The cases of the
following table were found.

+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| ID  | Failing case                             | Severity | Fix, or reason for none                  | Covered by             |
+=====+==========================================+==========+==========================================+========================+
| E1  | A default write with a new option and a  | high     | The option is written by the default     | +test=option and its   |
|     | lookup of the same port one slot behind  |          | write's token at MERGE in the same cycle | slot check, run r13    |
|     | it: an option written one cycle after    |          | as the default, from the same command    |                        |
|     | the default gives the lookup the new     |          | data, so a lookup sees both or neither.  |                        |
|     | default with the old order.              |          |                                          |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| E2  | The option's 64-to-1 read sits ahead of  | medium   | None needed. The patch is repaired alone | sign-off slack, run    |
|     | MERGE's candidate pick, and synthesis    |          | on the routed database, and the block's  | eco_r01                |
|     | estimated the worst MERGE endpoint       |          | worst setup path stays elsewhere         |                        |
|     | (record_addr) at +7 ps against +72.      |          | (+126.5 ps).                             |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| E3  | The option flops placed in channel E's   | medium   | The new cells stand beside the default   | run r13                |
|     | spare strip are 55 to 75 um from their   |          | table's entries in channel D, on their   |                        |
|     | entries' clock branches in channel D:    |          | entries' gated clocks.                   |                        |
|     | setup -164 ps after repair and 1,393     |          |                                          |                        |
|     | hold buffers asked for.                  |          |                                          |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| E4  | A core reset that left the option set    | medium   | The option loads 0 through its entry's   | +test=option           |
|     | would give range-first lookups on a port |          | clock gate during a core reset, and an   |                        |
|     | whose default software has not yet       |          | APB reset alone leaves it.               |                        |
|     | written again.                           |          |                                          |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+

======================
5 Speed grade review
======================

The 1.3 GHz grade of section 10 of the specification changes the floorplan,
so a reviewer who had not worked on the design was given the requirements
and the specification alone and asked to break the plan, above all its
budgets across corners, the spare cells against the late change, and the
chain order against hold. The cases of the following table were found. Run
r16 holds the figures named in the last column.

+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| ID  | Failing case                             | Severity | Fix, or reason for none                  | Covered by             |
+=====+==========================================+==========+==========================================+========================+
| G1  | Ln.R closes only on a nominal 30 ps      | high     | The lead is not used. The grade's own    | sign-off slack, make   |
|     | macro clock lead: L2.R is -26.6 ps at    |          | layout met every stage at its first      | paths worst path into  |
|     | 769 ps on the 1.1 GHz layout, and a      |          | routing, with SLVT cells chosen by       | each stage, run r16    |
|     | capture register 10 ps early in its      |          | repair (15.8 % of cells). The worst Ln.R |                        |
|     | channel would leave it short.            |          | endpoint is +77.1 ps (L0.R) at SS by the |                        |
|     |                                          |          | router's timer, and sign-off's setup     |                        |
|     |                                          |          | slack is +77.6 ps.                       |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| G2  | Spare flops on a gated branch of the     | high     | The spare flops hang on clk and are      | check-floorplan spare  |
|     | design only clock when that branch is    |          | balanced with the registers around them, | groups, sign-off       |
|     | enabled, may hang on a branch far away,  |          | and each group has its own clock gate    | equiv, run r16         |
|     | and a metal change cannot move a clock   |          | with the enable tied low and the output  |                        |
|     | pin without a spare clock gate.          |          | open, so a gated branch can be made in   |                        |
|     |                                          |          | metal. On the design's gated branches    |                        |
|     |                                          |          | the sign-off equivalence proof left 9    |                        |
|     |                                          |          | spare registers undecided (run           |                        |
|     |                                          |          | fast_r02). No metal-only change was      |                        |
|     |                                          |          | tried.                                   |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| G3  | With MERGE in channel E the level 7      | high     | Accepted, and section 10.3 now says so.  | make paths worst path  |
|     | result and slot cross the level 7 and    |          | MERGE's worst path is +147.3 ps at SS    | into MERGE, check-     |
|     | exact columns instead, so the crossing   |          | against +18.1 ps for the 1.1 GHz layout  | floorplan guided       |
|     | moves rather than goes.                  |          | at 769 ps. No global placement follows   | units, run r16         |
|     |                                          |          | the guide's removal.                     |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| G4  | No strip lies east of the record macro,  | high     | Section 7.2 now states that the record   | sign-off electrical    |
|     | so the 93 result pins have rows behind   |          | column stands against the core's east    | and slack, make paths  |
|     | them only in the bands, and their        |          | edge. The result pins lie on M6 over the | output ports, run r16  |
|     | buffers cannot stand at the pins.        |          | record macro, the result gates join the  |                        |
|     |                                          |          | channel E guide, and the output class    |                        |
|     |                                          |          | keeps +176.6 ps at SS with every slew    |                        |
|     |                                          |          | and capacitance limit met.               |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| G5  | A 30 ps lead from buffers shrinks at FF  | medium   | The lead is not used. Skew over every    | check-clock, run r16   |
|     | and can push the skew over every leaf    |          | leaf of clk is 43.3 ps at SS, and the    |                        |
|     | past 80 ps.                              |          | macros sit within the registers' spread. |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| G6  | The port delays were scaled with the     | medium   | The grade's port budgets (347 and 309    | sign-off slack with    |
|     | period, and a parent that keeps 410 ps   |          | ps) are those of its specification's     | the grade's limits     |
|     | at the input would leave about 6 ps.     |          | locked limits. A parent that keeps the   |                        |
|     |                                          |          | 1.1 GHz budgets must use the 1.1 GHz     |                        |
|     |                                          |          | block.                                   |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| G7  | SLVT swaps on the compare cones of all   | medium   | None needed. SLVT cells are 15.8 % of    | check-vt, run r16      |
|     | levels may reach the 32 % cap.           |          | all cells.                               |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| G8  | The spares cannot take a change like the | medium   | Accepted, and section 10.3 says the      | check-floorplan spare  |
|     | late change (64 flops, 51 gates), hold   |          | spares serve control fixes. The tie nets | groups, sign-off       |
|     | only x1 drives, and one tie cell drives  |          | meet every slew and capacitance limit,   | electrical             |
|     | about 45 pins.                           |          | and the spare area is 1.6 % of the cell  |                        |
|     |                                          |          | area, not 0.5 % as first written.        |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| G9  | Reordering may end a chain on a          | medium   | The floorplan check reads the layout     | check-floorplan (after |
|     | synchronizer's first stage, mixes        |          | after the tree and checks every chain's  | the tree), check-scan  |
|     | clocks, and 'chains keep their flops'    |          | clock, ends and balance. Spare flops     | on the final netlist,  |
|     | ignores the spare flops.                 |          | join the chains at stitching, before the | sign-off slack shift   |
|     |                                          |          | reorder. Hold in shift mode at FF is     | FF                     |
|     |                                          |          | met, and all eight chains shift on the   |                        |
|     |                                          |          | final netlist.                           |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| G10 | The 1.1 GHz late change reserved channel | medium   | Recorded for the 1.1 GHz databases (run  | run r13                |
|     | E while MERGE and its clock gates stood  |          | r13), and sections 7.2 and 9.3 now       |                        |
|     | in channel D.                            |          | describe them as built.                  |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| G11 | The guide, spares, reorder and lead edit | medium   | Every new behaviour is a setting that    | make signoff from a    |
|     | scripts that the frozen 1.1 GHz block    |          | the 1.1 GHz settings leave off, and both | clean clone, run r17   |
|     | must still build from.                   |          | 1.1 GHz databases rebuild to the hashes  |                        |
|     |                                          |          | that the README records.                 |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+
| G12 | The reset bounds shrink to 769 ps, and   | low      | The reset and crossing bounds are one    | sign-off constrained,  |
|     | the drop rises with the macros' Liberty  |          | core period by the constraints and are   | slack and ir, run r16  |
|     | power at 1.3 GHz.                        |          | met. The drop is 1.56 % (VDD) on the     |                        |
|     |                                          |          | worst rail (an estimate on typical-only  |                        |
|     |                                          |          | macro power).                            |                        |
+-----+------------------------------------------+----------+------------------------------------------+------------------------+

The review also found a question of the specification that the grade does
not change. A token cannot take the slot right after another take, so a
stream of two idle slots and nine lookups, repeated, would make the sweep
after a core reset take about 2,816 cycles, past the 2,560 cycles that
Bergerac-LIR Interface bounds it by. No bench run makes that stream, and
the figure rests on reading the RTL (run r15). It is listed in the README.

=============
6 Found sound
=============

The reviews found the following parts of the plan sound:

* the stage schedule and the latency of 29 cycles, with the hand-off from
  level 3 to level 4
* the order of tokens and lookups at every stage, through commits with keys
  in flight, splits and merges by copy, and node reuse right after a commit
* the field widths (node 256 bits at six ranges, exact entry 42 of 64 bits,
  descriptor 96 bits, result 92 bits)
* the port budgets, the floorplan arithmetic, the pin counts, routing over
  the macros and the SLVT cap
* the throughput of 990.1 M lookups/s against 990, which leaves so little
  margin that the testbench measures whole ten-cycle frames at exactly 909 ps
* clock insertion from the corner at about 270 to 320 ps with LVT trunk
  buffers, against more than 350 ps with RVT

Any later change to the architecture is reviewed in the same way before it
is built.

======================
7 Sweep change review
======================

The plan of the sweep change (Bergerac-LIR Specification, section 11) was
reviewed by a reviewer who had not worked on it and was given the
requirements and the plan. The take rule was found sound: the index taken
right after a take, the stop after index 255, READY and the exact-enable
mark, commands after the sweep, resets and scan. The three cases of the
following table were shown, and the plan was changed for each.

+------+------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                  | Covered by             |
+======+==========================================+==========+==========================================+========================+
| S1   | On one idle slot in ten, with the idle   | high     | Bergerac-LIR Interface restates the      | bench phases with one  |
|      | slots at edges 2, 12, 22 and so on after |          | bound as the count from the rise of      | idle slot in ten and   |
|      | rst_n rises, READY rises at edge 2,564   |          | rst_n that this stream gives, 2,564      | with idle pairs and    |
|      | on every database, fixed or not, because |          | edges, derived in section 11.5 of the    | threes of the sweep    |
|      | that stream has no idle pair for the fix |          | specification. This moves no figure.     | change (run record     |
|      | to use. The plan asked for at most 2,560 |          | Every legal stream must meet it after    | r18)                   |
|      | cycles from the release, which no fix    |          | the fix, and the testbench checks the    |                        |
|      | can give.                                |          | exact edge at which READY rises against  |                        |
|      |                                          |          | the model.                               |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| S2   | Taken back to back from an idle input,   | medium   | A bench phase writes valid exact         | bench phase of exact   |
|      | the 256 clear tokens put 22 tokens       |          | entries, resets the core with the input  | entries through an     |
|      | between ROOT and the write at EX.A,      |          | idle until READY and then looks up every | idle core reset of the |
|      | against 11 before. No test ran that      |          | index, so a skipped or repeated index    | sweep change (run      |
|      | case, and none would see an index        |          | shows as a false exact hit. The 5-bit    | record r18)            |
|      | skipped or taken twice.                  |          | count of tokens in flight holds the 27   |                        |
|      |                                          |          | that it counts at most (specification,   |                        |
|      |                                          |          | section 11.4).                           |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| S3   | The plan's fallback, an ECO that adds    | medium   | The fallback has a configuration of its  | run r20                |
|      | cells, would break the metal-only        |          | own, with every cell fixed in place and  |                        |
|      | configuration's goal of no cells added   |          | its own goals on cells added and nets    |                        |
|      | and its freeze of the base layers, and   |          | rerouted. The metal-only goals were      |                        |
|      | those goals may not move after a miss.   |          | written before its first run; the        |                        |
|      |                                          |          | fallback's were written after it (see    |                        |
|      |                                          |          | below).                                  |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+

The review also corrected the plan on the locked testbench. Its random and
sparse streams do hold idle slots in pairs, but none makes the worst stream
of two idle slots between nine lookups.

The built change was then reviewed by a reviewer who had not worked on it
and was given the requirements and the specification alone. The take rule
was again found sound, with no legal stream that misses edge 2,564. The
cases of the following table were shown, each with its fix or reason and
its test or run.

+------+------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                  | Covered by             |
+======+==========================================+==========+==========================================+========================+
| V1   | No slack or hold figure is given for the | high     | The run record gives the worst setup at  | run r20 (make sweep-   |
|      | new paths, which pass up to four spare   |          | SS and hold at FF of every group of new  | report), sign-off      |
|      | gates (70 to 160 ps each at SS) and a    |          | or changed endpoints in both modes,      | fast_eco_r01           |
|      | run down channel A.                      |          | before and after the change. The sign-   |                        |
|      |                                          |          | off's slack check passed (block: setup   |                        |
|      |                                          |          | +78.4 ps, hold +11.7 ps).                |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| V2   | The copy of the lookup flag takes the    | high     | Both endpoints are reported: the copy    | run r20, sign-off      |
|      | input register's D net, which carries    |          | keeps +8.4 ps of setup and the input     | fast_eco_r01           |
|      | in_valid, to the north end of channel A  |          | register +38.2 ps on the router's timer, |                        |
|      | and loads that net.                      |          | which reads about 60 ps below the sign-  |                        |
|      |                                          |          | off's; the sign-off's port budgets       |                        |
|      |                                          |          | passed.                                  |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| V3   | A copy equals its original only if both  | high     | Specification, section 11.6, states that | sign-off fast_eco_r01  |
|      | are clocked in the same cycles; the plan |          | the originals are on ungated clk with    | (equiv, rtl)           |
|      | did not say whether tok_index and the    |          | their enables at D, as the spare flops.  |                        |
|      | input register are gated.                |          | The sign-off's equivalence proves each   |                        |
|      |                                          |          | copy against the patched RTL.            |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| V4   | Section 11.6 said that no path crosses   | medium   | Text corrected: the first take runs up   | run r20                |
|      | the channel twice and that no net ROOT   |          | and back, and the nets that gain pins    |                        |
|      | reads gains a load, while the first take |          | are listed with their wire in the        |                        |
|      | goes up to the OR gate and back.         |          | instance list. The worst ROOT path keeps |                        |
|      |                                          |          | +8.6 ps on the router's timer (+14.3     |                        |
|      |                                          |          | before).                                 |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| V5   | The interface counted edges from the     | medium   | Interface and section 11.5 restated:     | document change        |
|      | first that meets the recovery time and   |          | edge 1 is the first edge that meets the  |                        |
|      | also said that a rise closer to an edge  |          | recovery time; counted from the first    |                        |
|      | adds one cycle, which cannot both hold.  |          | edge after the rise, such a rise gives   |                        |
|      |                                          |          | one edge more.                           |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| V6   | Read literally from the core's leaving   | medium   | Kept as finding S1 says: the restated    | document               |
|      | reset, the released RTL already took     |          | bound fixes the reference point that the |                        |
|      | 2,562 cycles on one idle slot in ten,    |          | locked testbench has always used (2,560  |                        |
|      | two over the old 2,560.                  |          | plus 4 from the release), and every      |                        |
|      |                                          |          | database's figure stands in the          |                        |
|      |                                          |          | interface.                               |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| V7   | BUSY, STATUS and the APB hold in the     | medium   | BUSY is set by a command alone, so       | bench phases of run    |
|      | tail of the sweep were not defined; a    |          | STATUS reads 0x4 and then 0x6. A clear   | record r18             |
|      | DATA write after READY could meet clear  |          | token writes zero whatever the staging   |                        |
|      | tokens still in flight.                  |          | buffer holds, because EX.H masks the     |                        |
|      |                                          |          | entry data. A bench phase makes a held   |                        |
|      |                                          |          | access and a CMD write in the first      |                        |
|      |                                          |          | cycle after READY.                       |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| V8   | The change had no bench phases of its    | medium   | The bench patch adds the streams, the    | run record r18, sign-  |
|      | own.                                     |          | index walk, a core reset in mid-sweep    | off gatesim            |
|      |                                          |          | and the accesses after READY (run record |                        |
|      |                                          |          | r18). The sign-off's netlist simulation  |                        |
|      |                                          |          | runs the bench on the final netlist.     |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| V9   | No check judges crosstalk, and new wires | medium   | Not checked: neither the sign-off nor    | open                   |
|      | toggle beside the level 0 and 1 paths    |          | the router's timer models crosstalk      |                        |
|      | during the sweep.                        |          | beyond coupling capacitance. Listed as   |                        |
|      |                                          |          | open.                                    |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| V10  | Metal-only work cannot resize a driver   | medium   | The sign-off's electrical check passed;  | sign-off fast_eco_r01, |
|      | or add a diode, so slew, load and        |          | the kit has no antenna rules, and the    | make sweep             |
|      | antenna on the new and trimmed nets need |          | router's antenna check found none; the   |                        |
|      | a check.                                 |          | spliced layout has no wiring fault, dead |                        |
|      |                                          |          | end or rule violation.                   |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| V11  | The frozen layers start at V5, so a      | medium   | The instance list compares every net's   | run r20, sign-off      |
|      | stray change to another net on M1 to M5  |          | wiring with the grade's and finds        | fast_eco_r01 (goals)   |
|      | would pass.                              |          | exactly the 69 nets of the patch, as     |                        |
|      |                                          |          | does the sign-off's count of nets        |                        |
|      |                                          |          | rerouted.                                |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| V12  | Empty slots now load in_desc during the  | medium   | Section 11.3 describes them. The four-   | make sweep-checks      |
|      | sweep, which the plan did not describe.  |          | state reset check drives in_desc unknown | (check-xprop)          |
|      |                                          |          | in idle slots through the sweep and sees |                        |
|      |                                          |          | no unknown at the outputs on the RTL and |                        |
|      |                                          |          | the final netlist.                       |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| V13  | The spares taken into service need a     | medium   | Section 11.6 maps each spare flop; the   | make sweep-checks      |
|      | mapping to RTL registers, and their scan |          | scan shift check passes through all      | (check-scan), run r20  |
|      | links and shift-mode hold a check.       |          | eight chains of the final netlist, and   |                        |
|      |                                          |          | shift-mode hold keeps +14.9 ps on the    |                        |
|      |                                          |          | new endpoints.                           |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| V14  | The proof that every legal stream meets  | medium   | Section 11.5 states the assumptions, and | document change        |
|      | the bound rests on unstated assumptions, |          | the interface says that an APB reset     |                        |
|      | and the bound was tied to both resets.   |          | does not delay READY.                    |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| V15  | Text: a section number, the north band's | low      | Corrected in section 11.                 | document change        |
|      | groups, the sweep's length in cycles,    |          |                                          |                        |
|      | the carry formula and the axis of        |          |                                          |                        |
|      | positions.                               |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+

The fallback of finding S3 is ``signoff/lir_fast_eco_placed.toml``. It was
written after the metal-only change's first sign-off run, which passed,
and not before it as the plan review asked; no layout was built for it.

==================================
8 Sweep change review at 1.1 GHz
==================================

The plan of the sweep change on the 1.1 GHz database (Bergerac-LIR
Specification, section 12) was reviewed by a reviewer who had not worked on
it and was given the requirements and the whole plan. The three cases of the
following table were shown, and the plan was changed for each before the
change's first sign-off run.

+------+------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                  | Covered by             |
+======+==========================================+==========+==========================================+========================+
| T1   | The goal on cells added was to come from | medium   | The goal allows one repair cell for each | goals in commit        |
|      | the patch's mapped cells, which hold no  |          | register whose input cone changes and    | 53ce828, before        |
|      | hold buffer, although repair buffers     |          | each scan hop of the new flop (20 + 14 = | sign-off esw_t1; the   |
|      | count among the cells added. The 1.1 GHz |          | 34), from the late change's 21 repair    | instance list's 11     |
|      | layout needed about 3,900 hold buffers   |          | cells for 64 flops. The block's worst    | repair cells and 31    |
|      | for 3.8 ps of margin at FF, so the new   |          | setup and hold slack are goals no lower  | cells added (run       |
|      | scan hop and the short paths beside ROOT |          | than those of lir_eco in run r21.        | esw_r02)               |
|      | need some, and a goal that never moves   |          |                                          |                        |
|      | would be missed at the first run.        |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| T2   | "The nearest chain" could put a clk flop | low      | The new flop joins the nearest chain of  | check-floorplan (no    |
|      | on the apb_clk chain, because the update |          | its own clock (chain 1, after            | chain mixes clocks),   |
|      | engine shares the north band with the    |          | node_we_q) and is clocked from the clk   | check-scan (all eight  |
|      | APB registers, and the hop would cross   |          | leaf clknet_leaf_6_clk_tap_B.            | chains of the final    |
|      | asynchronous clocks untimed.             |          |                                          | netlist)               |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| T3   | The instance list named only cells added | low      | The list also names every existing       | make eco-sweep-        |
|      | and nets rerouted, so chip integration   |          | instance resized, moved or reconnected,  | instances-check and    |
|      | could not see the existing instances     |          | each with its reason (2 resized, 25      | its failing case, the  |
|      | that the change alters, such as the next |          | reconnected in run esw_r02).             | netlist comparison of  |
|      | flop of each new scan hop.               |          |                                          | the list's script      |
+------+------------------------------------------+----------+------------------------------------------+------------------------+

The built change was not given to a fresh reviewer, because its take rule
is that of release 1.2, which was reviewed twice (section 7), and its
layout method is the late change's. The one hazard that the run met, a new
net coupling onto the slot register's gated clock, cost the block's worst
hold 0.011 ps in trial esw_t2 and was caught by the sign-off's hold goal
(Bergerac-LIR Specification, section 12.4).

=============================
9 Compact derivative review
=============================

The plan of the compact derivative (Bergerac-LIR Specification, section
13) was reviewed by a reviewer who had not worked on it and was given the
requirements, the whole plan and the built flow's floorplan settings. The
4:3 arithmetic, the pins per edge on the shorter edges, the die aspect
after rounding, the static IR drop and clock insertion on a shorter die,
and the pin order comparison across outlines were found sound. The five
cases of the following table were shown, and the plan or the locked limits
were changed for each before the derivative's first sign-off run.

+------+------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                  | Covered by             |
+======+==========================================+==========+==========================================+========================+
| U1   | The least channel of the flow is 14 um   | high     | The derivative's channel rows are 11.5   | floor trial, run       |
|      | of rows with a 2.16 um halo each side,   |          | um with the same halos, a least channel  | record r24 (taps 12.4  |
|      | 18.576 um on whole sites, and five       |          | of 16.038 um; six channels take 96.23 of | um from a cell at      |
|      | channels already stand at it. Six such   |          | the 96.33 um left beside the columns.    | most, every macro pin  |
|      | channels beside 170.81 um of columns     |          | The same floor gives a south band of     | routed, no overflow,   |
|      | need a core 282.3 um wide, so a 4:3 core |          | 12.69 um and a north band of 19.06 um.   | placed +79.7 ps at     |
|      | of 267.2 um cannot be built, and channel |          | It was set from a trial at placement and | SS); check-floorplan   |
|      | E would get 3.5 um.                      |          | global route before the outline was      | on the routed layout   |
|      |                                          |          | fixed.                                   |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| U2   | The flow's ceiling on routed             | medium   | The ceiling is 63%, one point above the  | check-utilization on   |
|      | utilization (60%) fails the derivative   |          | highest of the trial's layouts, each of  | the routed derivative  |
|      | by design: at 60% starting, the 1.1 GHz  |          | which routed without a router violation  | (61.7%, run cmp_r02)   |
|      | block's 27% growth from netlist to route |          | at 61.7 to 62.0%.                        |                        |
|      | gives about 61.6%.                       |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| U3   | A floorplan rule on each spare group's   | medium   | The rule applies where the configuration | check-floorplan-fails  |
|      | place along its channel would fail the   |          | asks for it (the derivative). The grade  | on the derivative      |
|      | grade and its metal-only change, whose   |          | keeps its groups at the channels' north  | (spares_north); make   |
|      | groups stand at the north ends, so make  |          | ends as a listed erratum.                | signoff on all six     |
|      | signoff could not pass on six databases. |          |                                          | databases              |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| U4   | The cell area goal compared unlike sets: | medium   | The goal is 4,428 um2 (4,354.1 plus      | the goal in commit     |
|      | the derivative adds 23 spare groups      |          | 73.8), and each hold lever was tried     | b831649, before run    |
|      | (73.8 um2) that lir_eco_sweep lacks, and |          | alone before it was taken (trials cmp_t1 | cmp_r01; the sign-off's|
|      | r19's levers were estimates, of which    |          | to cmp_t4).                              | cell_area_um2          |
|      | the one tried gave a fifth.              |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| U5   | The die area ceiling of 55,700 um2 held  | low      | The locked ceiling is 55,850 um2, and    | the sign-off's         |
|      | a scan netlist of up to about 3,520 um2  |          | the die area governs.                    | die_area_um2 goal      |
|      | at 60%, 2% over the estimate, while the  |          |                                          | (55,630 um2)           |
|      | outline comes from the derivative's own  |          |                                          |                        |
|      | netlist.                                 |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+

=======================
10 Power change review
=======================

The plan of the power change (Bergerac-LIR Specification, section 14) was
reviewed before work began, against the requirements, the whole plan, the
locked testbench, the model's case generator, the RTL's memory enables and
the SRAM Liberty. The enables were found sound. Every access that the
design needs raises ``ce`` at its macro, and each ``ce`` is a register
launched one edge ahead, so a latch-based gate takes it in time. Scan shift
behaves as before with ``scan_en`` on the gate's test pin, and the 21 gates
(about 0.26 um2 each) fit under the cell area goal. The four cases of the
following table were shown. They corrected how power is measured and where
the drop is judged, and the plan was changed for each.

+------+------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                  | Covered by             |
+======+==========================================+==========+==========================================+========================+
| P1   | The plan took the workload for about     | high     | The workload is the line-rate            | counts and baseline of |
|      | 2,000 lookups in 203,000 cycles and      |          | measurement. Each macro's enabled edges  | run record r27 (commit |
|      | asked for a new line-rate case. The      |          | are counted from that run's activity on  | 5f86fb1, before the    |
|      | locked testbench sends each phase's keys |          | its ``ce`` pin.                          | RTL patch in commit    |
|      | again in every wanted slot until the     |          |                                          | 19339c8); the          |
|      | phase's APB operations finish, so the    |          |                                          | sign-off's power_mw on |
|      | workload already streams about 182,000   |          |                                          | the workload, 34.46 mW |
|      | lookups at nine slots in ten. A new      |          |                                          |                        |
|      | case's repeats are set at run time, so   |          |                                          |                        |
|      | the model could not count its reads.     |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| P2   | The testbench takes cases only by name,  | high     | No new case. The peak stream is a phase  | the peak               |
|      | the derivative already lists the twelve  |          | of an existing case file within the      | configuration's power  |
|      | runs that the sign-off allows, and one   |          | twelve runs, judged by a second          | and drop on its window |
|      | ``[power]`` table names one run. Two new |          | configuration with the same design and   | (run record r28)       |
|      | cases could not run, and a drop judged   |          | files and its own ``[power]`` table.     |                        |
|      | on a second run needed a configuration   |          |                                          |                        |
|      | that the plan lacked.                    |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| P3   | Gated, a macro's Liberty power on the    | high     | The 3% limit is judged at peak, where    | the peak               |
|      | workload falls below the specification's |          | every macro reads on about nine edges in | configuration's drop   |
|      | SRAM figures (level 0, read on at most   |          | ten (about 2.66 mW). The workload's drop | per rail (run record   |
|      | about 61% of edges, 1.80 mW against 2.5  |          | is reported beside it, and section 8.3   | r28; Bergerac-LIR      |
|      | mW), so a drop check on the workload     |          | of the specification is restated for the | Specification, section |
|      | would be judged at less macro current    |          | gated macros.                            | 14.4)                  |
|      | than the specification states.           |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| P4   | The plan added leakage to the macro,     | low      | The baseline gives the four groups that  | the baseline table of  |
|      | clock, register and logic groups, which  |          | add up to the total, with leakage shown  | run record r27 (81.63  |
|      | already add up to the total (65.20 +     |          | as a part of each.                       | mW, of which 2.778 mW  |
|      | 6.14 + 6.48 + 2.45 = 80.27 mW in run     |          |                                          | is leakage)            |
|      | esw_r02), so the baseline and the        |          |                                          |                        |
|      | leakage lever counted leakage twice.     |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+

The plan's own figure of a workload about 99% idle came from the same
misreading as P1 and was corrected with it.

================================
11 Node-wide derivative review
================================

The plan of the node-wide derivative (Bergerac-LIR Specification, section
15) was reviewed against the requirements, the whole plan, the drafted
limits, the built flow's floorplan, channel plan and constraints, the power
change's RTL and the macro views. The macro area (28,540 um2) and the start
of about 59.7% in the compact die, the 170.05 um of columns, the node
macro's 523 pins at 0.144 um on M4 tracks with origins on the 0.048 um grid,
and the node macro's Liberty, equal to the 256x128 macro's but for width
(218 ps read, 1.345 pJ per edge, 128.9 uW leakage), were found sound. So
were the 2.21 mW added to each node macro for 5.0 mW at peak, the model's
saving of about 3.7 mW against the 35 mW bar, the bit order and the 64-bit
read select, whole-word writes, and the gate assertion with ``scan_en`` as
the test enable. The five cases of the following table were shown, and the
plan was changed for each.

+------+------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                  | Covered by             |
+======+==========================================+==========+==========================================+========================+
| W1   | The plan gave channels A and B 32.46 um  | medium   | The specification takes the widths that  | floor trial, run       |
|      | each and channel E 16.138 um. The flow's |          | the channel plan gives (west 16.038, A   | record r32, with the   |
|      | channel plan shares the free width by    |          | 27.648, B 27.810 and E 25.592 um) and    | flow's widths; the     |
|      | each strip's cell area and enlarges      |          | derives the M5 straps from them, 8.559   | strap derivation       |
|      | channel E for spare area, which from the |          | um at an offset of 2.5 um.               | (Bergerac-LIR          |
|      | flop counts gives E about 22.7 um and A  |          |                                          | Specification,         |
|      | and B about 29.2 um, so the strap        |          |                                          | sections 15.4 and      |
|      | derivation and the trial would start     |          |                                          | 15.5)                  |
|      | from the wrong strip edges.              |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| W2   | The shared constraints derate the        | medium   | The derivative's constraints stand in    | the sign-off's sdc and |
|      | 256x128, 256x64 and 2048x39 macros by    |          | files of their own that name its macro   | constrained checks on  |
|      | 10%. Without a 256x128 view that name    |          | types for the 10% derate. The released   | the derivative; the    |
|      | matches nothing and the flow stops. With |          | constraints stay as released.            | released databases'    |
|      | one loaded, the node macros get the      |          |                                          | rebuild to their       |
|      | cells' 5%, so every level's read path is |          |                                          | hashes in the release  |
|      | 11 ps optimistic. The node macro's name  |          |                                          | run                    |
|      | in the shared file would match nothing   |          |                                          |                        |
|      | in the seven released databases.         |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| W3   | In R0 a climbing column puts a level's   | low      | The climbing columns C2 and C4 are       | check-floorplan-fails  |
|      | read data (0.05 to 36.8 um of the macro) |          | mirrored about the x axis, with their    | on the derivative      |
|      | 127 to 165 um from the next level's      |          | origins half a track off the grid so     | (wide_orient, level    |
|      | address pins (79.4 to 83.7 um of the     |          | that the pins stay on M4 tracks. The     | 2's macro in R0); the  |
|      | macro above), not one macro height away. |          | floorplan check holds each column's      | hop table of run       |
|      | The trial was to report only two hops.   |          | orientation, and the trial reports every | record r32             |
|      |                                          |          | level-to-level hop and the long hops.    |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| W4   | ROOT takes nine bits of the write bus    | low      | The west strip is among the drops, and   | run record r32 (north  |
|      | for root commits and stands in the west  |          | the trial maps the north band over each  | band over the west     |
|      | strip, which the plan left out of the    |          | strip.                                   | strip at 32.4% in its  |
|      | write bus's drops.                       |          |                                          | worst gcell, write bus |
|      |                                          |          |                                          | to ROOT +26.4 ps at    |
|      |                                          |          |                                          | global route)          |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| W5   | No project model of the node macro       | low      | The project's own model follows the      | make wide-bench; make  |
|      | existed, and the kit's model ORs written |          | rules of the three models beside it, and | wide-model-fails (the  |
|      | data into the word, so a node reused     |          | the locked testbench is seen to fail     | workload run fails);   |
|      | with a new split point would read back   |          | with the OR-write behaviour. The         | make wide-gate-fails   |
|      | wrong. The test that sees the gate       |          | late-gate test edits the node wrapper.   |                        |
|      | assertion stop a late gate edited the    |          |                                          |                        |
|      | 256x128 wrapper, which no level          |          |                                          |                        |
|      | instantiates any more.                   |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+

The figures of the derivative's sign-off are given in Bergerac-LIR
Specification, section 15.10 (run wide_r03). In that run the sign-off's
``sdc`` and ``constrained`` checks judged the derivative's own constraints
(21 of 21 and 19 of 19 items passed), and the seven released databases rebuilt to their
hashes in run r34. On ``wide_orient`` the floorplan check
reads "u_level2.u_sram.u_macro is R0, not MX as column C2 with pins to the west". The testbench passes its twelve runs on the
patched RTL, and ``make wide-model-fails`` and ``make wide-gate-fails``
each see the workload run fail on their bad input. The sign-off's runs of
the testbench on the synthesized and final netlists gave
24 of 24 passing items.

Release 1.5 left open that no test caught a macro gate held open. Such a
gate changes no port, the gate assertion checked only that a gate opens on
every enabled edge, and the sign-off's mutants held no macro gate. Every
gated wrapper of both derivatives now also asserts ``gate_closes``, which
requires the gated clock to stay low through an edge whose ``ce`` and test
enable were low (Bergerac-LIR Specification, section 15.1). ``make
wide-gate-open-fails`` and ``make power-gate-open-fails`` run the workload
on copies whose gates are held open, and each run stops on
``gate_closes``.

12 Review of the node-wide derivative's speed grade
===================================================

The plan of the 1.3 GHz grade of the node-wide derivative (Bergerac-LIR
Specification, section 16) was reviewed against the requirements, the whole
plan, the drafted limits, the floor trial and sign-off records of
``lir_compact_wide``, its RTL patch, the locked testbench and the sign-off
make file. The hop arithmetic at 769 ps, the port budgets (347 and 309 ps,
the worst input path at about +27 ps), the exact stage's freedom to start a
stage earlier, the order of tokens and lookups when a whole slot moves
together, READY coming from ROOT's take, the power bar (35 x 1,170 / 990 =
41.36 mW), the node macro's Liberty power at peak (3.28 mW) against 5.91 mW,
the peak configuration including the same limits under ``--only
power,ir``, and the other limits were found sound. The five cases of the
following table were shown, and the plan was changed for each.

+------+------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                  | Covered by             |
+======+==========================================+==========+==========================================+========================+
| V1   | The plan let one serial hop take a       | high     | The latency stays 29 cycles. No register | the locked testbench   |
|      | register, making the latency 30 within   |          | stands on the serial path from IN to     | at 769 ps on the RTL   |
|      | the locked limit. The locked testbench   |          | OUT; the serial misses close by          | (make wide-fast-bench, |
|      | checks every result at exactly 29 cycles |          | placement, wiring, floorplan or logic    | 12 of 12) and on the   |
|      | and the interface gives ``out_valid`` as |          | moved across a stage boundary.           | synthesized and final  |
|      | ``in_valid`` delayed by 29, so every run |          |                                          | netlists (run wf_r01,  |
|      | would fail.                              |          |                                          | gatesim 24 of 24)      |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| V2   | The budget took four hops from run       | medium   | The budget takes every row of r32, the   | floor trial at 769 ps, |
|      | record r32 and said nothing inside a     |          | trial reports the R-stage compares and   | run record r35         |
|      | channel misses, but r32's other rows     |          | the write bus into every macro, no       |                        |
|      | give ingress to ROOT -84 ps and the      |          | register stands ahead of ROOT, and the   |                        |
|      | write bus -114 to -23 ps at 769 ps, and  |          | write bus may take a multicycle path     |                        |
|      | the R-stage compares are not in the hop  |          | only with a proof or assertion of its    |                        |
|      | table. A register ahead of ROOT would    |          | data's stability.                        |                        |
|      | move READY off its edge.                 |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| V3   | "Same slot, same pins" was held by       | medium   | The frozen table keeps ``outline``,      | the frozen check of    |
|      | ``pin_order`` alone, which checks edges  |          | ``pins`` and ``pin_order`` against       | run wf_r01 (3 of 3)    |
|      | and order; a die of 272.6 x 204.8 um or  |          | ``lir_compact_wide``'s final DEF.        |                        |
|      | a pin moved along its edge would pass.   |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| V4   | Keeping an earlier SIGNOFF PASS for      | high     | No verdict is carried. The release run   | the release run, run   |
|      | unchanged inputs would miss inputs       |          | starts at the beginning of a session on  | record r39             |
|      | (generated sources, case files, the      |          | a clean clone of a landed commit with    |                        |
|      | kit's views), leave the sweep change's   |          | closed layouts, with as many sign-off    |                        |
|      | instance check without its report, and   |          | lanes as memory allows, and a layout     |                        |
|      | conflict with the requirements, which    |          | closed late lands first.                 |                        |
|      | sign off only on one ``make signoff``    |          |                                          |                        |
|      | run that passes every configuration.     |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| V5   | The cell area goal (4,600 um2) was       | low      | 4,584 um2.                               | the goal in the        |
|      | rounded up from its own formula          |          |                                          | configuration of       |
|      | (4,411.8 x 1.039 = 4,583.9 um2).         |          |                                          | commit caff061, before |
|      |                                          |          |                                          | the first sign-off run |
+------+------------------------------------------+----------+------------------------------------------+------------------------+

The trial of V2 found every hop within the period at global route once the
macro clock lead was derived again (0 ps); the misses of the scaled budget
did not appear, as synthesis and repair at 769 ps size the paths for the
shorter period. No register, stage or exception was added. The grade's
sign-off (run wf_r01) passed with ``--record``. The release run of V4
started at the beginning of a session on a clean clone of commit e9a487c,
whose layouts were closed and landed, and one ``make signoff`` gave SIGNOFF
PASS with ``--release`` on all nine configurations, the three peak
configurations' power and drop, and every own check (run record r39).
