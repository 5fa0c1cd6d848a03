==================================================
r27: Power baseline of lir_compact at line rate
==================================================

1. Method
=========

The baseline is the sign-off's power run of ``lir_compact`` in run
cmp_r02 (layout of commit 916b162): the workload run of the bench on the
final netlist at 909 ps, 202,917 edges of ``clk``, with about 182,500
lookups at nine slots in ten, and TT power with extracted parasitics. The
four groups are the sign-off's own figures (macro, clock, sequential and
combinational power), which add up to its total. Leakage is a part of
each group. It is split by cell from the sign-off's instance table: SRAMs
to the macros, clock tree buffers and clock gates to the clock network,
flip-flops and latches to the registers, and every other cell to the
other logic. By cell the clock network reads 0.02 mW above the sign-off's
group and the other logic 0.02 mW below it.

The enabled edges of a macro are counted from the same run's activity on
its ``ce_in`` pin. Each ``ce`` is a register output launched on the edge
before the access and held for one cycle, so the share of time that
``ce_in`` is high equals the share of ``clk`` edges on which the macro
reads or is written. A macro's Liberty power is its internal power in
the run, the clock pin's 1.345 pJ on every edge whatever ``ce_in`` says.
The avoidable macro energy is each macro's Liberty power times its share
of edges without ``ce``, summed over the 21 macros.

``python3 flow/power_table.py build/signoff/cmp_r02`` prints the tables
below. It stops on a missing report, a header it does not know, a macro
without activity on ``ce_in`` or groups that do not add up to the total;
it was seen to stop on an instance table cut to its first 1,000 lines.

2. Groups
=========

The four groups of cmp_r02 are given in the following table.

=================  ========  ==========
Group              Power mW  Leakage mW
=================  ========  ==========
Macros                65.22       2.707
Clock network          7.07       0.043
Registers              6.62       0.002
Other logic            2.72       0.025
Total                 81.63       2.778
=================  ========  ==========

3. Macros
=========

Every macro draws 2.96 mW of Liberty power and 0.13 mW of leakage. The
two halves of a tree level share one enable. The enabled edges of each
macro are given in the following table.

==============================  ================  =======  ========  ============
Macro                           Cell              ce duty  ce edges  Avoidable mW
==============================  ================  =======  ========  ============
u_exact.u_way0 to u_way3        fakeram_256x64    0.8898    180,549     4 x 0.327
u_level0 (hi, lo)               fakeram_256x128   0.3126     63,426     2 x 2.035
u_level1 (hi, lo)               fakeram_256x128   0.3047     61,832     2 x 2.059
u_level2 (hi, lo)               fakeram_256x128   0.0399      8,104     2 x 2.842
u_level3 (hi, lo)               fakeram_256x128   0.0000          0     2 x 2.959
u_level4 (hi, lo)               fakeram_256x128   0.2177     44,183     2 x 2.317
u_level5 (hi, lo)               fakeram_256x128   0.0409      8,298     2 x 2.839
u_level6 (hi, lo)               fakeram_256x128   0.0004         76     2 x 2.958
u_level7 (hi, lo)               fakeram_256x128   0.0000          0     2 x 2.959
u_record.u_sram                 fakeram7_2048x39  0.3275     66,447         1.991
==============================  ================  =======  ========  ============

The avoidable macro energy is 45.24 mW of the macros' 65.22 mW. The exact
ways are read for nearly every lookup, so gating them saves little. Levels
3 and 7 are never read on the workload, whose trees do not reach them, and
level 0 reads on 31% of edges, half the plan's bound of 61%, because only
the lookups with a valid root and a non-null index at that level read it.

4. Goal
=======

The own goal of ``lir_compact_lp`` is cmp_r02's power less 80% of the
avoidable macro energy: 81.63 - 0.8 x 45.24 = 45.44 mW, written as
``power_mw`` at most 45.4 mW. It is below the locked 72 mW. A gate that
passes exactly the enabled edges removes all 45.24 mW of the model's
macro energy, so the goal leaves 9.0 mW for the gates' own power and the
layout's changes.

Nothing else was measured here. The figures rest on the SRAMs' typical
Liberty, whose clock pin energy ignores ``ce_in``, so the saving is the
model's and the silicon's depends on the SRAM's energy on a deselected
edge.
