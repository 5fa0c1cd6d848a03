# Bergerac-LIR

Bergerac-LIR is the logical interface resolver of one 600 Gb/s ingress
pipeline of a carrier edge router. Each cycle it takes one 96-bit descriptor,
resolves {port, outer VID, inner VID} to a subinterface by an exact match, a
two-level interval-tree range search or the port default, and returns a
92-bit result 29 cycles later. It is one flat ASAP7 block with 21 SRAM
macros, and the control plane writes its tables over APB. The Bergerac-LIR
Specification gives the design, its floorplan and clocking, Bergerac-LIR
Interface the ports, registers and commands, and the Integration Notes what
chip integration needs; all three are in `doc/`.

![Routed layout of the power change](doc/images/lir_compact_lp_route.png)

The picture shows the routed layout of `lir_compact_lp` of run lp_r03
(drawn at commit 70ad3b8): ten SRAM columns in data-flow order from west
to east with the logic in the six channels between them, the control unit
in the north band and the clock trunk along the south band, in the compact
outline, 13% smaller than the 1.1 GHz block's. Each SRAM's clock is gated
by its own enable. `doc/images/lir_compact_lp_macro_power.png` shows each
macro's power on the workload in `lir_compact` and `lir_compact_lp`.
`make doc-picture`, `make doc-picture-fast`, `make doc-picture-compact`
and `make doc-picture-compact-lp` draw the pictures of the 1.1 GHz block,
the 1.3 GHz grade and the two compact databases in `doc/images/` from
committed files (the derivative's with its congestion map at global route,
`doc/images/lir_compact_congestion.png`). `make doc-picture-sweep` and
`make doc-picture-eco-sweep` draw the cells and nets of the sweep change
on the grade and on the 1.1 GHz block.

## Release 1.5

Release 1.5 hands off seven databases. At 1.1 GHz the database to integrate
in the block's slot is `lir_eco_sweep`; where the chip gives the block a
smaller slot, it is `lir_compact_lp`, which draws 34.5 mW at line rate
against `lir_compact`'s 81.6 mW in the same slot. At 1.3 GHz it is
`lir_fast_eco`.

| Database | Configuration | What it is |
|---|---|---|
| `lir` | `signoff/lir.toml` | the closed block at 1.1 GHz, as released in 1.0 |
| `lir_eco` | `signoff/lir_eco.toml` | the block after the late change (a per-port exact-versus-range priority option), an ECO on the closed database, as released in 1.0 |
| `lir_fast` | `signoff/lir_fast.toml` | the 1.3 GHz grade, a new layout of the function after the late change in the same slot, as released in 1.1 |
| `lir_fast_eco` | `signoff/lir_fast_eco.toml` | the grade after the sweep change, in metal on its released layout, as released in 1.2 |
| `lir_eco_sweep` | `signoff/lir_eco_sweep.toml` | `lir_eco` after the same sweep change, placed on its released layout, as released in 1.3 |
| `lir_compact` | `signoff/lir_compact.toml` | the function of `lir_eco_sweep` laid out anew at 1.1 GHz in a 4:3 outline at 60% starting utilization, as released in 1.4 |
| `lir_compact_lp` | `signoff/lir_compact_lp.toml` | `lir_compact` with each SRAM macro's clock gated by its own enable, laid out anew in the same outline with the same pins (new in 1.5) |

`lir_compact_lp` is the power change. The macros' Liberty charges
1.345 pJ on every clock edge whatever `ce_in` says, and the design raises
each macro's `ce` only for an access it needs, so on the workload, a
line-rate stream of nine lookups in ten slots, 45.24 of the macros'
65.22 mW were spent on edges without `ce` (run record r27, committed
before the change). Each SRAM wrapper now clocks its macro through the
project's clock gate, enabled by the macro's `ce` with `scan_en` as test
enable, and asserts that the gate passes every edge with `ce` high. The
gates take all of that energy: the block draws 34.46 mW against the
locked 72 mW and its own goal of 45.4 mW (run lp_r02). Of the other
levers, each tried alone, sizing the clock tree's leaf buffers saved a
further 1.14 mW and was not taken in this release, and the SLVT swap
(0.03 mW) and gating registers on empty slots (at most 0.055 mW) were not
worth taking (run record r30). With gated macros the 3% drop limit is
judged at a peak stream in which every macro reads on nine edges in ten,
the last phase of `workload_option`, by the peak configuration
`signoff/lir_compact_lp_peak.toml` (run record r28). The SRAM Liberty is
typical only, so the saving is the model's: in silicon it depends on the
SRAM's clock energy on a deselected edge, which no model here gives.

`lir_compact` has a die of 271.458 x 204.930 um (55,630 um2, against
63,914 um2), a core of 267.138 x 200.610 um derived from its own scan
netlist at 60%, and the same ports on the same edges in the same order as
`lir_eco_sweep`, each at its share of the shorter edge. It is therefore not
a drop-in for the other databases' slot (Bergerac-LIR Integration Notes,
section 1). Its channels have rows of 11.5 um with the 2.16 um macro halos
kept, which gives a least channel of 16.038 um where the 1.1 GHz flow's
18.576 um would not fit six channels. The floor was set from a trial at
placement and global route: taps within 12.4 um of every cell, no overflow,
worst congestion 91.9% in channel D (run record r24). Three hold levers,
each tried alone first, bring its cells to 4,408.0 um2 against its goal of
4,428 um2. Its clock trunk keeps the trunk rule's spacing at the default
width, because the flow's and the sign-off's extractions read the 0.16 um
trunk wires 2.3 to 3.4 times apart in resistance, which left two scan hops
short of hold at sign-off in the first run (run record r25).

The sweep change fixes an erratum: after a core reset the exact sweep took
no two idle slots in a row, so on a legal stream of two idle slots and nine
lookups READY rose at edge 2,819 after the rise of `rst_n`. With the change
every legal stream gets READY by edge 2,564 (Bergerac-LIR Interface,
section 4). `lir`, `lir_eco` and `lir_fast` keep the erratum.

All seven are signed off. A clean clone of commit 83c6ba8 ran `make
signoff` (run r31, 150 minutes): it rebuilt the seven databases to the
hashes below, the six released ones bit for bit as released, and gave
SIGNOFF PASS with `--release` on every configuration (29 checks on
`signoff/lir.toml`, 30 on each of the others), with nothing pending. The
peak configuration's power and drop checks passed (1.24% on VDD and 1.11%
on VSS at 76.31 mW), and every own check passed on each layout. Run
record r31 and `runs/excerpts/release_1_5.txt` hold the verdicts. The
figures below come from commit 83c6ba8 and each names the run that first
measured it: full_r12b and eco_r01 are of release 1.0, fast_r05 of 1.1,
fast_eco_r02 of 1.2, esw_r02 of 1.3, cmp_r02 of 1.4 and lp_r02, lp_r03
and peak_r02 of 1.5 (the layout of commit 1f7629b, rebuilt unchanged
since).

## Targets

The following table gives each target against the measured figure on each
database. The grades have their own period, port budgets and lookup rate
(specification, section 10); their other targets are those of the 1.1 GHz
block. The two compact databases have the 1.1 GHz block's targets with
their own outline, and `lir_compact_lp` also a power limit.

| Target | lir | lir_eco | lir_eco_sweep | lir_compact | lir_compact_lp | lir_fast | lir_fast_eco |
|---|---|---|---|---|---|---|---|
| Clock period, `clk` | 909 ps | 909 ps | 909 ps | 909 ps | 909 ps | 769 ps | 769 ps |
| Latency, at most 30 cycles | 29 (full_r12b) | 29 (eco_r01) | 29 (esw_r02) | 29 (cmp_r02) | 29 (lp_r02) | 29 (fast_r05) | 29 (fast_eco_r02) |
| Lookup rate, at least 990 M/s (1,170 at 769 ps) | 990.1 (full_r12b) | 990.1 (eco_r01) | 990.1 (esw_r02) | 990.1 (cmp_r02) | 990.1 (lp_r02) | 1,170.3 (fast_r05) | 1,170.3 (fast_eco_r02) |
| READY after `rst_n` rises, worst legal stream | edge 2,819, erratum (r18) | edge 2,819, erratum | edge 2,564 (r22) | edge 2,564 (RTL of r22) | edge 2,564 (gate-level run of lp_r02) | edge 2,819, erratum (r18) | edge 2,564 (r18) |
| Setup, SS, slack >= 0 | +126.5 ps (full_r12b) | +126.5 ps (eco_r01) | +126.5 ps (esw_r02) | +104.7 ps (cmp_r02) | +157.5 ps (lp_r02) | +77.6 ps (fast_r05) | +78.4 ps (fast_eco_r02) |
| Hold, FF, slack >= 0 | +3.8 ps (full_r12b) | +3.8 ps (eco_r01) | +4.4 ps (esw_r02) | +12.1 ps (cmp_r02) | +13.7 ps (lp_r02) | +11.6 ps (fast_r05) | +11.7 ps (fast_eco_r02) |
| Insertion of `clk`, at most 350 ps (SS) | 324.4 ps (r12) | 324.4 ps (r13) | 324.4 ps (r22) | 315.2 ps (r25) | 323.9 ps (r29) | 332.9 ps (r16) | 340.1 ps (r20) |
| Skew of `clk`, at most 80 ps (SS) | 43.5 ps (r12) | 43.4 ps (r13) | 43.4 ps (r22) | 50.9 ps (r25) | 60.8 ps (r29) | 43.3 ps (r16) | 44.8 ps (r20) |
| SLVT share, at most 32% | 7.9% (r12) | 8.1% (r13) | 8.1% (r22) | 11.0% (r25) | 10.3% (r29) | 15.8% (r16) | 15.8% (r20) |
| Static IR drop, at most 3% (estimate) | 1.28% (full_r12b) | 1.28% (eco_r01) | 1.28% (esw_r02) | 1.16% (cmp_r02) | 0.96% (lp_r02); 1.24% at peak (peak_r02) | 1.56% (fast_r05) | 1.56% (fast_eco_r02) |
| Die and pins | 291.168 x 219.510 um (full_r12b) | same die and pins (eco_r01) | same die and pins (esw_r02) | 271.458 x 204.930 um, at most 55,850 um2 and 1.32 to 1.335 wide to high; pin order of lir_eco_sweep (cmp_r02) | same die, pin order of lir_compact (lp_r02) | same die and pins (fast_r05) | same die and pins (fast_eco_r02) |
| Cells, at most 34,600 synthesized | 17,231 (full_r12b) | 17,356 (eco_r01) | 17,326 (esw_r02) | 17,326 (cmp_r02) | 17,347 (lp_r02) | 17,287 (fast_r05) | 17,324 (fast_eco_r02) |
| Cells placed | 26,396 | 26,524 | 26,555 | 26,894 | 25,935 | 28,452 | 28,452 |
| Power on the workload (line rate) at TT, estimate; lir_compact_lp at most 72 mW | 80.3 mW (full_r12b) | 80.3 mW (eco_r01) | 80.3 mW (esw_r02) | 81.6 mW (cmp_r02) | 34.5 mW (lp_r02) | 94.9 mW (fast_r05) | 94.9 mW (fast_eco_r02) |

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

The cells-added goal of `lir_eco_sweep` allows one repair cell for each of
the change's 14 new register paths and scan hops, rounded up path by path.
Taken over the total, the late change's ratio (21 repair cells for 64
flops) would give 5 repair cells and a goal of 25, which the 31 cells added
miss. The goal stays as committed (run record r22).

The power of the two compact databases on the workload falls into four
groups, with leakage a part of each, given in the following table.

| Group | `lir_compact` (cmp_r02) | `lir_compact_lp` (lp_r02) |
|---|---|---|
| SRAM macros | 65.22 mW | 19.79 mW |
| Clock network | 7.07 mW | 5.73 mW |
| Registers | 6.62 mW | 6.56 mW |
| Other logic | 2.72 mW | 2.37 mW |
| Total | 81.63 mW | 34.46 mW |
| Leakage, part of these | 2.78 mW | 2.78 mW |
| Drop at peak (peak_r02), VDD and VSS | | 1.24%, 1.11% at 76.31 mW |
| Drop on the workload, VDD and VSS | 1.16%, 1.05% | 0.96%, 0.86% |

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
| lir_fast | `build/fast/final/lir.v` | `9cf101d7b8993dbdedf13c07b84799171f54be1fad93698fa9d7cd8497db7ee5` |
| lir_fast | `build/fast/final/lir.def` | `2b6c3016a0db69af56b8ec3ae10d7ebf25161c3f179629640c25bfe63450a590` |
| lir_fast_eco | `build/fast_eco/final/lir.v` | `afd17d31e4a3d746deaa1a5a959667cb30338e2e4e212857779bd651ca2fded6` |
| lir_fast_eco | `build/fast_eco/final/lir.def` | `fe40419e1547a16011f4bb6194c33d5acab0e26277ba95653a5236179917d62d` |

## Closed and open

Closed:

- All seven databases gave SIGNOFF PASS with `--release` in the clean
  release run r31, every own check passed on each, and the peak
  configuration's power and drop checks passed.
- `lir_compact_lp` gave SIGNOFF PASS with `--release` in run lp_r03 (30
  checks, the frozen pin order against `lir_compact` and the goals on
  power and cell area included), and every own check passed on its layout:
  clock insertion and skew over every leaf with the 21 gated macro pins
  among them, SLVT share, utilization, floorplan and scan rules with the
  spare groups along their channels, both modes' constraints, the
  four-state reset check with `test_mode` at 0 and at 1, and scan shift
  through all eight chains. Two builds give one hash.
- The macro gate assertion holds in all twelve runs of the testbench on the
  patched RTL, and `make power-gate-fails` sees it stop a run whose gates
  open one cycle late. The sign-off's mutants caught 30 of 30 and 20 of 20
  on the patched RTL, with one set aside, and its coverage reached every
  line and branch (run lp_r03).
- The sweep bench is the derivatives' testbench, so the sign-off's
  gate-level runs take its READY checks on the final netlists of
  `lir_compact` and `lir_compact_lp` from four starts each, and a READY
  edge past its bound fails the run and `make signoff`. Each gave READY at
  edge 2,564 on one idle slot in ten (runs cmp_r02 and lp_r03, excerpts in
  `runs/excerpts/release_1_5.txt`).
- Every own check now ends with a verdict line, and the release excerpt is
  written by `flow/release_excerpt.py`, which stops where a heading has
  none. It stops on release 1.4's log, whose mode check printed no verdict.
- The plan review's findings P1 to P4 are closed as the design review,
  section 10, states.
- The six released databases rebuild to the hashes above with the flow of
  this release.

Open, and limits of what was run:

- Sizing the clock tree's leaf buffers of `lir_compact_lp` to their load
  saved 1.14 mW on a copy of the layout with every check that was run
  passing, at 2.7 ps of hold and 8.9 ps of skew (run record r30). It is a
  stage after the routed ECO that needs a new closure, and it was not
  taken in this release.
- No test catches a macro gate held open, which changes no port. The gate
  assertion checks that a gate opens on every enabled edge, not that it
  stays shut on the others, and the sign-off's mutant draw of lp_r03 held
  no macro gate. With the gates in, four-state simulation no longer makes
  an SRAM's output unknown after an edge the design did not enable.
- The peak window's times are fixed for the present `workload_option`
  cases; a change to an earlier phase moves the peak phase, and the window
  must be derived again (run record r28). It was derived on the RTL, and
  the final netlist runs the same cycles.
- The clock check's bad-input run writes over the clock check's log in the
  build folder, so that log can read FAIL after a passing check.
- `lir`, `lir_eco` and `lir_fast` keep the sweep erratum (READY by edge
  2,819 on idle pairs).
- The 1.1 GHz databases and the grades keep the trunk rule at 0.16 um,
  whose wires the flow's extraction reads at a third to a half of the
  sign-off's resistance. On `lir_eco_sweep` this is why the router's views
  read hold 9 to 23 ps higher than the sign-off on the scan hops into
  ROOT's slot register (run record r25), so on the released databases only
  the sign-off judges hold there.
- No check here judges crosstalk. On `lir_eco_sweep` a new net beside
  ROOT's gated clock took 0.011 ps from the block's worst hold before one
  hold buffer was added on that scan hop (specification, section 12.4).
- The compact derivative's congestion map is the open tool's global route of the
  placed layout, not the router's; the router's own check found the layout
  routable. Of r19's hold levers, shared leaves were not tried.
- With `test_mode` at 1, the APB side's core-in-reset flag is not
  stretched, so a `rst_n` pulse shorter than one `apb_clk` period may go
  unseen there; this was found by reading the RTL and is not simulated.
- The channel spare groups of the grade stand at the north end of channels
  A to E rather than along them (specification, section 10.3). Groups A1
  to A3 and north1 have no x2 gate left.
- The sweep bench checks READY at the ports through STATUS reads, to the
  slot of the last take; its pinned phases break the one-in-ten rule for
  80 slots around that take, and the unpadded edges (1,412, 1,034, 260) are
  the model's. No run releases `rst_n` inside the reset synchronizer's
  recovery window.
- The fallback configuration of the grade's sweep change
  (`signoff/lir_fast_eco_placed.toml`) was written after the metal-only
  change's first sign-off run, and no layout was built for it.
- Hold at FF has 3.8 to 4.4 ps of margin on the 1.1 GHz databases, 11.6
  to 11.7 ps on the grades and 12.1 and 13.7 ps on the compact databases;
  a parent that
  times the block flat can read a few picoseconds less.
- Ten mutant survivors of release 1.1 stay with their reasons (run record
  r15).
- The kit has one set of extraction rules, so every corner's SPEF is the
  same nominal extraction, and the DRC deck samples 132 of the die's 660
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
its lock, design and bench checks and the gate assertion's bad input:
31 steps, which took 15.5 minutes on a clean clone of commit 70ad3b8 with
an empty HOME while a release run shared the machine. Other targets:

| Target | Result |
|---|---|
| `make` | the closed block to GDS, its hand-off views and pictures |
| `make signoff` | the seven databases from committed files, the whole sign-off command with `--release` on each configuration, the peak configuration's power and drop checks, and every own check on each; fails unless all pass |
| `make eco` | the late change on the closed database in `build/eco/` |
| `make fast` | the 1.3 GHz grade to GDS with its views and pictures in `build/fast/`; `make GRADE=fast TARGET` runs any flow or check target on it |
| `make sweep` | the sweep change on the grade's released layout in `build/fast_eco/`, with the instance list and the paths of the change (`make sweep-report`) |
| `make sweep-checks`, `make sweep-handoff` | the own checks and the hand-off views of the sweep change |
| `make sweep-bench`, `make sweep-bench-released`, `make sweep-model` | the patched bench at 769 ps, the same bench failing on the released RTL, and the protocol models of the patched copy |
| `make eco-sweep` | the sweep change on the late change's layout in `build/eco_sweep/`; `make eco-sweep-report`, `eco-sweep-checks`, `eco-sweep-handoff` and `eco-sweep-instances-check` give its instance list and paths, own checks, views and the list's comparison with a sign-off run |
| `make eco-sweep-bench`, `make eco-sweep-bench-released`, `make check-xprop-test` | the sweep bench at 909 ps, the same bench failing on `lir_eco`'s RTL, and the reset check with `test_mode` at 1 |
| `make compact` | the compact derivative to GDS with its views and pictures in `build/compact/`; `make GRADE=compact TARGET` runs any flow or check target on it, and `make GRADE=compact congestion-map` draws its congestion map at global route |
| `make compact-lp` | the power change to GDS with its views and pictures in `build/compact_lp/`; `make GRADE=compact_lp TARGET` runs any flow or check target on it |
| `make power-src`, `make power-bench`, `make power-gate-fails` | the power change's patched copy, its testbench at 909 ps, and the gate assertion stopping a late gate |
| `make hold-record` | the hold and spare clock tables of run record r19, from a built grade and its sign-off run fast_r05 |
| `make handoff`, `make handoff-eco`, `make GRADE=compact handoff`, `make GRADE=compact_lp handoff` | GDS, LEF abstract, netlists, Liberty at SS, TT and FF, SPEF per corner, SDC per mode and a manifest |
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
