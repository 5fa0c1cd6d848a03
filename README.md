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

![Routed layout of the 1.3 GHz grade](doc/images/lir_fast_route.png)

The picture shows the routed 1.3 GHz grade of run r16 (commit 8d294ed):
ten SRAM columns in data-flow order from west to east with the logic in the
channels between them, the control unit in the north band and the clock
trunk along the south band. `make doc-picture-fast` and `make doc-picture`
draw the grade's and the 1.1 GHz block's pictures in `doc/images/` from
committed files; `make doc-picture-sweep` draws the nets and spare cells of
the release 1.2 change (`doc/images/lir_fast_eco_sweep.png`, and channel A
in `doc/images/lir_fast_eco_channel_a.png`, run fast_eco_r02).

## Release 1.2

Release 1.2 hands off four databases, all signed off:

| Database | Configuration | What it is |
|---|---|---|
| `lir` | `signoff/lir.toml` | the closed block at 1.1 GHz, as released in 1.0 |
| `lir_eco` | `signoff/lir_eco.toml` | the block after the late change (a per-port exact-versus-range priority option), an ECO on the closed database, as released in 1.0 |
| `lir_fast` | `signoff/lir_fast.toml` | the 1.3 GHz grade, a new layout of the function after the late change in the closed block's slot, as released in 1.1 |
| `lir_fast_eco` | `signoff/lir_fast_eco.toml` | the grade after the sweep change, taken in metal on its released layout |

The sweep change fixes an erratum of the three earlier databases: after a
core reset the exact sweep took no two idle slots in a row, so on a legal
stream of two idle slots and nine lookups READY rose at edge 2,819 after
the rise of `rst_n`. ROOT now takes the slot right after a sweep take with
the next index, and every legal stream gets READY by edge 2,564, the bound
that Bergerac-LIR Interface, section 4, now states exactly (specification,
section 11). The change uses 42 spare cells at the north end of channel A
and reroutes 69 nets on M2 to M5; no cell is added or moved, and every
layer from V5 up is unchanged (run record r20).

All four are signed off. A clean clone of commit 4222b7a ran `make
signoff` (run r21, 81 minutes): it rebuilt the four databases to the hashes
below and gave SIGNOFF PASS with `--release` on `signoff/lir.toml` (29
checks), `signoff/lir_eco.toml`, `signoff/lir_fast.toml` and
`signoff/lir_fast_eco.toml` (30 checks each, `frozen` included), with
nothing pending, and every own check passed on each layout. The figures
below come from commit 4222b7a; each names the run that first measured it
(the layout of lir_fast_eco is that of commit 159a702, judged by run
fast_eco_r02). Run record r21 and `runs/excerpts/release_1_2.txt` hold the
verdicts.

## Targets

The following table gives each target against the measured figure on each
database, with the run that measured it. The grades have their own period,
port budgets and lookup rate (specification, section 10); their other
targets are those of the 1.1 GHz block. Runs full_r12b and eco_r01 are of
release 1.0, fast_r05 of release 1.1 and fast_eco_r02 of release 1.2.

| Target | lir | lir_eco | lir_fast | lir_fast_eco |
|---|---|---|---|---|
| Clock period, `clk` | 909 ps | 909 ps | 769 ps | 769 ps |
| Latency, at most 30 cycles | 29 (full_r12b) | 29 (eco_r01) | 29 (fast_r05) | 29 (fast_eco_r02) |
| Lookup rate, at least 990 M/s (1,170 at 769 ps) | 990.1 (full_r12b) | 990.1 (eco_r01) | 1,170.3 (fast_r05) | 1,170.3 (fast_eco_r02) |
| READY after `rst_n` rises, worst legal stream | edge 2,819, erratum (r18) | edge 2,819, erratum | edge 2,819, erratum (r18) | edge 2,564 (r18) |
| Setup, SS, slack >= 0 | +126.5 ps (full_r12b) | +126.5 ps (eco_r01) | +77.6 ps (fast_r05) | +78.4 ps (fast_eco_r02) |
| Hold, FF, slack >= 0 | +3.8 ps (full_r12b) | +3.8 ps (eco_r01) | +11.6 ps (fast_r05) | +11.7 ps (fast_eco_r02) |
| Insertion of `clk`, at most 350 ps (SS) | 324.4 ps (r12) | 324.4 ps (r13) | 332.9 ps (r16) | 340.1 ps (r20) |
| Skew of `clk`, at most 80 ps (SS) | 43.5 ps (r12) | 43.4 ps (r13) | 43.3 ps (r16) | 44.8 ps (r20) |
| SLVT share, at most 32% | 7.9% (r12) | 8.1% (r13) | 15.8% (r16) | 15.8% (r20) |
| Static IR drop, at most 3% (estimate) | 1.28% (full_r12b) | 1.28% (eco_r01) | 1.56% (fast_r05) | 1.56% (fast_eco_r02) |
| Die 291.168 x 219.510 um, same pins | yes (full_r12b) | yes (eco_r01) | yes (fast_r05) | yes (fast_eco_r02) |
| Cells, at most 34,600 synthesized | 17,231 (full_r12b) | 17,356 (eco_r01) | 17,287 (fast_r05) | 17,324 (fast_eco_r02) |
| Cells placed | 26,396 | 26,524 | 28,452 | 28,452 |
| Power on the workload at TT (estimate) | 80.3 mW | 80.3 mW | 94.9 mW | 94.9 mW |
| Own goals of the change | | cells added 137 of at most 150, nets rerouted 507 of at most 550 (eco_r01) | | cells added 0 of at most 0, nets rerouted 69 of at most 75, spares 42 of at most 44 (fast_eco_r02) |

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
| lir_fast | `build/fast/final/lir.v` | `9cf101d7b8993dbdedf13c07b84799171f54be1fad93698fa9d7cd8497db7ee5` |
| lir_fast | `build/fast/final/lir.def` | `2b6c3016a0db69af56b8ec3ae10d7ebf25161c3f179629640c25bfe63450a590` |
| lir_fast_eco | `build/fast_eco/final/lir.v` | `afd17d31e4a3d746deaa1a5a959667cb30338e2e4e212857779bd651ca2fded6` |
| lir_fast_eco | `build/fast_eco/final/lir.def` | `fe40419e1547a16011f4bb6194c33d5acab0e26277ba95653a5236179917d62d` |

## Closed and open

Closed:

- All four databases gave SIGNOFF PASS with `--release` in the clean
  release run r21, and every own check passed on each; lir, lir_eco and
  lir_fast are bit for bit those of releases 1.0 and 1.1.
- The sweep change: the RTL patch, the bench phases that pin READY to the
  model's edge on idle pairs, threes and one idle slot in ten, the index
  walk through an idle core reset, a reset in mid-sweep and accesses held
  until READY (run record r18); the pipeline model with back-to-back sweep
  takes; a metal-only layout on the released grade (run record r20); a
  review of the plan (findings S1 to S3) and a fresh review of the built
  change (V1 to V15), in the design review, section 7.
- Findings on release 1.1: the grade's 5,326 hold buffers off scan hops
  classed by launching and capturing unit, skew and margin, with what a
  later job could recover (run record r19; the grade has 5,806 hold
  buffers, not the 5,807 that release 1.1 counted, which took in a clock
  gate); the spare groups' share of clock power (0.49 mW, 3.8% of the clock
  network, specification, section 10.3).
- Every database has hand-off views with a manifest (`make handoff`,
  `make handoff-eco`, `make fast`, `make sweep-handoff`).

Open, and limits of what was run:

- The three released databases keep the sweep erratum (READY by edge 2,819
  on idle pairs); release 1.2 fixes it on the grade only.
- No check here judges crosstalk; the sweep change's new wires run beside
  the paths of levels 0 and 1 (design review, V9).
- The channel spare groups of the grade stand at the north end of channels
  A to E rather than along them, so rows at their south ends are up to
  170 um from a spare (specification, section 10.3). Groups A1 to A3 and
  north1 have no x2 gate left.
- The sweep bench checks READY at the ports through STATUS reads, to the
  slot of the last take; its pinned phases break the one-in-ten rule for
  80 slots around that take. No run releases `rst_n` inside the reset
  synchronizer's recovery window.
- The fallback configuration of the sweep change
  (`signoff/lir_fast_eco_placed.toml`) was written after the metal-only
  change's first sign-off run, not before it, and no layout was built for
  it.
- Hold at FF has 3.8 ps of margin on the 1.1 GHz databases and 11.6 to
  11.7 ps on the grades; a parent that times the block flat can read a few
  picoseconds less.
- Ten mutant survivors of release 1.1 stay with their reasons (run record
  r15); the sweep change's 34 mutants are caught but for 6 equivalent ones
  (run record r18).
- The kit has one set of extraction rules, so every corner's SPEF is the
  same nominal extraction; the DRC deck samples 132 of the die's 660
  windows in each run; no bench run pulses a reset with `test_mode` at 1.
- Release 1.0's ECO goal on rerouted nets was first set at 500 and missed
  at 507 before it was moved to 550; from release 1.1 on, own goals are set
  before the first run and not moved.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's function group (lock, design, bench,
coverage, mutants) on the 1.1 GHz block and on the patched design of the
late change, the benches of the grade and of the sweep change at 769 ps,
the flow through placement of the 1.1 GHz block and of the grade with their
floorplan and constraint checks and their runs on bad inputs, the
equivalence proofs of both placed netlists, the four-state reset and scan
shift checks, and the early sign-off of both placed designs. It takes
about ten minutes. Other targets:

| Target | Result |
|---|---|
| `make` | the closed block to GDS, its hand-off views and pictures |
| `make signoff` | the four databases from committed files, the whole sign-off command with `--release` on each configuration and every own check on each; fails unless all pass |
| `make eco` | the late change on the closed database in `build/eco/` |
| `make fast` | the 1.3 GHz grade to GDS with its views and pictures in `build/fast/`; `make GRADE=fast TARGET` runs any flow or check target on it |
| `make sweep` | the sweep change on the grade's released layout in `build/fast_eco/`, with the instance list and the paths of the change (`make sweep-report`) |
| `make sweep-checks`, `make sweep-handoff` | the own checks and the hand-off views of the sweep change |
| `make sweep-bench`, `make sweep-bench-released`, `make sweep-model` | the patched bench at 769 ps, the same bench failing on the released RTL, and the protocol models of the patched copy |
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
