# Bergerac-LIR

Bergerac-LIR is the logical interface resolver of one 600 Gb/s ingress
pipeline of a carrier edge router. Each cycle it takes one 96-bit descriptor,
resolves {port, outer VID, inner VID} to a subinterface by an exact match, a
two-level interval-tree range search or the port default, and returns a
92-bit result 29 cycles later. It is one flat ASAP7 block with its tables in
SRAM macros, and the control plane writes them over APB. The Bergerac-LIR
Specification gives the design, its floorplan and clocking, Bergerac-LIR
Interface the ports, registers and commands, and the Integration Notes what
chip integration needs; all three are in `doc/`.

<img src="doc/images/lir_compact_wide_fast_route.png" alt="Routed layout of lir_compact_wide_fast" width="480">

The picture shows the routed layout of `lir_compact_wide_fast` of run
wf_r01 (drawn at commit eeb9038): six SRAM columns in data-flow order, the
eight node macros in four columns with the two climbing columns mirrored,
the exact ways and the record macro, with the logic in the four strips
between them, the control unit in the north band and the clock trunk along
the south band, in the compact outline. `make doc-picture`, `make
doc-picture-fast`, `make doc-picture-compact`, `make
doc-picture-compact-lp`, `make doc-picture-compact-wide` and `make
doc-picture-compact-wide-fast` draw the pictures of each layout in
`doc/images/` from committed files, with the compact derivatives'
congestion maps at global route. `make
doc-picture-sweep` and `make doc-picture-eco-sweep` draw the cells and nets
of the sweep change on the grade and on the 1.1 GHz block.

## Release 1.7

Release 1.7 adds a ninth database, `lir_compact_wide_fast`, the 1.3 GHz
grade of `lir_compact_wide` in the same compact slot. The nine databases
are signed off: a clean clone of commit e9a487c ran `make signoff` once
(run r39). It rebuilt the nine databases from committed files to the
hashes below and gave SIGNOFF PASS with `--release` on every
configuration, with nothing pending; the three peak configurations' power
and drop checks passed, and every own check passed on each layout. Run
record r39 and `runs/excerpts/release_1_7.txt` hold the verdicts.

At 1.1 GHz the database to integrate in the block's slot is
`lir_eco_sweep`. Where the chip gives the block the compact slot, it is
`lir_compact_lp`, or `lir_compact_wide` where the chip takes its memories
from a compiler with a 256-word by 256-bit macro, and
`lir_compact_wide_fast` for that chip at 1.3 GHz. At 1.3 GHz in the
block's own slot it is `lir_fast_eco`.

| Database | Configuration | What it is |
|---|---|---|
| `lir` | `signoff/lir.toml` | the closed block at 1.1 GHz, as released in 1.0 |
| `lir_eco` | `signoff/lir_eco.toml` | the block after the late change (a per-port exact-versus-range priority option), an ECO on the closed database, as released in 1.0 |
| `lir_fast` | `signoff/lir_fast.toml` | the 1.3 GHz grade, a new layout of the function after the late change in the same slot, as released in 1.1 |
| `lir_fast_eco` | `signoff/lir_fast_eco.toml` | the grade after the sweep change, in metal on its released layout, as released in 1.2 |
| `lir_eco_sweep` | `signoff/lir_eco_sweep.toml` | `lir_eco` after the same sweep change, placed on its released layout, as released in 1.3 |
| `lir_compact` | `signoff/lir_compact.toml` | the function of `lir_eco_sweep` laid out anew at 1.1 GHz in a 4:3 outline at 60% starting utilization, as released in 1.4 |
| `lir_compact_lp` | `signoff/lir_compact_lp.toml` | `lir_compact` with each SRAM macro's clock gated by its own enable, laid out anew in the same outline with the same pins, as released in 1.5 |
| `lir_compact_wide` | `signoff/lir_compact_wide.toml` | `lir_compact_lp` with one 256x256 SRAM per tree level, 13 macros in place of 21, laid out anew in the same slot with the same pins, as released in 1.6 |
| `lir_compact_wide_fast` | `signoff/lir_compact_wide_fast.toml` | `lir_compact_wide` laid out anew at 1.3 GHz (769 ps) in the same slot with the same pins and 29 cycles of latency (new in 1.7) |

`lir_compact_wide_fast` changes no function: its RTL, testbench and
macros are `lir_compact_wide`'s, run at 769 ps with the port budgets of
`lir_fast` (347 and 309 ps). Its configuration holds its die, pins and
their order to `lir_compact_wide`'s layout. A floor trial at placement and
global route at 769 ps came first (run record r35): with the derivative's
macro clock lead of 30 ps every miss was a path into a macro (the write bus
into level 2 at -23.8 ps, ROOT's address into level 0 at -6.8 ps), while
the paths out kept +60.5 ps or more; with the lead derived again at 0 ps,
every hop, R-stage compare and port path met at global route with no
overflow. No register, stage or timing exception was added, so the latency
stays 29 cycles. The leaf buffer stage was kept, as every check passes with
it and the layout without it exceeds the cell area goal (run record r36).
It draws 35.24 mW on the workload against the locked 41.4 mW, and the
drop at peak, with each node macro carried at 5.91 mW (the
specification's 2.5 mW per 256x128 half scaled to 1.3 GHz), is 1.47% on
VDD and 1.50% on VSS at 83.38 mW (run wf_peak_r01).

`lir_compact_wide` changes no function. Each tree level's two
`fakeram_256x128` wrappers become one `lir_sram_256x256` wrapper holding the
whole node (`eco/wide/rtl.patch` on a copy of the power change's RTL), its
clock gated by its `ce` with `scan_en` as test enable. The kit's model of
the new macro ORs written data into the word, so the simulations use the
project's own model of `fakeram7_256x256`, and the locked testbench fails
with the OR-write behaviour in its place (`make wide-model-fails`). Six
columns stand in data-flow order. A node macro's read data lie at one end
of its pin edge and its address at the other, so the columns that the walk
climbs are mirrored about the x axis, half a track off the grid to keep
their pins on M4 tracks. The strips (west 16.038, A 27.648, B 27.810 and E
25.592 um) come from the flow's channel plan and the M5 straps (8.559 um)
from their period. A floor trial at placement and global route set the
arrangement before the layout: no overflow, channel A's worst gcell at
97.2%, and every hop between units with positive slack, the longest (level
3 to level 4 across two columns) at +67.4 ps at global route (run record
r32). Its own constraint files name its macro types for the 10% macro
derate, and the released constraints stay as released.

The block draws 29.72 mW on the workload against the locked 35 mW (run
wide_r03), in the SRAM Liberty, which gives every macro the same clock edge
energy and leakage whatever its width. Its macros draw 3.81 mW less than
`lir_compact_lp`'s, which is the model's saving only, because a 256-bit
array spends more on a read than a 128-bit one. Sizing the clock tree's
leaf buffers to their load, measured but not taken in 1.5, is now a flow
stage after the routed ECO: tried alone, it took 1.58 mW and 62.4 um2 off
the layout, and without it the cell area missed its goal of 4,428 um2
(4,474.2 um2, run wide_r01), so it was taken (4,411.8 um2, run record
r33). The drop is judged at the peak stream of `workload_option`'s last
phase, with each node macro carried at 5.0 mW, twice the specification's
figure for a 256x128 macro (`signoff/lir_compact_wide_peak.toml`): 1.10% on
VDD and 1.23% on VSS at 70.16 mW (run wide_peak_r01).

`lir_compact_lp` is the power change of release 1.5. Each SRAM wrapper
clocks its macro through the project's clock gate, enabled by the macro's
`ce`, which takes the 45.24 mW that `lir_compact`'s macros spent on edges
without `ce` (run record r27): it draws 34.46 mW against `lir_compact`'s
81.63 mW in the same slot. Every gated wrapper now also asserts that its
gate stays shut through an edge without `ce` or test enable (`make
power-gate-open-fails` and `make wide-gate-open-fails` see it stop a gate
held open). The SRAM Liberty is typical only, so the saving of the gates
is the model's: in silicon it depends on the SRAM's clock energy on a
deselected edge, which no model here gives.

`lir_compact` has a die of 271.458 x 204.930 um (55,630 um2, against
63,914 um2), a core of 267.138 x 200.610 um derived from its own scan
netlist at 60%, and the same ports on the same edges in the same order as
`lir_eco_sweep`, each at its share of the shorter edge. The compact
databases are therefore not a drop-in for the other databases' slot
(Bergerac-LIR Integration Notes, section 1).

The sweep change fixes an erratum: after a core reset the exact sweep took
no two idle slots in a row, so on a legal stream of two idle slots and nine
lookups READY rose at edge 2,819 after the rise of `rst_n`. With the change
every legal stream gets READY by edge 2,564 (Bergerac-LIR Interface,
section 4). `lir`, `lir_eco` and `lir_fast` keep the erratum.

The eight databases of release 1.6 were first signed off by its release
run r34 (a clean clone of commit f1a393c, brought to commit 0bf3239 to run
the configurations side by side, with no layout stage run again). Run r39
signed all nine off in one `make signoff`: the builds took 55 minutes, and
the sign-off ran in three lanes side by side, two of whole runs at six
threads and one of the peak configurations at three, beside the own
checks. The figures below come from commit e9a487c, whose layouts are those
of the runs named: full_r12b and eco_r01 are of release 1.0, fast_r05 of
1.1, fast_eco_r02 of 1.2, esw_r02 of 1.3, cmp_r02 of 1.4, lp_r02, lp_r03
and peak_r02 of 1.5, wide_r03 and wide_peak_r01 of 1.6 (the layout of
commit a54a564, rebuilt unchanged since), and wf_r01 and wf_peak_r01 of
1.7 (commit e630fec, the layout built with the settings of commit caff061).
Each of these layouts rebuilt in run r39 to the hash it has here, and the
sign-off figures of run r39 are those of the runs named.

## Targets

The following table gives each target against the measured figure on each
database. The grades have their own period, port budgets and lookup rate
(specification, section 10); their other targets are those of the 1.1 GHz
block. The compact databases have those targets with their own outline,
and `lir_compact_lp`, `lir_compact_wide` and `lir_compact_wide_fast` also
a power limit each.

| Target | lir | lir_eco | lir_eco_sweep | lir_compact | lir_compact_lp | lir_compact_wide | lir_fast | lir_fast_eco | lir_compact_wide_fast |
|---|---|---|---|---|---|---|---|---|---|
| Clock period, `clk` | 909 ps | 909 ps | 909 ps | 909 ps | 909 ps | 909 ps | 769 ps | 769 ps | 769 ps |
| Latency, at most 30 cycles | 29 (full_r12b) | 29 (eco_r01) | 29 (esw_r02) | 29 (cmp_r02) | 29 (lp_r02) | 29 (wide_r03) | 29 (fast_r05) | 29 (fast_eco_r02) | 29 (wf_r01) |
| Lookup rate, at least 990 M/s (1,170 at 769 ps) | 990.1 (full_r12b) | 990.1 (eco_r01) | 990.1 (esw_r02) | 990.1 (cmp_r02) | 990.1 (lp_r02) | 990.1 (wide_r03) | 1,170.3 (fast_r05) | 1,170.3 (fast_eco_r02) | 1,170.3 (wf_r01) |
| READY after `rst_n` rises, worst legal stream | edge 2,819, erratum (r18) | edge 2,819, erratum | edge 2,564 (r22) | edge 2,564 (RTL of r22) | edge 2,564 (gate-level run of lp_r02) | edge 2,564 (gate-level run of wide_r03) | edge 2,819, erratum (r18) | edge 2,564 (r18) | edge 2,564 (gate-level run of wf_r01) |
| Setup, SS, slack >= 0 | +126.5 ps (full_r12b) | +126.5 ps (eco_r01) | +126.5 ps (esw_r02) | +104.7 ps (cmp_r02) | +157.5 ps (lp_r02) | +103.9 ps (wide_r03) | +77.6 ps (fast_r05) | +78.4 ps (fast_eco_r02) | +107.9 ps (wf_r01) |
| Hold, FF, slack >= 0 | +3.8 ps (full_r12b) | +3.8 ps (eco_r01) | +4.4 ps (esw_r02) | +12.1 ps (cmp_r02) | +13.7 ps (lp_r02) | +8.4 ps (wide_r03) | +11.6 ps (fast_r05) | +11.7 ps (fast_eco_r02) | +4.4 ps (wf_r01) |
| Insertion of `clk`, at most 350 ps (SS) | 324.4 ps (r12) | 324.4 ps (r13) | 324.4 ps (r22) | 315.2 ps (r25) | 323.9 ps (r29) | 323.8 ps (r33) | 332.9 ps (r16) | 340.1 ps (r20) | 307.9 ps (r36) |
| Skew of `clk`, at most 80 ps (SS) | 43.5 ps (r12) | 43.4 ps (r13) | 43.4 ps (r22) | 50.9 ps (r25) | 60.8 ps (r29) | 44.6 ps (r33) | 43.3 ps (r16) | 44.8 ps (r20) | 41.2 ps (r36) |
| SLVT share, at most 32% | 7.9% (r12) | 8.1% (r13) | 8.1% (r22) | 11.0% (r25) | 10.3% (r29) | 6.8% (r33) | 15.8% (r16) | 15.8% (r20) | 17.9% (r36) |
| Static IR drop, at most 3% (estimate) | 1.28% (full_r12b) | 1.28% (eco_r01) | 1.28% (esw_r02) | 1.16% (cmp_r02) | 0.96% (lp_r02); 1.24% at peak (peak_r02) | 1.15% (wide_r03); 1.23% at peak (wide_peak_r01) | 1.56% (fast_r05) | 1.56% (fast_eco_r02) | 1.22% (wf_r01); 1.50% at peak (wf_peak_r01) |
| Die and pins | 291.168 x 219.510 um (full_r12b) | same die and pins (eco_r01) | same die and pins (esw_r02) | 271.458 x 204.930 um, at most 55,850 um2 and 1.32 to 1.335 wide to high; pin order of lir_eco_sweep (cmp_r02) | same die, pins and order of lir_compact (lp_r02; pin order in its sign-off, die and pins compared since, run record r36) | same die, pins and order of lir_compact_lp (wide_r03; likewise) | same die and pins (fast_r05) | same die and pins (fast_eco_r02) | same die, pins and order of lir_compact_wide (wf_r01) |
| Cells, at most 34,600 synthesized | 17,231 (full_r12b) | 17,356 (eco_r01) | 17,326 (esw_r02) | 17,326 (cmp_r02) | 17,347 (lp_r02) | 17,394 (wide_r03) | 17,287 (fast_r05) | 17,324 (fast_eco_r02) | 17,356 (wf_r01) |
| Cells placed | 26,396 | 26,524 | 26,555 | 26,894 | 25,935 | 27,386 | 28,452 | 28,452 | 29,202 |
| Power on the workload (line rate) at TT, estimate; lir_compact_lp at most 72 mW, lir_compact_wide at most 35 mW, lir_compact_wide_fast at most 41.4 mW | 80.3 mW (full_r12b) | 80.3 mW (eco_r01) | 80.3 mW (esw_r02) | 81.6 mW (cmp_r02) | 34.5 mW (lp_r02) | 29.7 mW (wide_r03) | 94.9 mW (fast_r05) | 94.9 mW (fast_eco_r02) | 35.2 mW (wf_r01) |

Each change and each compact database have goals of their own, set in their
configurations before their first sign-off runs. They are given against
their figures in the following table.

| Database | Goals and figures |
|---|---|
| `lir_eco` (eco_r01) | cells added 137 of at most 150, nets rerouted 507 of at most 550 |
| `lir_fast_eco` (fast_eco_r02) | cells added 0 of at most 0, nets rerouted 69 of at most 75, spares 42 of at most 44 |
| `lir_eco_sweep` (esw_r02) | cells added 31 of at most 34, nets rerouted 65 of at most 84, worst setup +126.54 ps and hold +4.35 ps, no lower than `lir_eco`'s +126.54 ps and +3.83 ps |
| `lir_compact` (cmp_r02) | standard cell area 4,408.0 of at most 4,428 um2 (`lir_eco_sweep`'s 4,354.1 plus 73.8 for the 23 spare groups it lacks); die 55,630 of at most 55,850 um2, width to height 1.3246 |
| `lir_compact_lp` (lp_r02) | power on the workload 34.46 of at most 45.4 mW (`lir_compact`'s 81.63 less 80% of the 45.24 mW of avoidable macro energy, run record r27); standard cell area 4,343.7 of at most 4,428 um2 |
| `lir_compact_wide` (wide_r03) | standard cell area 4,411.8 of at most 4,428 um2 (the compact derivative's goal) |
| `lir_compact_wide_fast` (wf_r01) | standard cell area 4,553.1 of at most 4,584 um2 (`lir_compact_wide`'s 4,411.8 plus the 3.9% that `lir_fast` grew over `lir_eco`) |

The cells-added goal of `lir_eco_sweep` allows one repair cell for each of
the change's 14 new register paths and scan hops, rounded up path by path.
Taken over the total, the late change's ratio (21 repair cells for 64
flops) would give 5 repair cells and a goal of 25, which the 31 cells added
miss. The goal stays as committed (run record r22).

The power of the compact databases on the workload falls into four
groups, with leakage a part of each, given in the following table.

| Group | `lir_compact` (cmp_r02) | `lir_compact_lp` (lp_r02) | `lir_compact_wide` (wide_r03) | `lir_compact_wide_fast` (wf_r01, 769 ps) |
|---|---|---|---|---|
| SRAM macros | 65.22 mW | 19.79 mW | 15.98 mW | 18.61 mW |
| Clock network | 7.07 mW | 5.73 mW | 4.78 mW | 5.91 mW |
| Registers | 6.62 mW | 6.56 mW | 6.53 mW | 7.75 mW |
| Other logic | 2.72 mW | 2.37 mW | 2.42 mW | 2.97 mW |
| Total | 81.63 mW | 34.46 mW | 29.72 mW | 35.24 mW |
| Leakage, part of these | 2.78 mW | 2.78 mW | 1.72 mW | 1.76 mW |
| Drop at peak, VDD and VSS | | 1.24%, 1.11% at 76.31 mW (peak_r02) | 1.10%, 1.23% at 70.16 mW, node macros at 5.0 mW (wide_peak_r01) | 1.47%, 1.50% at 83.38 mW, node macros at 5.91 mW (wf_peak_r01) |
| Drop on the workload, VDD and VSS | 1.16%, 1.05% | 0.96%, 0.86% | 1.01%, 1.15% | 1.22%, 1.22% |

The IR drop and power rest on the SRAMs' typical-only Liberty and are
estimates, and the SRAM timing paths carry 10% more derate for the same
reason. The content hashes of the final netlists and DEFs are given in the
following table.

| Database | File | sha256 |
|---|---|---|
| lir | `build/lir/final/lir.v` | `500723899c283986184bfe9a94e59697041f4da5b5b07b458eb69e12eb243c36` |
| lir | `build/lir/final/lir.def` | `54cd28268bafd0399a264cb19bc175bd60445fd7083dc0c8be683c0bab7d2264` |
| lir_eco | `build/eco/final/lir.v` | `02a4b58c78b491d3fe7131b7a594e225217df8dfc85531dbb7120b4afd9c63bd` |
| lir_eco | `build/eco/final/lir.def` | `f0d35bb324eb7b2d8f70c6a78f6e901f33d5b46c48e0550807b0633250fd8b7d` |
| lir_eco_sweep | `build/eco_sweep/final/lir.v` | `8bb21c910d5ee182f0fca607a47822ff2a49e762ce827c3c93df831707862064` |
| lir_eco_sweep | `build/eco_sweep/final/lir.def` | `3e12630dbca6b23c9e7f4e83623b7f38c8a00780211da9611fae8914779c25f0` |
| lir_compact | `build/compact/final/lir.v` | `561a9f205c701143f6cd8c3be3bef1c1fee9208e07331a4529226892f6e05753` |
| lir_compact | `build/compact/final/lir.def` | `b9338ee8ff7e591d9b7f7595dbab16a7494fe233f5babdbb8b13d68d7ae7fac8` |
| lir_compact_lp | `build/compact_lp/final/lir.v` | `450e8d6a28cb77c424e4e64a1979fbf9d0147387f4678ab1d3873fd9e889fa77` |
| lir_compact_lp | `build/compact_lp/final/lir.def` | `42029c967ad7b21aba78110c4a4b6291643bd9ddd8c75e2465ba7da6a484644e` |
| lir_compact_wide | `build/compact_wide/final/lir.v` | `3cd1c025a2463f0b57ba40227a316771331266c37f818d7c622394bbc6bd5a8f` |
| lir_compact_wide | `build/compact_wide/final/lir.def` | `aa05773d41cb09a71f9b13bceb628b6042931171660ce101cbccac9afb2892cf` |
| lir_compact_wide_fast | `build/compact_wide_fast/final/lir.v` | `e953c7a49f56131560366b4863a535fcfcdcaeae79d56d5ad7cd5e339e7b1995` |
| lir_compact_wide_fast | `build/compact_wide_fast/final/lir.def` | `ecc233d0553cf2dc4b84732ce7ebfb875f02dba8c5465ca2cd3f7fd953689718` |
| lir_fast | `build/fast/final/lir.v` | `9cf101d7b8993dbdedf13c07b84799171f54be1fad93698fa9d7cd8497db7ee5` |
| lir_fast | `build/fast/final/lir.def` | `2b6c3016a0db69af56b8ec3ae10d7ebf25161c3f179629640c25bfe63450a590` |
| lir_fast_eco | `build/fast_eco/final/lir.v` | `afd17d31e4a3d746deaa1a5a959667cb30338e2e4e212857779bd651ca2fded6` |
| lir_fast_eco | `build/fast_eco/final/lir.def` | `fe40419e1547a16011f4bb6194c33d5acab0e26277ba95653a5236179917d62d` |

## Closed and open

Closed:

- Release 1.7 is signed off. One `make signoff` on a clean clone of commit
  e9a487c (run r39) rebuilt the nine databases to the hashes above and gave
  SIGNOFF PASS with `--release` on all nine configurations (29 checks on
  `signoff/lir.toml`, 30 on each of the others), with nothing pending;
  the power and drop checks of the three peak configurations passed,
  every own check passed on each layout with the three peak windows, and
  the sweep change's instance list matched its sign-off run. It took 4
  hours 33 minutes: 55 minutes of builds, then the sign-off lanes (run
  record r39).
- `lir_compact_wide_fast` passed every sign-off check on its layout (run
  wf_r01 on commit e630fec, 29 checks, with `--record` writing its row of
  `runs/signoff.csv`): the frozen die, pins and pin order against
  `lir_compact_wide`, the locked testbench on its synthesized and final
  netlists at 769 ps, the equivalence of both netlists with the RTL,
  mutants and coverage, 35.24 mW of at most 41.4 mW, and the cell area goal
  of 4,584 um2 (4,553.1) included. Every own check passed on it: clock
  insertion 307.9 ps and skew 41.2 ps over every leaf with the 13 gated
  macro pins, SLVT 17.9%, utilization, the floorplan check with the grade's
  columns, order and orientation, both modes' constraints, the four-state
  reset check with `test_mode` at 0 and at 1, and scan shift through all
  eight chains; the bad inputs of the clock and floorplan checks fail. Its
  peak configuration's power and drop passed (run wf_peak_r01), and `make
  wide-fast-peak-window` judges its window on a trace at 769 ps and fails on
  a moved window. Run records r35 (floor trial) and r36 (layout and
  sign-off).
- The locked testbench passes its twelve runs on the node-wide RTL at
  769 ps (`make wide-fast-bench`), with 29 cycles of latency, 1,170.35 M
  lookups/s and READY at edge 2,564.
- The plan review's findings V1 to V5 are closed as the design review,
  section 12, states, V4 by the release run r39.
- `lir_compact_lp` and `lir_compact_wide` now hold die, pins and pin order
  to their parents' final DEFs: `signoff run --only frozen` with all three
  passed on the release 1.6 builds (run record r36, section 7); their
  layouts and hashes are unchanged. `lir_compact` holds the pin order of
  `lir_eco_sweep` only, as its outline is smaller by design.
- The clock, Vt and utilization checks' bad-input runs write logs of their
  own, so each layout's check logs keep its own result.
- `make lp-peak-window` judges the power change's peak window on a trace
  of its 21 macros' `ce` and fails on a moved window, as `make
  wide-peak-window` does for `lir_compact_wide`.
- CI (42 steps, three groups side by side) passed on a clean clone on an
  idle machine in 18 minutes 14 seconds, within the 20-minute aim (run
  record r37).

Open, and limits of what was run:

- `make signoff`'s lanes are not balanced. In run r39 the lane of the peak
  configurations ended at 20:32, 47 minutes after the sign-off began,
  lane B (four whole runs) at 22:38 and lane A (five) at 23:22, so its last
  run ran alone for 44 minutes. The machine's used memory, sampled once a
  minute, peaked at 35.1 GB of 47 with the three lanes and the own checks,
  32.9 GB with two whole runs and 14.7 GB with one, so a third lane of
  whole runs would take it to about 48 GB and is not added; moving a whole
  run into lane C after the peak configurations has not been tried.
- The hold margin of `lir_compact_wide_fast` at FF is 4.35 ps, the least of
  the compact databases; a parent that times the block flat can read a few
  picoseconds less.
- The leaf buffer stage's power saving on the grade and a sign-off of the
  grade without it were not run; the stage was judged by the cell area of
  the layout without it and by the sign-off passing with it.
- Sizing the leaf buffers of `lir_compact_lp` (1.14 mW, run record r30)
  stays untaken; that database stays as released.
- The node macros' saving against `lir_compact_lp` is the flat SRAM
  Liberty's: it gives a 256x256 macro the clock edge energy and leakage of
  a 256x128 one, and no model here gives the difference.
- With the gates in, four-state simulation no longer makes an SRAM's
  output unknown after an edge the design did not enable.
- The peak windows' times are fixed for the present `workload_option`
  cases and each period; a change to an earlier phase moves the peak
  phase, and the window must be derived again. They were derived on the
  RTL.
- The frozen start of `lir_compact_wide` is a copy of `lir_compact_lp`'s
  final DEF without its 16 half macros (`flow/def_without_macros.py`),
  because the sign-off reads the start DEF with the derivative's macro
  views.
- `lir`, `lir_eco` and `lir_fast` keep the sweep erratum (READY by edge
  2,819 on idle pairs).
- The 1.1 GHz databases and the grades in the block's slot keep the trunk
  rule at 0.16 um, whose wires the flow's extraction reads at a third to a
  half of the sign-off's resistance. On `lir_eco_sweep` this is why the
  router's views read hold 9 to 23 ps higher than the sign-off on the scan
  hops into ROOT's slot register (run record r25), so on the released
  databases only the sign-off judges hold there.
- The router's aimed view and the sign-off differ by about 110 ps of setup
  on `lir_compact_wide_fast` (-7.1 against +107.9 ps); only the sign-off
  judges timing.
- No check here judges crosstalk. On `lir_eco_sweep` a new net beside
  ROOT's gated clock took 0.011 ps from the block's worst hold before one
  hold buffer was added on that scan hop (specification, section 12.4).
- The compact derivatives' congestion maps are the open tool's global route
  of the placed layout, not the router's; the router's own check found
  each layout routable. Of r19's hold levers, shared leaves were not tried.
- With `test_mode` at 1, the APB side's core-in-reset flag is not
  stretched, so a `rst_n` pulse shorter than one `apb_clk` period may go
  unseen there; this was found by reading the RTL and is not simulated.
- The channel spare groups of the grade `lir_fast` stand at the north end
  of channels A to E rather than along them (specification, section 10.3).
  Groups A1 to A3 and north1 have no x2 gate left.
- The sweep bench checks READY at the ports through STATUS reads, to the
  slot of the last take; its pinned phases break the one-in-ten rule for
  80 slots around that take, and the unpadded edges (1,412, 1,034, 260) are
  the model's. No run releases `rst_n` inside the reset synchronizer's
  recovery window.
- The fallback configuration of the grade's sweep change
  (`signoff/lir_fast_eco_placed.toml`) was written after the metal-only
  change's first sign-off run, and no layout was built for it.
- Hold at FF has 3.8 to 4.4 ps of margin on the 1.1 GHz databases, 11.6
  to 11.7 ps on the grades in the block's slot, 12.1 and 13.7 ps on the
  first two compact databases, 8.4 ps on `lir_compact_wide` and 4.35 ps on
  `lir_compact_wide_fast`.
- Ten mutant survivors of release 1.1 stay with their reasons (run record
  r15).
- The kit has one set of extraction rules, so every corner's SPEF is the
  same nominal extraction, and the DRC deck samples a fifth of the die's
  windows in each run.
- Section 4 of run record r19 (the levers) is not made by `make
  hold-record`.
- Release 1.0's ECO goal on rerouted nets was first set at 500 and missed
  at 507 before it was moved to 550; from release 1.1 on, own goals are set
  before the first sign-off run and not moved. The goals of
  `lir_eco_sweep` were written after one trial of the layout stages.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's function group (lock, design, bench,
coverage, mutants) on the 1.1 GHz block and on the patched design of the
late change, the benches of the grade and of the sweep change at 769 ps
and, through the sign-off's bench on `signoff/lir_eco_sweep.toml` and
`make eco-sweep-bench`, at 909 ps, the flow through placement of the
1.1 GHz block and of the grade with their floorplan and constraint checks
and their runs on bad inputs, the equivalence proofs of both placed
netlists, the four-state reset checks (with `test_mode` at 0 and at 1) and
scan shift checks, and the early sign-off of both placed designs. It takes
the compact derivative through placement the same way, with its floorplan
and mode checks and their bad inputs, the equivalence proof of its placed
netlist and its early sign-off, and the power change the same way after
its lock, design and bench checks and the gate assertion's bad inputs,
the node-wide derivative the same way after its lock, design and bench
checks, its OR-write model and its gate's bad inputs, and its 1.3 GHz
grade the same way after its lock, design and bench checks at 769 ps. One
step judges the three peak windows and their moved windows. The patched
sources are written first; then three groups of steps that share no build
folder run side by side (the 1.1 GHz block; the late and sweep changes
with the compact derivative; the derivatives with gated macros): 42 steps
in all. On an idle machine a clean clone of commit ce65edf with an empty
HOME passed all 42 in 18 minutes 14 seconds (run record r37), within the
20-minute aim. Other targets:

| Target | Result |
|---|---|
| `make` | the closed block to GDS, its hand-off views and pictures |
| `make signoff` | the nine databases from committed files, the whole sign-off command with `--release` on each configuration, the three peak configurations' power and drop checks, and every own check on each with the three peak windows; fails unless all pass |
| `make eco` | the late change on the closed database in `build/eco/` |
| `make fast` | the 1.3 GHz grade to GDS with its views and pictures in `build/fast/`; `make GRADE=fast TARGET` runs any flow or check target on it |
| `make sweep` | the sweep change on the grade's released layout in `build/fast_eco/`, with the instance list and the paths of the change (`make sweep-report`) |
| `make sweep-checks`, `make sweep-handoff` | the own checks and the hand-off views of the sweep change |
| `make sweep-bench`, `make sweep-bench-released`, `make sweep-model` | the patched bench at 769 ps, the same bench failing on the released RTL, and the protocol models of the patched copy |
| `make eco-sweep` | the sweep change on the late change's layout in `build/eco_sweep/`; `make eco-sweep-report`, `eco-sweep-checks`, `eco-sweep-handoff` and `eco-sweep-instances-check` give its instance list and paths, own checks, views and the list's comparison with a sign-off run |
| `make eco-sweep-bench`, `make eco-sweep-bench-released`, `make check-xprop-test` | the sweep bench at 909 ps, the same bench failing on `lir_eco`'s RTL, and the reset check with `test_mode` at 1 |
| `make compact` | the compact derivative to GDS with its views and pictures in `build/compact/`; `make GRADE=compact TARGET` runs any flow or check target on it, and `make GRADE=compact congestion-map` draws its congestion map at global route |
| `make compact-lp` | the power change to GDS with its views and pictures in `build/compact_lp/`; `make GRADE=compact_lp TARGET` runs any flow or check target on it |
| `make power-src`, `make power-bench`, `make power-gate-fails`, `make power-gate-open-fails` | the power change's patched copy, its testbench at 909 ps, and the gate assertions stopping a late gate and a gate held open |
| `make compact-wide` | the node-wide derivative to GDS with its views and pictures in `build/compact_wide/`; `make GRADE=compact_wide TARGET` runs any flow or check target on it, `make GRADE=compact_wide hop-slack` gives the slack of each hop between units and `make GRADE=compact_wide congestion-map` its congestion map |
| `make wide-src`, `make wide-bench`, `make wide-model-fails`, `make wide-gate-fails`, `make wide-gate-open-fails` | the node-wide derivative's patched copy, its testbench at 909 ps, the testbench failing with an OR-write node macro model, and the gate assertions stopping a late gate and a gate held open |
| `make compact-wide-fast` | the 1.3 GHz grade of the node-wide derivative to GDS with its views and pictures in `build/compact_wide_fast/`; `make GRADE=compact_wide_fast TARGET` runs any flow or check target on it, `hop-slack` among them |
| `make wide-fast-bench` | the locked testbench on the node-wide RTL at 769 ps |
| `make lp-peak-window`, `make wide-peak-window`, `make wide-fast-peak-window`, each with `-fails` | the peak window of each peak configuration judged on a trace of every macro's `ce` at its period, and the same check failing on a window whose start moved by half a frame |
| `make hold-record` | the hold and spare clock tables of run record r19, from a built grade and its sign-off run fast_r05 |
| `make handoff`, `make handoff-eco`, `make GRADE=compact handoff`, `make GRADE=compact_lp handoff`, `make GRADE=compact_wide handoff`, `make GRADE=compact_wide_fast handoff` | GDS, LEF abstract, netlists, Liberty at SS, TT and FF, SPEF per corner, SDC per mode and a manifest |
| `make check-routed`, `check-xprop`, `check-scan` | the own checks of clock, Vt, utilization, reset state and scan chains |
| `make paths` | the worst paths of the routed block by class and into each stage |
| `make bench`, `make eco-bench` | every bench run on the frozen and the patched RTL |
| `make model` | the protocol models (outside CI, about three minutes) |

`build/` may be a link to a folder elsewhere; a clean checkout makes it.
The runs and their records are in `runs/`.

## Tools

The project needs the `signoff` command (the project's sign-off),
Verilator, OpenROAD (pictures and the congestion map), KLayout (GDS merge), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, rumur (`make model`
only), Python 3 (the drop map uses the Python module of KLayout) and Tcl.
The synthesis, layout, simulation and equivalence tools, their versions
and the step each one runs are listed in the README of `tools/`, where
everything that names them lives.
