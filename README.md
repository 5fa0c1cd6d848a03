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

![Routed layout of the 1.1 GHz block](doc/images/lir_route.png)

The picture shows the routed 1.1 GHz block of run r12 (commit 0581c80):
ten SRAM columns in data-flow order from west to east with the logic in the
channels between them, the control unit in the north band and the clock
trunk along the south band. `make doc-picture` and `make doc-picture-fast`
draw the block's and the 1.3 GHz grade's pictures in `doc/images/` from
committed files. `make doc-picture-sweep` and `make doc-picture-eco-sweep`
draw the cells and nets of the sweep change on the grade
(`doc/images/lir_fast_eco_sweep.png`, run fast_eco_r02) and on the 1.1 GHz
block (`doc/images/lir_eco_sweep.png` and, around ROOT,
`doc/images/lir_eco_sweep_root.png`, run esw_r02).

## Release 1.3

Release 1.3 hands off five databases. At 1.1 GHz the database to integrate
is `lir_eco_sweep`, which is pin-compatible with `lir_eco`; at 1.3 GHz it is
`lir_fast_eco`.

| Database | Configuration | What it is |
|---|---|---|
| `lir` | `signoff/lir.toml` | the closed block at 1.1 GHz, as released in 1.0 |
| `lir_eco` | `signoff/lir_eco.toml` | the block after the late change (a per-port exact-versus-range priority option), an ECO on the closed database, as released in 1.0 |
| `lir_fast` | `signoff/lir_fast.toml` | the 1.3 GHz grade, a new layout of the function after the late change in the same slot, as released in 1.1 |
| `lir_fast_eco` | `signoff/lir_fast_eco.toml` | the grade after the sweep change, in metal on its released layout, as released in 1.2 |
| `lir_eco_sweep` | `signoff/lir_eco_sweep.toml` | `lir_eco` after the same sweep change, placed on its released layout (new in 1.3) |

The sweep change fixes an erratum: after a core reset the exact sweep took
no two idle slots in a row, so on a legal stream of two idle slots and nine
lookups READY rose at edge 2,819 after the rise of `rst_n`. With the change
every legal stream gets READY by edge 2,564, the bound of Bergerac-LIR
Interface, section 4. `lir`, `lir_eco` and `lir_fast` keep the erratum.

Release 1.3 takes the change onto `lir_eco` (specification, section 12).
The 1.1 GHz database has no spare scan flop near ROOT, so the change is
placed, as the late change was: 31 cells are added beside ROOT and the
update engine (20 of the patch, one of them the new scan flop
`sweep_taken`, and 11 of repair), every existing cell keeps its place, and
65 nets are routed again. `sweep_taken` joins an existing leaf of the `clk`
tree and the nearest chain of its own clock. The instance list of
`make eco-sweep-report` names every cell added, every existing instance
resized or reconnected with its reason, and every net rerouted with its
layers (run record r22).

All five are signed off. A clean clone of commit 2e929ce ran `make
signoff` (run r23, 84.5 minutes): it rebuilt the five databases to the
hashes below and gave SIGNOFF PASS with `--release` on every configuration
(29 checks on `signoff/lir.toml`, 30 on each of the others, `frozen`
included), with nothing pending, and every own check passed on each
layout. The figures below come from commit 2e929ce; each names the run
that first measured it: full_r12b and eco_r01 are of release 1.0, fast_r05
of 1.1, fast_eco_r02 of 1.2 and esw_r02 of 1.3 (the layout of commit
0976d62, rebuilt unchanged since). Run record r23 and
`runs/excerpts/release_1_3.txt` hold the verdicts.

## Targets

The following table gives each target against the measured figure on each
database. The grades have their own period, port budgets and lookup rate
(specification, section 10); their other targets are those of the 1.1 GHz
block.

| Target | lir | lir_eco | lir_eco_sweep | lir_fast | lir_fast_eco |
|---|---|---|---|---|---|
| Clock period, `clk` | 909 ps | 909 ps | 909 ps | 769 ps | 769 ps |
| Latency, at most 30 cycles | 29 (full_r12b) | 29 (eco_r01) | 29 (esw_r02) | 29 (fast_r05) | 29 (fast_eco_r02) |
| Lookup rate, at least 990 M/s (1,170 at 769 ps) | 990.1 (full_r12b) | 990.1 (eco_r01) | 990.1 (esw_r02) | 1,170.3 (fast_r05) | 1,170.3 (fast_eco_r02) |
| READY after `rst_n` rises, worst legal stream | edge 2,819, erratum (r18) | edge 2,819, erratum | edge 2,564 (r22) | edge 2,819, erratum (r18) | edge 2,564 (r18) |
| Setup, SS, slack >= 0 | +126.5 ps (full_r12b) | +126.5 ps (eco_r01) | +126.5 ps (esw_r02) | +77.6 ps (fast_r05) | +78.4 ps (fast_eco_r02) |
| Hold, FF, slack >= 0 | +3.8 ps (full_r12b) | +3.8 ps (eco_r01) | +4.4 ps (esw_r02) | +11.6 ps (fast_r05) | +11.7 ps (fast_eco_r02) |
| Insertion of `clk`, at most 350 ps (SS) | 324.4 ps (r12) | 324.4 ps (r13) | 324.4 ps (r22) | 332.9 ps (r16) | 340.1 ps (r20) |
| Skew of `clk`, at most 80 ps (SS) | 43.5 ps (r12) | 43.4 ps (r13) | 43.4 ps (r22) | 43.3 ps (r16) | 44.8 ps (r20) |
| SLVT share, at most 32% | 7.9% (r12) | 8.1% (r13) | 8.1% (r22) | 15.8% (r16) | 15.8% (r20) |
| Static IR drop, at most 3% (estimate) | 1.28% (full_r12b) | 1.28% (eco_r01) | 1.28% (esw_r02) | 1.56% (fast_r05) | 1.56% (fast_eco_r02) |
| Die 291.168 x 219.510 um, same pins | yes (full_r12b) | yes (eco_r01) | yes (esw_r02) | yes (fast_r05) | yes (fast_eco_r02) |
| Cells, at most 34,600 synthesized | 17,231 (full_r12b) | 17,356 (eco_r01) | 17,326 (esw_r02) | 17,287 (fast_r05) | 17,324 (fast_eco_r02) |
| Cells placed | 26,396 | 26,524 | 26,555 | 28,452 | 28,452 |
| Power on the workload at TT (estimate) | 80.3 mW | 80.3 mW | 80.3 mW | 94.9 mW | 94.9 mW |

Each change has goals of its own, set in its configuration before its
first sign-off run. They are given against their figures in the following
table.

| Change | Goals and figures |
|---|---|
| `lir_eco` (eco_r01) | cells added 137 of at most 150, nets rerouted 507 of at most 550 |
| `lir_fast_eco` (fast_eco_r02) | cells added 0 of at most 0, nets rerouted 69 of at most 75, spares 42 of at most 44 |
| `lir_eco_sweep` (esw_r02) | cells added 31 of at most 34, nets rerouted 65 of at most 84, worst setup +126.54 ps and hold +4.35 ps, no lower than `lir_eco`'s +126.54 ps and +3.83 ps |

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
| lir_fast | `build/fast/final/lir.v` | `9cf101d7b8993dbdedf13c07b84799171f54be1fad93698fa9d7cd8497db7ee5` |
| lir_fast | `build/fast/final/lir.def` | `2b6c3016a0db69af56b8ec3ae10d7ebf25161c3f179629640c25bfe63450a590` |
| lir_fast_eco | `build/fast_eco/final/lir.v` | `afd17d31e4a3d746deaa1a5a959667cb30338e2e4e212857779bd651ca2fded6` |
| lir_fast_eco | `build/fast_eco/final/lir.def` | `fe40419e1547a16011f4bb6194c33d5acab0e26277ba95653a5236179917d62d` |

## Closed and open

Closed:

- All five databases gave SIGNOFF PASS with `--release` in the clean
  release run r23, and every own check passed on each.
- `lir_eco_sweep` gave SIGNOFF PASS in run esw_r02 (29 checks, `frozen`
  included, goals met) and every own check passed on its layout (run
  record r22): clock insertion and skew over every leaf, SLVT share,
  utilization, floorplan and scan rules, both modes' constraints, the
  four-state reset check with `test_mode` at 0 and at 1, and scan shift
  through all eight chains. Two builds give one hash.
- The release 1.2 bench runs at 909 ps on the patched RTL and meets the
  interface's READY edges, and fails on the RTL of `lir_eco`
  (`make eco-sweep-bench`, `make eco-sweep-bench-released`).
- The plan review's findings T1 to T3 are closed as the design review,
  section 8, states.
- The four-state reset check now also runs with `test_mode` at 1
  (`make check-xprop-test`) and fails on a lost reset and on a reset bypass
  tied high. It showed that in test mode `in_valid` must be known from the
  rise of `rst_n`, which Bergerac-LIR Interface, section 7, now states.
- The hold and spare clock tables of run record r19 are made from a built
  grade by `make hold-record`; the record lists the eight figures that the
  rerun gives differently, with their causes.

Open, and limits of what was run:

- `lir`, `lir_eco` and `lir_fast` keep the sweep erratum (READY by edge
  2,819 on idle pairs).
- No check here judges crosstalk. The sweep change's wires on the grade run
  beside the paths of levels 0 and 1; on `lir_eco_sweep` a new net beside
  ROOT's gated clock took 0.011 ps from the block's worst hold before one
  hold buffer was added on that scan hop (specification, section 12.4).
- The router's views read hold 9 to 23 ps higher than the sign-off on some
  scan hops into ROOT's slot register, so only the sign-off judges the
  block's hold there.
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
- Hold at FF has 3.8 to 4.4 ps of margin on the 1.1 GHz databases and 11.6
  to 11.7 ps on the grades; a parent that times the block flat can read a
  few picoseconds less.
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
about eight minutes (21 steps on a clean clone of commit 2e929ce). Other targets:

| Target | Result |
|---|---|
| `make` | the closed block to GDS, its hand-off views and pictures |
| `make signoff` | the five databases from committed files, the whole sign-off command with `--release` on each configuration and every own check on each; fails unless all pass |
| `make eco` | the late change on the closed database in `build/eco/` |
| `make fast` | the 1.3 GHz grade to GDS with its views and pictures in `build/fast/`; `make GRADE=fast TARGET` runs any flow or check target on it |
| `make sweep` | the sweep change on the grade's released layout in `build/fast_eco/`, with the instance list and the paths of the change (`make sweep-report`) |
| `make sweep-checks`, `make sweep-handoff` | the own checks and the hand-off views of the sweep change |
| `make sweep-bench`, `make sweep-bench-released`, `make sweep-model` | the patched bench at 769 ps, the same bench failing on the released RTL, and the protocol models of the patched copy |
| `make eco-sweep` | the sweep change on the late change's layout in `build/eco_sweep/`; `make eco-sweep-report`, `eco-sweep-checks`, `eco-sweep-handoff` and `eco-sweep-instances-check` give its instance list and paths, own checks, views and the list's comparison with a sign-off run |
| `make eco-sweep-bench`, `make eco-sweep-bench-released`, `make check-xprop-test` | the sweep bench at 909 ps, the same bench failing on `lir_eco`'s RTL, and the reset check with `test_mode` at 1 |
| `make hold-record` | the hold and spare clock tables of run record r19, from a built grade and its sign-off run fast_r05 |
| `make handoff`, `make handoff-eco` | GDS, LEF abstract, netlists, Liberty at SS, TT and FF, SPEF per corner, SDC per mode and a manifest |
| `make check-routed`, `check-xprop`, `check-scan` | the own checks of clock, Vt, utilization, reset state and scan chains |
| `make paths` | the worst paths of the routed block by class and into each stage |
| `make bench`, `make eco-bench` | every bench run on the frozen and the patched RTL |
| `make model` | the protocol models (outside CI, about three minutes) |

`build/` may be a link to a folder elsewhere; a clean checkout makes it.
The runs and their records are in `runs/`.

## Tools

The project needs the `signoff` command (the project's sign-off),
Verilator, OpenROAD (pictures only), KLayout (GDS merge), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, rumur (`make model`
only), Python 3 (the drop map uses the Python module of KLayout) and Tcl.
The synthesis, layout, simulation and equivalence tools, their versions
and the step each one runs are listed in the README of `tools/`, where
everything that names them lives.
