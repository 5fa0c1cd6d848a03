==================================================
r29: Layout and sign-off of lir_compact_lp
==================================================

1. Layout
=========

The power change was laid out with ``make compact-lp`` from the patched
copy that ``make power-src`` writes, in the derivative's core of 267.138 x
200.610 um. The core is set in the configuration and not derived again:
the new scan netlist would give 267.192 um and starts at 59.9%. Macro
positions, channels, grid, pins and spare groups came out as in
``lir_compact``. Each macro's clock gate is locked on the free site nearest
its macro's clock pin before global placement, about 2.9 um from the pin,
and takes the tree's clock gate cell (``ICGx2`` SLVT) first, because the
tree stage widens a gate in place and a locked ``ICGx1`` there overlapped
nine end caps. The macro's branch buffer stands beside the gate and drives
its clock pin, and the gated net of one clock pin gets no tree of its own.
The flow's figures at each stage are given in the following table (router's
timer, sign-off aim on from global route).

=========================  ============  ==========  ===============================
Stage                      Setup SS      Hold FF     Other
=========================  ============  ==========  ===============================
Placed                     +88.6 ps                  3,812.0 um2 placed
                                                     (lir_compact +79.7 ps)
Global route, repaired     +73.2 ps      +7.4 ps     no overflow
Routed, extracted          +99.1 ps      +0.1 ps     0 router violations
=========================  ============  ==========  ===============================

The macro clock lead of 30 ps was kept. With the final parasitics and
without the aim, the paths into the macros keep +297 ps of setup at SS and
the paths out of them are the block's worst (+164 ps, a level 7 read into
``r_hit``), so neither side needs the lead moved, and hold at FF is bound
by write data into the macros (+37.8 ps), which the lead protects. After
balancing, the gated macro pins lead their tap's registers by 17 to 36 ps.
The gate's enable path, from each ``ce`` register to the gate's ``ENA``,
has +307.8 ps of setup at SS and +98.8 ps of hold at FF in the router's
timer. The hold levers are the derivative's. Two builds at eight threads
gave one hash (``lir.def`` 42029c967ad7..., ``lir.v`` 450e8d6a28cb...),
and ``lir_compact`` rebuilt to its own hashes with the changed flow.

2. Sign-off
===========

The runs of the following table judged the layout of commit 1f7629b.

==========  =========================================================
Run         Result
==========  =========================================================
lp_r01      ``--release``: 29 passed, record failed (no row for the
            database in the record)
lp_r02      ``--record``: SIGNOFF PASS, 29 checks, row written
lp_r03      ``--release``: SIGNOFF PASS, 30 checks
==========  =========================================================

The figures of lp_r02 are given in the following table beside those of
``lir_compact`` (cmp_r02).

=========================  ===============  ===============
Figure                     lir_compact      lir_compact_lp
=========================  ===============  ===============
Power on the workload      81.63 mW         34.46 mW
Macros                     65.22 mW         19.79 mW
Clock network              7.07 mW          5.73 mW
Registers                  6.62 mW          6.56 mW
Other logic                2.72 mW          2.37 mW
Leakage (part of these)    2.78 mW          2.78 mW
Setup, SS                  +104.7 ps        +157.5 ps
Hold, FF                   +12.1 ps         +13.7 ps
Cell area                  4,408.0 um2      4,343.7 um2
Placed cells               26,894           25,935
Utilization                61.7%            61.6%
SLVT                       11.0%            10.3%
Insertion, skew (SS)       315.2, 50.9 ps   323.9, 60.8 ps
Drop VDD, VSS (workload)   1.16%, 1.05%     0.96%, 0.86%
=========================  ===============  ===============

The macros draw 45.43 mW less. Their internal power falls by 45.22 mW,
which is the 45.24 mW that run record r27 counted avoidable within
0.02 mW, so the gates take the whole of it, and the switching on their
pins falls by 0.20 mW, because a gated macro's outputs hold. The 21 gates and their branches cost no net clock power: the clock
network falls by 1.34 mW, because the macro branches now switch only on
enabled edges. The power is 34.46 mW against the locked 72 mW and the own
goal of 45.4 mW. The clock check judges 6,670 leaves with the 21 gated
macro pins among them: at SS the macros arrive at 296.3 ps with 33.1 ps of
skew among themselves, and the registers at up to 323.9 ps.

Every own check passed on the layout: clock, SLVT, utilization,
floorplan with the spare groups along their channels, both modes, the
reset check with ``test_mode`` at 0 and 1, and scan shift through the
eight chains. Their bad inputs failed as they must, among them the
clock check on a slowed macro clock net, which is now the gated net. The
figures rest on the SRAMs' typical Liberty and are estimates.
