.. ============================================================================
.. models.rst      Murphi models of the handshake and the update pipeline
.. ============================================================================

===============================================
Bergerac-LIR protocol models
===============================================

The ordering rules of the update path are the main hazard of the block, so they
were model-checked in Murphi before the control RTL was written. Two models cover
them. ``model/murphi/lir_handshake.m`` holds the APB request and acknowledge
handshake between the ``apb_clk`` and ``clk`` domains with both one-sided
resets. ``model/murphi/lir_pipeline.m`` holds the lookup pipeline cycle by cycle,
with update tokens racing lookups across root commits and node reuse. Both are
run by ``make model`` outside CI and pass. The rules they fixed are part of the
specification and are listed in section 3.

1 Handshake model
=================

1.1 Contents
------------

The model contains the APB master and software, the bridge in the ``apb_clk``
domain, the core side of the register file with its token interface, and an
abstract pipeline. Every flop of the crossing is modelled, and each clock edge is
one rule. The two clocks interleave freely, except that at least two ``clk`` edges
fall between two ``apb_clk`` edges (section 3.1). The state machines are given in
the following table.

================  =======================  ===========================================
Machine           States                   Role
================  =======================  ===========================================
APB master        idle, waiting,           one transfer at a time, any kind, any time;
                  completing               it completes at the apb_clk edge after
                                           the one that decides it
Bridge            settle, idle, request,   holds the request, completes the transfer
                  wait for low
Core side         unarmed, arming, idle,   arms on the bridge's view of the flag,
                  busy, acknowledged       performs the access, issues the token,
                                           raises the acknowledge
Token             none, pending,           taken at ROOT and leaving at OUT at any
                  in flight                later ``clk`` edge
Sweep             running, done            ends at any ``clk`` edge
================  =======================  ===========================================

Each synchronizer has two flops. The ``req`` and ``ack`` synchronizers have no
reset. The core-in-reset flag is a two-flop ``apb_clk`` chain that ``rst_n``
clears at once and that releases two edges after ``rst_n`` rises. The bridge
reads the flag through one more ``apb_clk`` flop, its view of the flag, and a
two-flop ``clk`` synchronizer carries that view to the register file. The
bridge also keeps its view of the edge before and the mark of a waiting
transfer (``refuse_owed``). Neither of these has a reset. Each reset is
asserted at any moment and any number of times, alone or overlapping the
other, and is released through its own two-flop synchronizer. A ``rst_n``
pulse can therefore fall and rise between two ``apb_clk`` edges, and between
two ``clk`` edges. An ``apb_rst_n`` pulse also drops the master's open
transfer.

The transfer kinds are a STATUS write of 1 to CORE_RESET (answered at once), a
DATA write (held while a command is in flight or the sweep runs), a node write
and a root commit. A STATUS read has the same handshake as the write, and the
write is modelled because its effect can be seen. The software keeps two node
sets. It builds in the set it believes free, commits that set, and then reuses
the other.

The model is checked in two runs from one source. The safety run lets the
resets go on for ever. It keeps ghost records of the open transfer: whether the
core has performed or answered it since the last fall of ``rst_n``, and whether
it must end with ``pslverr``. The liveness run lets the resets stop and leaves
the ghost records out. The final liveness pass runs on one thread, and the
records would double its states.

1.2 Size and run time
---------------------

The model runs at three ghost transfer numbers, the smallest count at which a
stale answer of an abandoned transfer cannot alias the open one. The size of
each run, with two threads, is given in the following table. The times were
taken on a machine shared with other runs.

=====================  =============  =============
Item                   Safety run     Liveness run
=====================  =============  =============
Reachable states       10,163,868     11,280,318
Rules fired            44,591,769     48,064,380
Run time               38 to 43 s     140 to 153 s
Memory                 about 455 MB   about 490 MB
=====================  =============  =============

The liveness run spends about 40 s on the search, and the rest of its time on
the final pass on one thread.

1.3 Checks
----------

The following table lists the checks and the form each takes in the model.

==============================================  =====================================
Check                                           Form
==============================================  =====================================
A message that a state does not expect          error on ``ack`` high while the
                                                bridge is idle
Each transfer gets its own answer               at completion, the answer carries the
                                                open transfer's number
No stale acknowledge of another transfer        same, and no answer after the core
                                                left the acknowledged state
A transfer during core reset ends with pslverr  no completion without error while
                                                ``rst_n`` or its synchronizer is
                                                low, except the stale completion
                                                below
A transfer that ends with pslverr has no        at pslverr, the core has not
effect                                          performed it since the last fall of
                                                ``rst_n`` and does not perform it
                                                later. A STATUS write that ends so
                                                leaves CORE_RESET at 1
A transfer open when ``rst_n`` falls, or taken  such a transfer completes normally
while the core is in reset, ends with pslverr   only at the first or second edge
from the third ``apb_clk`` edge                 after the fall, and then only on the
                                                answer that the core gave before
                                                the fall. A taken one never
                                                completes normally
A stale completion can occur                    cover: an answer lost to the reset
                                                completes normally at the second
                                                edge
A CMD completes only after its token exists     at completion, the last token taken
                                                is this transfer's
Software never writes a node of the live tree   at token entry, node set differs from
                                                the committed root
Every transfer ends and requests are served     liveness: once the resets stop, all
                                                machines can return to idle, with
                                                CORE_RESET cleared by a served
                                                STATUS write
==============================================  =====================================

A completion is checked at the edge that registers ``apb_pready``, one edge
before the master sees it. A transfer open when ``rst_n`` falls is held to
``pslverr`` only if the bridge's view of the flag showed the core out of reset
at the fall. Otherwise the transfer started while the core was still seen in
reset, and Bergerac-LIR Interface, sections 7 and 9, allow it to be served once
the core is out of reset.

In test mode (``make model-test-mode``) the core's flops take ``rst_n`` as
their synchronous reset at each ``clk`` edge, the flag path is as in
``func``, and at least three ``clk`` edges fall in every ``apb_clk`` period.
Every check holds but one: a transfer that ends with ``pslverr`` can keep its
effect, because a ``rst_n`` pulse that holds no ``clk`` edge resets no flop
of the core, so a DATA or CMD write that the core served before the bridge
saw the flag, or just after, stands. In place of that check the run asks
that every transfer that ends with ``pslverr`` leave CORE_RESET at 1. The
safety run has 16,172,130 states (57 s), and the liveness run, with one
transfer number because it reads none, 1,276,560 states (17 s). ``make
model-test-mode-fails`` sees the dropped check fail, the safety run fail at
two ``clk`` edges in a period, and the liveness run fail with the flag
following ``rst_n``, as before its test bypass was removed, where the core
never arms after a pulse between two ``apb_clk`` edges.

1.4 What is left out
--------------------

Address decoding and the error of an undefined command are not modelled,
because they do not change the handshake. The flops without reset start at 0.
Software takes a completed commit at the edge that registers ``apb_pready``, so
an APB reset between that edge and the completion is not modelled. No check
asks that a given transfer be served, so a transfer that a short APB reset
leaves marked (Bergerac-LIR Interface, section 9) passes.
In test mode the model keeps the APB side's reset synchronizer, which the
block bypasses as well, so an ``apb_rst_n`` pulse that holds no ``apb_clk``
edge is not modelled.
Metastable resolution is covered only through the interleaving of the two clocks.
The data paths are reduced to transfer numbers.

2 Pipeline model
================

2.1 Contents
------------

The model carries one slot a stage through IN, ROOT, L0.A, L0.P, L1.A (which is
also EX.A), L1.P, MERGE and REC.A, and checks each lookup as it reaches OUT. The R
and P stages of a level are one stage, because neither touches a table. A slot is
idle, a lookup with key 0 or 1, or a token. Each cycle the input is an idle slot
or a lookup with either key. The tables are listed in the following table.

==============  =====================  ==========================================
Table           Size in the model      Written at
==============  =====================  ==========================================
Root            1 port                 ROOT, by a commit token
Level 0 nodes   nodes 1 and 2          L0.A
Level 1 nodes   nodes 1 to 3           L1.A
Exact way       2 entries              EX.A, by a write or a clear token
Records         2                      REC.A
Default         1 port                 MERGE
==============  =====================  ==========================================

The exact entries start with contents that hit every key, as macros filled with
ones would. The control unit sweeps both entries after reset, raises
``exact_ready`` in the edge the last clear token is taken, and then runs a fixed
program of 17 commands, each started at any edge once the previous token has left
at OUT. The program writes the records and the default, builds tree A and commits
it, writes an exact entry, builds tree B in free nodes (a split into two level-1
nodes) and commits it, reuses the nodes of A at once for tree C (a merge back into
one node) and commits it. It ends with in-place writes of a record, of a node of
the live tree and of the default. One ``rst_n`` pulse may fall at any edge. It
clears the slots, roots, default and control unit, keeps the nodes, exact entries
and records, and restarts the sweep and the program.

2.2 Size and run time
---------------------

The size is given in the following table, for two threads.

=====================  ============
Item                   Value
=====================  ============
Reachable states       1,833,373
Rules fired            7,259,659
Run time               48 s
Memory                 about 160 MB
=====================  ============

2.3 Checks
----------

The model keeps a ghost copy of every table with all writes whose tokens have
entered at ROOT. A lookup computes its expected result from that copy as it enters
ROOT. The checks are listed in the following table.

==============================================  =====================================
Check                                           Form
==============================================  =====================================
A lookup sees exactly the writes whose tokens   result at OUT equals the result
entered ahead of it and none behind it          expected at ROOT
A lookup sees one whole tree                    level-0 and level-1 nodes read carry
                                                the same tree
No exact hit before the last sweep token        a lookup using an exact hit entered
                                                after the last clear token
No unwritten node is read                       error on a node never written
The write bus holds while a command is in       a token never writes a word meant for
flight                                          another table
Commands complete                               liveness: the program can always end
==============================================  =====================================

2.4 What is left out
--------------------

The model has one port, two node levels instead of eight, one exact way and no
read commands. Level-0 ranges are folded into the child pick, so only level 1
gives a range result. The APB side is abstract. Only one core reset is taken, and
the record and default tables hold two values each.

3 Rules fixed by the models
===========================

3.1 Handshake
-------------

The handshake rules are listed in the following table. Each names the
counterexample of section 4 that breaks when the rule is dropped.

====  ================================================================  ===========================
No.   Rule                                                              Counterexample
====  ================================================================  ===========================
H1    At least two ``clk`` edges fall in every ``apb_clk`` period. The  free_running_clocks
      specified clocks give 5.5. The handshake is idle in scan shift.
H2    The ``req`` and ``ack`` synchronizers have no reset.              stale_ack_after_apb_reset
H3    The APB holding registers are loaded when ``req`` rises and are
      not reset. The core copies them in the edge where it first sees
      ``req`` high and works from its copy.
H4    After its own reset, and after a transfer ended by the            stale_ack_after_apb_reset,
      core-in-reset flag, the bridge raises no request until it has     stale_ack_after_core_reset
      seen the synchronized ``ack`` low on two ``apb_clk`` edges in a
      row.
H5    Synchronized ``ack`` high while the bridge is idle is a protocol
      error and is asserted in the testbench.
H6    The core-in-reset flag is cleared by ``rst_n`` at once and is     short_core_reset_missed,
      released at the second ``apb_clk`` edge after ``rst_n`` rises.    stale_ack_at_third_edge,
      The bridge reads it through one ``apb_clk`` flop, so a decision   waiting_transfer_served,
      at the first edge after the fall can be stale, and every later    flag_seen_in_apb_reset
      decision sees the flag. While the bridge sees the flag, an open
      request ends with ``pslverr`` and ``req`` falls, and a new
      transfer ends with ``pslverr`` without a request. A transfer
      that waits at the first edge at which the bridge sees the flag,
      in the bridge's own reset, in settle or for ``ack`` low, is
      marked. The mark has no reset and falls only when the transfer
      is refused or the select is sampled low, so the transfer ends
      with ``pslverr`` once the bridge is idle, even if the flag has
      released by then. A transfer that starts to wait later can be
      served once the core is out of reset. The flag takes priority
      over ``ack`` in the same edge. The flag's synchronizer has no
      test bypass, so all of this holds with ``test_mode`` at 1.
H7    After its reset the core ignores ``req`` until the bridge's       unarmed_core_takes_request,
      view of the flag, carried to ``clk`` by two flops, has shown      core_armed_before_flag
      the core in reset and then out of reset with ``req`` low. The
      first wait passes over a view that is still stale when a short
      reset ends. The view shows the core out of reset one
      ``apb_clk`` edge before the bridge can raise a request, and
      after any request raised before the bridge saw the flag has
      been lowered.
H8    A request withdrawn before its acknowledge is dropped. A token
      already raised (``tok_pending``) completes. An access still
      waiting under the waiting rule has no effect.
H9    A CMD write is acknowledged in the edge after the core sees       ack_before_token
      ``tok_taken``, never in the edge that raises ``tok_pending``.
H10   A DATA write is performed in the edge that raises ``ack``, once
      no command is in flight and the sweep is done.
H11   A command is done only when its APB write completed without       cancelled_commit_forgotten
      ``pslverr``. After an APB reset or an error during a root
      commit, software repeats the commit before it writes any node.
      The old tree's nodes are free only after a commit completed
      without error. The repeated commit waits for the cancelled
      token, if it was raised, and writes the same root.
====  ================================================================  ===========================

3.2 Pipeline
------------

The pipeline rules are listed in the following table.

====  ================================================================  ===========================
No.   Rule                                                              Counterexample
====  ================================================================  ===========================
P1    A token takes the slot at ROOT only when the IN register holds
      no lookup. Lookups never stall.
P2    Every write happens at its owning stage, in the edge in which a   write_overtakes_lookup
      lookup would read there.
P3    The root commit is written by its token at ROOT, not by the       root_written_at_issue
      control unit when the command starts.
P4    ``exact_ready`` rises in the edge the last clear token is taken.  exact_ready_early
      A lookup copies it into ``exact_en`` as it enters ROOT, and a
      lookup with ``exact_en`` low ignores every exact hit.
P5    One command is in flight, from its CMD write until its token      write_bus_changed
      leaves at OUT, because tokens read the write bus at their owning
      stage.
P6    Every command token, a root commit included, ends the command     in_flight_stuck
      when it leaves at OUT.
P7    Clear tokens follow one another, the next raised in the edge
      after the previous is taken, and do not count as commands.
P8    Old nodes may be reused as soon as the commit token has been
      taken, by ordering alone. This was checked in a separate run in
      which tokens carry their own data and the next command starts
      right after the take (5,594,027 states, 178 s, no error).
P9    A core reset clears the slots, roots, default, sweep count,
      ``exact_ready``, the pending token and the command in flight.
      Nodes, exact entries and records keep their contents.
====  ================================================================  ===========================

4 Counterexamples
=================

Each counterexample was produced by a copy of a model with one rule broken, and
is replayed by the testbench run ``+test=model`` under the case name given. The
four cases of the flag's mend (core_armed_before_flag to flag_seen_in_apb_reset)
come from ``make model-flag-fails`` instead. The testbench run
``+test=reset_flag`` (``make reset-flag-bench``) sweeps the first three, and no
testbench run replays flag_seen_in_apb_reset. The handshake cases are listed in
the following table.

============================  ============================================================
Case                          Event sequence and expected outcome
============================  ============================================================
stale_ack_after_apb_reset     A STATUS read raises ``req`` and the core takes it.
                              ``apb_rst_n`` pulses for less than one ``apb_clk`` period,
                              and the bridge drops ``req``. The core, which has not yet
                              seen ``req`` low, acknowledges the dropped read and then
                              drops ``ack``. A bridge that leaves reset on one low sample
                              is idle when the old ``ack`` arrives. The testbench starts a
                              DATA read in the first ``apb_clk`` cycle after release and
                              expects its own data.
stale_ack_after_core_reset    A read is acknowledged by the core, and ``rst_n`` pulses for
                              two or three ``clk`` cycles before the bridge samples
                              ``ack``. The read must end with ``pslverr``, and an access in
                              the first cycle after the flag releases must get its own
                              answer.
ack_before_token              A node write is issued while the descriptor stream has no
                              idle slot for 20 cycles. ``apb_pready`` must not rise before
                              the token takes the first idle slot.
unarmed_core_takes_request    ``rst_n`` pulses for two ``clk`` cycles inside an open DATA
                              write. The write ends with ``pslverr``, the core performs
                              nothing, and an access in the first cycle after release gets
                              its own answer.
short_core_reset_missed       ``rst_n`` is low for three ``clk`` cycles inside one
                              ``apb_clk`` period during a STATUS read. The read ends with
                              ``pslverr`` and STATUS.CORE_RESET reads 1 afterwards.
core_armed_before_flag        A STATUS write of 0x4 waits in its setup phase, and
                              ``rst_n`` pulses for less than one ``apb_clk`` period
                              before the edge that samples it. The bridge raises
                              ``req`` at that edge, before it sees the flag, and
                              aborts at the next. The core leaves reset within two
                              ``clk`` cycles and must not serve the request. The
                              write ends with ``pslverr``, and STATUS.CORE_RESET
                              reads 1 afterwards.
stale_ack_at_third_edge       A STATUS write is acknowledged, and ``rst_n`` falls
                              after the first ``ack`` flop has sampled the
                              acknowledge but before the bridge has seen it. The
                              write ends with ``pslverr`` at the third ``apb_clk``
                              edge after the fall, and STATUS.CORE_RESET reads 1
                              afterwards.
waiting_transfer_served       A STATUS write of 0x4 is opened while the bridge
                              waits, in settle after its own reset or for the
                              acknowledge of the transfer before to fall, and
                              ``rst_n`` pulses for less than one ``apb_clk`` period.
                              The write ends with ``pslverr``, and
                              STATUS.CORE_RESET reads 1 afterwards.
flag_seen_in_apb_reset        Both resets are released, ``apb_rst_n`` last, and a
                              STATUS write of 0x4 is opened at once. ``rst_n``
                              pulses for less than one ``apb_clk`` period, so that
                              the bridge first sees the flag at the last edge of
                              its own reset. The write ends with ``pslverr``, and
                              STATUS.CORE_RESET reads 1 afterwards.
cancelled_commit_forgotten    A root commit is issued and ``apb_rst_n`` pulses before
                              ``apb_pready``. Software repeats the commit and only then
                              rewrites the old nodes. No lookup sees a mixed tree.
free_running_clocks           As stale_ack_after_apb_reset, with the whole APB reset and
                              two ``apb_clk`` edges between two ``clk`` edges. It cannot
                              occur at the specified clocks and is not replayed.
sweep_never_ends              A CMD write in the first ``apb_clk`` cycle after ``rst_n``
                              must complete once the sweep is done.
============================  ============================================================

The pipeline cases are listed in the following table.

============================  ============================================================
Case                          Event sequence and expected outcome
============================  ============================================================
write_overtakes_lookup        A lookup enters ROOT, and a node write to the level-1 node
                              it will read takes the idle slot right behind it. The lookup
                              must get the old result and the next lookup the new one.
exact_ready_early             From the first cycle after ``rst_n``, the exact macros hold
                              random or all-ones contents and a lookup arrives in every
                              slot but one in ten. No lookup returns kind 3 before the
                              last clear token has entered.
write_bus_changed             Two CMD writes with different DATA are issued back to back.
                              The second is held until the first token leaves at OUT, and
                              both tables hold their own data.
root_written_at_issue         A root commit is issued with a lookup in the slot before the
                              idle slot that the token takes. That lookup must get the
                              result of the old tree.
in_flight_stuck               A root commit is followed by a node write, which must
                              complete.
============================  ============================================================

5 Running the models
====================

``make model`` generates each verifier, compiles it with ``-O2 -mcx16`` and runs
it with two threads into ``build/model``. The handshake model runs twice, once
as its source stands and once with ``LIVENESS_RUN`` set (section 1.1). A run
fails when the verifier reports an error, a failed invariant, liveness property
or cover, or a deadlock, and when it runs longer than five minutes. The target
was seen to fail on broken copies of both models, on a five-second limit and on
a missing model checker.

``make model-flag-fails`` runs the handshake model's safety run with parts of
the flag path taken away, and passes only if each run stops on the property
given in the following table. Each run takes about a second. The two threads
search in no fixed order, so the counterexample and the state count at which a
run stops can change from run to run. The target was seen to fail when a
variant stopped on another property, passed, ran past its time limit, found no
switch to set, or found no model checker.

==================  ================================  =====================================
Variant             FLAG_FLOPS, ARM_GATE,             Stops on (counterexample)
                    REFUSE_OWED
==================  ================================  =====================================
two_flops           2, false, false                   pslverr after the core performed the
                                                      transfer, or a normal completion at
                                                      the third edge (core_armed_before_flag
                                                      or stale_ack_at_third_edge)
one_flop_ungated    1, false, true                    pslverr after the core performed the
                                                      transfer (core_armed_before_flag)
two_flops_gated     2, true, true                     normal completion at the third edge
                                                      (stale_ack_at_third_edge)
one_flop_unowed     1, true, false                    normal completion at the third edge
                                                      (waiting_transfer_served or
                                                      flag_seen_in_apb_reset)
==================  ================================  =====================================

The first variant is the flag path with two resample flops, no arming and no
refusal. Searched to the end, it shows both of the first two counterexamples.
In two_flops_gated the core arms on the first of the two flops.
