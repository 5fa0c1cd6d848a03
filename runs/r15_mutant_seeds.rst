==================================================
r15: Mutant draws with other seeds
==================================================

1. Run
======

With the default seed the benches of release 1.0 catch 30 of 30 mutants
and 20 of 20 control mutants. The mutants check was run again with seeds 2
to 5 (``signoff run signoff/lir.toml --only mutants --seed N``). Every draw
passed its bars, but each left survivors, 17 in all and most in control
logic. Each survivor was either caught by a new phase in an existing case file or kept
with its reason, because the bench and the RTL are frozen. The phases come
from ``model/gen_cases.py`` and were written from Bergerac-LIR Interface.

2. Caught by new phases
=======================

The following table gives the survivors that the new phases catch, with
the run that catches each.

====  ===  ==========================  ==================================  ==================================  ============
Seed  No.  Place                       Change                              Phase                               Run
====  ===  ==========================  ==================================  ==================================  ============
3     102  ``lir_update.sv:91``        busy clears with a token pending    command pending behind the last     core_reset
                                                                           clear token, DATA write after
                                                                           ``apb_rst_n``
3     103  ``lir_reset_sync.sv:15``    ``u_core_reset.meta`` not reset     ``rst_n`` pulses of 250 ps at six   core_reset
                                                                           phases of ``clk``
4     5    ``lir_root.sv:101``         bit 1 of port 5's root stuck at 1   root and default entries written    apb
                                                                           and read back in two patterns
4     11   ``lir_apb_bridge.sv:53``    a refused transfer starts again     reads of ID and CONFIG one cycle    core_reset
                                                                           apart as the core leaves reset
4     105  ``lir_update.sv:92``        busy is never held                  command pending behind the last     core_reset
                                                                           clear token
5     91   ``lir_regfile.sv:243``      no access is held                   default write held by the sweep     core_reset
5     101  ``lir_root.sv:80``          root entry 1 keeps its node         root and default entries read 0     core_reset
                                       through a core reset                after a core reset
====  ===  ==========================  ==================================  ==================================  ============

A pulse that falls and rises between two ``clk`` edges shows the
synchronizer mutant: its reset lasts one edge, so ``out_desc`` keeps the
result that was due at that edge. The busy mutants need a command whose
token waits while an older token leaves, which only the sweep's last clear
tokens allow. After a core reset the phases are solid apart from the one
idle slot that ends each, so the sweep takes one token a phase, and the
phase after the 256th is solid for 130 cycles.

3. Kept
=======

The survivors of the following table stay. Each either changes no output,
or changes one only for an input sequence that the locked bench cannot
drive. The proofs named are ``make mutant-proof MUTANT=NAME`` at the ports
of ``lir``, with the mutant written as ``tests/cases/NAME.sed``
(``out_gate_always``, ``tok_sel_reset`` and ``tok_op_hold``).

====  ===  ==========================  ==================================  ======================================================
Seed  No.  Place                       Change                              Reason
====  ===  ==========================  ==================================  ======================================================
2     29   ``lir_update.sv:53``        a cycle without a pending token     The sweep ends later only when idle slots come two
                                       after each clear token              cycles apart. A legal stream of one idle, one lookup,
                                                                           one idle and nine lookups would take 3,072 cycles
                                                                           (1,536 without the mutant), but no stream pattern
                                                                           of the bench makes it (``every 2`` gives 1,024
                                                                           against 512).
2     108  ``lir_record.sv:116``       output gate always enabled          The extra loads take zero, which ``out_desc``
                                                                           already holds while ``out_valid`` is 0. The proof
                                                                           ended inconclusive at its budget (1,287 s).
3     4    ``lir_update.sv:44``        ``tok_sel`` resets to 8             Only clear tokens and lookups carry the reset value,
                                                                           and every use of the select is qualified by a node,
                                                                           exact, record or read opcode. The proof ended
                                                                           inconclusive (1,160 s).
4     8    ``lir_reset_sync.sv:15``    ``u_core_flag.held`` not reset      The bridge sees the core go down one ``apb_clk``
                                                                           edge later, so a read whose acknowledge rises just
                                                                           before the fall completes normally at the third
                                                                           edge after it. No case of the frozen bench places
                                                                           an acknowledge there. The reset flag's test
                                                                           (``make reset-flag-bench``) kills it.
4     109  ``lir_regfile.sv:244``      a CMD read with a command word on   The bench drives ``apb_pwdata`` at 0 in every read.
                                       ``apb_pwdata`` issues it
5     9    ``lir_apb_bridge.sv:111``   one low acknowledge sample after    A stale acknowledge has left the synchronizer before
                                       a reset instead of two              the first sample at the specified clocks. A trial
                                                                           of the model run with its ``apb_rst_n`` delay
                                                                           stepped by 200 ps from 5 to 12 ns did not fail.
5     11   ``lir_reset_sync.sv:33``    bypass input stuck at 0             Used only with ``test_mode`` at 1, which the bench
                                                                           holds only while both resets are asserted.
5     29   ``lir_update.sv:60``        ``tok_op`` bit 0 cleared while      The opcode is read only with a pending token, and a
                                       no token waits                      command loads it. The proof ended inconclusive
                                                                           (702 s).
5     99   ``lir_tree_level.sv:126``   ``u_level2.r_lookup`` not reset     The synchronizer holds every reset for two edges,
                                                                           and the second clears the flag from the stage ahead.
5     105  ``lir_root.sv:127``         ``u_root.lookup_q`` not reset       As for 99, with the IN register ahead.
====  ===  ==========================  ==================================  ======================================================

4. Figures
==========

The survivors of each draw before and after the new phases are given in
the following table.

=======  ===============  ==============
Seed     Before           After
=======  ===============  ==============
default  0                0
2        2                2
3        3                1
4        5                2
5        7                5
=======  ===============  ==============

The core_reset run grew from 72 to 122 us of simulated time and apb from
42 to 71 us. Run one after the other on the same binary, the ten runs took
14.3 s before and 16.2 s after, of which the two changed runs account for
0.9 s, against the 40 s allowed. The late change's twelve runs took
23.2 s in its sign-off bench.

The function group (lock, design, bench, coverage, mutants) passed on the
default seed for both configurations, the late change's after
``make eco-src``, and ``make eco-bench`` passed. Lock was not applicable in
the worktree, which has no locked limits beside it.

The same reading of the sweep shows a margin that the interface does not
state. A token cannot take the slot right after a take, so a legal stream
of two idle slots and nine lookups gives one clear token every 11 cycles,
and the sweep would end after about 2,816 cycles, past the 2,560 that
Bergerac-LIR Interface, section 4, gives. No bench pattern makes that
stream either, and the point stays open for the specification.
