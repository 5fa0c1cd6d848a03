=========================
r06: Regions for units
=========================

1. Run
======

In r05 the placer put the merge logic at the foot of channel D and in the
south band, and spread the control unit over the middle of the die, where the
plan has them in channel E and the north band. Regions were tried for both.

2. Findings
===========

With the merge logic held to channel E, the result ports failed by up to
294 ps. The layout tool keeps every cell that is not a member out of a region,
so the top's output gates (``out_desc`` is gated by ``out_valid`` after the
register) and their repair buffers were pushed out of channel E, up to 128 um
from their pins::

    u_record.out_ctx[30]$_DFF_P_/QN   82.2
    rebuffer2247/Y  (BUFx2)          262.7   18.1 fF
    _2331_/Y        (NOR2x1)         585.2   19.4 fF
    out_desc[58] (out)               626.2   slack -135.0

Adding the exact and record logic to the region did not help, for the same
reason. A region for the control unit alone cost nothing, and its registers
now lie in the north band, where the write bus starts.

The following table gives the placed timing (under the sign-off aim) for each
set of regions.

================================ ========== ========== ========
Regions                          WNS        TNS        Cells
================================ ========== ========== ========
none (r05)                       +58.9 ps   0          20,241
merge in E, control north        -293.7 ps  -3,220 ps  20,865
exact, merge, record in E, north -135.0 ps  -3,475 ps  20,967
control north                    +73.0 ps   0          20,374
================================ ========== ========== ========

3. Open
=======

The merge logic still sits beside level 7 rather than beside the record
macro. Once the outputs come straight from registers, a region for channel E
may be tried again.
