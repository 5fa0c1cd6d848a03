==================================================
r18: Bench and models of the sweep change
==================================================

1. Runs
=======

The sweep change (release 1.2) lets ROOT take the slot right after a sweep
take, with the next index, so that idle slots in pairs or threes each give
a clear token. Its bench, model and case changes are ``eco/sweep/tb.patch``
and ``eco/sweep/model.patch``. They were run with ``make sweep-src`` and
``make sweep-bench``, which pass all twelve runs at 769 ps (``core_reset``
took 1.6 s, the twelve about 22 s). The same patches pass all twelve runs
on each of the three RTL patches that the change has had: ROOT taking with
the update engine's next index (commit 51aee2f), ROOT forming the index as
``tok_index + tok_taken`` (fdc3b0d), and ROOT keeping an unreset copy of
the take, ``sweep_taken``, with its slot register open while the sweep runs
(159a702).

The reference model gains ``sweep()``, which clocks the update engine and
ROOT from the rise of ``rst_n`` and returns the edge at which READY
(``exact_ready``) rises, the slot and index of every clear token and the
most tokens counted in flight. ``python3 model/lir_model.py --ready
"1 11 2"`` prints it for a slot schedule. Edge 1 is the first rising edge
of ``clk`` after ``rst_n`` rises, and slot n is the descriptor sampled
there. The core leaves reset after edge 2, so slot 3 is the first that a
token can take, and READY rises two edges after the slot of the last clear
token. A harness that read ``exact_ready``, the ROOT token flag and
``in_pipeline`` inside the design compared ``sweep()`` with the RTL of
release 1.1 and of the change (fdc3b0d and 159a702) on 200 random streams
each, about a third of them with a second core reset. Every take's slot and index, every READY
edge and every in-flight peak agreed. The harness was not kept, because a
bench may not reach inside the design.

2. READY by stream
==================

The streams of the following table start at the rise of ``rst_n``. The
figures are the model's and the harness's, which agree. With the change,
every idle slot from slot 3 on is taken until the 256th, so a stream with
an idle slot in every ten gets READY by edge 2,564, and the one-in-ten
stream whose first usable idle slot is slot 12 reaches exactly that.

======  ================================================  ============  ============  ===========
Stream  Idle slots                                        Release 1.1   Release 1.2   In flight
======  ================================================  ============  ============  ===========
a       pairs between nine lookups (1-2, 12-13, 23-24)    2,819         1,412         6
b       threes between nine lookups (0-2, 12-14, 24-26)   1,540         1,034         9
c       one in ten (2, 12, 22, ...)                       2,564         2,564         3
d       every slot                                        515           260           27
e       every slot to 200, then pairs; a second core      1,919         512           27
        reset near edge 150 restarts the sweep
======  ================================================  ============  ============  ===========

READY edges count from the last rise of ``rst_n``. In flight is the peak
of ``in_pipeline``, which counts a token from the edge after its take until
it leaves at OUT, 27 edges later, so 256 back-to-back takes hold 27 in the
5-bit count.

3. Bench phases
===============

The ports show READY only through STATUS, whose crossing latency the
interface leaves free. The new ``ready EDGE LEAD`` operation therefore
reads STATUS once from 80 edges before the model's READY edge, expecting 0,
and once after it, expecting 1, and then requires that the slot schedule
between the two reads hold exactly one idle slot, two edges before EDGE.
Each phase runs its stream unchanged up to the 255th clear token, then 80
lookups, one idle slot, 80 lookups and the stream again, so the last token
is pinned to one slot. The two registers from ROOT to READY are taken from
the model. Stream phases follow a ``slots`` schedule counted from the rise
of ``rst_n``, and ``at EDGE`` starts an operation at an edge after it. All
phases are in ``core_reset``. For the release 1.1 RTL, the patched copy
was built with ``build/eco/src/rtl`` in place of its own RTL and run with
``+test=core_reset +sram_fill=ones +idle_zero +period_ns=0.769``. The
results on both are given in the following table.

======  =============  ====================================  ======================================
Phase   READY due      Change                                Release 1.1 RTL
======  =============  ====================================  ======================================
a       1,492          0 at edges 1,416-1,448,               0 at 1,494-1,526, fails; rose between
                       1 at 1,494-1,526                      2,892 and 2,983 (model 2,959)
b       1,105          0 at 1,026-1,059, 1 at 1,111-1,143    fails; rose between 1,644 and 1,735
                                                             (model 1,690)
c       2,635          0 at 2,561-2,593, 1 at 2,639-2,671    passes (2,635)
c       2,564, as it   ``sweep`` bound passes                passes
        is
d       260            ``sweep`` bound, then each of 256     passes (515)
                       keys, one at every way-0 index,
                       gives kind 0
e       592            0 at 513-546, 1 at 598-630, then      fails; rose between 1,996 and 2,087
                       the index walk                        (model 2,059)
f       1,412 and 260  DATA write held until READY, then a   the held DATA write is not served
                       default write; a node read held       within the bound
                       until READY, taken in slot 261
======  =============  ====================================  ======================================

On the release 1.1 RTL the run ends in BENCH FAIL with 33 errors. Its first
lines are::

    lir_tb: sweep, idle pairs between nine lookups: READY at edge 1492 after rst_n rises (1412 without
            the lone last slot; release 1.1: 2959 and 2819)
    ERROR: core_reset: cycle 150063 (115398735 ps): READY is 0 at a STATUS read from edge 1494 to 1526
           after rst_n rose, due at edge 1492
    lir_tb: READY rose between edges 2892 and 2983 after rst_n rose, due at edge 1492

The index walk was seen to fail on two mutants of the index. With the index
of the take before (``tok_index`` alone), index 0 is taken twice and index
255 never, and with ``tok_index - tok_taken`` index 254 is skipped. Run
with a case file that keeps the phases from d on, each left one valid entry
in phase d, which a lookup then hit::

    ERROR: core_reset: ... R1/R5: port 5 outer 0 inner 2800 ... after a core reset gave kind 3
           index 10 record 0x3ec0, expected kind 0

4. Pipeline model
=================

The pipeline model now keeps ``tok_taken`` as the RTL does. A token is
taken only when none was taken at the last edge, except a clear token,
which is taken with the next index until the last. The control unit acts
on the take one edge later, and ``exact_ready`` rises one edge after the
last take. A ghost flag for each exact index replaces the count of clear
tokens, an index taken twice is an error, and an invariant holds READY
until every index has been swept. It ran with ``make model
MODEL_SRC=build/fast_eco/src/model/murphi MODEL_OUT=build/fast_eco/model``
with the following result.

==============  ===================  ===================  ==========
Model           States               Rules fired          Time
==============  ===================  ===================  ==========
lir_handshake   8,457,555            34,870,084           82 s
lir_pipeline    1,767,574 (was       7,000,927            61 s
                1,833,373)
==============  ===================  ===================  ==========

Both report no error. A copy that takes with the same index fails with
``sweep index taken twice`` (26 states), and one without the last-index
test fails on an index out of range (80 states).

5. Mutants
==========

``tests/sweep_mutants.py`` mutates each line that the change adds or
alters in ``lir_root.sv``, and the end condition in ``lir_update.sv``,
builds the bench and runs ``core_reset``, then every other run while the
mutant lives. It was run on the patched copy and, with ``--source``, on a
copy carrying the 159a702 patch. The results are given in the following
table.

=========  =======  ======  ==========  =============================
RTL        Applied  Caught  Equivalent  Caught only by the new phases
=========  =======  ======  ==========  =============================
fdc3b0d    28       23      5           8
159a702    34       28      6           12
=========  =======  ======  ==========  =============================

No mutant survived. Of those that only the new phases catch, the READY
checks of a, b and e catch ROOT taking no back-to-back token, a last-index
test on seven bits and the update engine ending at index 254, and on
159a702 every mutant of ``sweep_taken``. The index walk and the stale keys
catch the two index mutants of section 3. A last-index test that lets ROOT
take a token after index 255 is caught after phase d: the extra token
enters in the cycle after ``tok_pending`` falls, so ``in_pipeline`` misses
it and wraps when it leaves, BUSY never falls, and the next DATA write is
not served. The equivalent mutants are listed in the following table with
the reason that no output can change.

======================  ================================  ============================================
Mutant                  Change                            Reason
======================  ================================  ============================================
sweep_no_pending        ``tok_pending`` dropped from      a take needs ``tok_pending``, which falls
(fdc3b0d)               ``sweep_take``                    only at an edge that sees a take ending the
                                                          sweep or a command, in whose cycle no token
                                                          is taken
sweep_no_taken          the take seen dropped from        where it is 0 so is ``tok_taken``, and the
                        ``sweep_take``                    added terms are in ``first_take``
root_write_take         ``take`` for ``first_take``       a sweep take needs ``exact_ready`` at 0,
                                                          when ``tok_op`` holds the clear opcode
node_ce_take,           ``take`` for ``first_take``       the clear opcode reads and writes no node
node_we_take
open_stuck_0,           slot register gate without, or    the extra loads come in slots with neither
open_no_ready           with a wider, sweep term          a lookup nor a token, which no stage reads
(159a702)
======================  ================================  ============================================

On 159a702 dropping ``tok_pending`` is not equivalent. ``sweep_taken`` has
no reset, so a core reset that falls in a take cycle holds it at 1 through
the reset, and the mutant takes a token in slot 2 with index 1. Phase e
cuts a run of back-to-back takes with its second reset and catches it
(READY 1 at the read before edge 592).

6. Not run
==========

The new phases were not run on netlists, in the four-state simulator or
under the sign-off command's own mutants and coverage. READY's rise within
the two registers after ROOT is not checked at the ports. The pinned
phases break the one-in-ten rule for 80 slots on either side of the last
token. The node read of phase f leaves at OUT before its RDATA read
reaches the core, so it does not test BUSY against the clear tokens still
in flight.
