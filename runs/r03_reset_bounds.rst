==========================================
r03: Reset paths through the bypass mux
==========================================

1. Run
======

After an RTL update the placed design missed timing by 20 ps, and every
failing endpoint started at the rst_n port under its 909 ps bound::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_level1.a_node_read$_DFF_P_
      287.0 v u_core_reset/load_slew4164/Y (BUFx3_ASAP7_75t_R)
      331.2 v _2626_/Y (OA222x2_ASAP7_75t_SL)
      896.4 v u_level1.a_node_read$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     -20.0   slack (VIOLATED)

2. Cause
========

The reset synchronizer's test bypass (``test_mode ? rst_n : held``) was built
as an OA222 with the consensus term ``rst_n | held``, which synthesis keeps on
an asynchronous input to avoid glitches. With test_mode at 0 the mux passes
only the synchronized reset, and the timer disables the arc through the first
term, but the consensus term leaves rst_n a structural path into the whole
synchronous reset tree.

3. Fix
======

The func constraints now bound rst_n and apb_rst_n by one core period to the
synchronizers' clear pins and by two core periods elsewhere. Every path from
the resets keeps a bound, as sign-off requires of asynchronous inputs, and
none is declared false.

The following table gives the placed timing before and after.

=============== ========== ==========
Figure          Before     After
=============== ========== ==========
WNS             -20.0 ps   -13.1 ps
TNS             -43.0 ps   -13.1 ps
=============== ========== ==========

The worst endpoint after the fix is ``u_merge.out_ctx[7]``, a clk path that
r04 takes up.

4. Not checked
==============

Whether signoff's constrained check accepts the two bounds was seen only in
an early run on a scratch design description.
