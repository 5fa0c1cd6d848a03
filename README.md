# Bergerac-LIR

Bergerac-LIR is the logical interface resolver of one 600 Gb/s ingress
pipeline of a carrier edge router. Each cycle it takes one 96-bit descriptor,
resolves {port, outer VID, inner VID} to a subinterface by an exact match, a
two-level interval-tree range search or the port default, and returns a
92-bit result 29 cycles later. It is one flat ASAP7 block with 21 SRAM
macros, and the control plane writes its tables over APB. It comes as a
1.1 GHz block, the same block after a late change, and a 1.3 GHz speed grade
of one outline and one pin order. The Bergerac-LIR Specification gives the
design, its floorplan and clocking, Bergerac-LIR Interface the ports,
registers and commands, and the Integration Notes what chip integration
needs; all three are in `doc/`.

![Routed layout of the 1.3 GHz grade](doc/images/lir_fast_route.png)

The picture shows the routed 1.3 GHz grade of run r16 (commit 8d294ed):
ten SRAM columns in data-flow order from west to east with the logic in the
channels between them, the control unit in the north band and the clock
trunk along the south band. `make doc-picture-fast` draws it from committed
files, with a 2000-pixel picture (`doc/images/lir_fast_layout.png`), the
clock tree alone (`doc/images/lir_fast_clock.png`) and the static drop map
(`doc/images/lir_fast_ir.png`); `make doc-picture` draws the same four of
the 1.1 GHz block (`doc/images/lir_*.png`).

## Release 1.1

Release 1.1 hands off three databases. Its figures come from commit
5db419a, whose clean clone made them all again in run r17; the targets
table names the run where each was first measured (runs r12 and r13 for
the 1.1 GHz databases, unchanged since release 1.0, and run r16 for the
grade, layout of commit a152b85):

- the closed block at 1.1 GHz (`signoff/lir.toml`), as released in 1.0;
- the block after the late change, a per-port exact-versus-range priority
  option taken as an ECO on the closed database (`signoff/lir_eco.toml`),
  as released in 1.0;
- the 1.3 GHz speed grade `lir_fast` (`signoff/lir_fast.toml`), a new
  layout of the function after the late change, in the slot of the closed
  block: its sign-off compares its outline, pins and pin order with the
  closed database's.

All three are signed off. A clean clone of commit 5db419a ran
`make signoff` (run r17, 57 minutes): it rebuilt the three databases, the
1.1 GHz ones bit for bit equal to release 1.0 and the grade equal to run
r16, and the whole sign-off command with `--release` gave SIGNOFF PASS on
`signoff/lir.toml` (29 checks), `signoff/lir_eco.toml` (30 checks) and
`signoff/lir_fast.toml` (30 checks, `frozen` included), with nothing
pending. Every own check passed on the three layouts. Run record r17 and
`runs/excerpts/release_1_1.txt` hold the verdicts.

## Targets

The following table gives the targets of the specification against what
was measured on the three databases, with the run of each figure. The
1.3 GHz grade has its own period, port budgets and lookup rate (section 10
of the specification); its other targets are those of the 1.1 GHz block.

| Target | Closed block, 1.1 GHz | Run | After the ECO | Run | lir_fast, 1.3 GHz | Run |
|---|---|---|---|---|---|---|
| Clock period, `clk` | 909 ps | | 909 ps | | 769 ps | |
| Lookup latency, at most 30 cycles | 29 cycles | full_r12b | 29 cycles | eco_r01 | 29 cycles | fast_r05 |
| Lookup rate, at least 990 (1,170 for lir_fast) M lookups/s | 990.1 | full_r12b | 990.1 | eco_r01 | 1,170.3 | fast_r05 |
| Setup, func and shift, SS/TT/FF, slack >= 0 | +126.5 ps (func, SS) | full_r12b | +126.5 ps | eco_r01 | +77.6 ps (func, SS) | fast_r05 |
| Hold, func and shift, SS/TT/FF, slack >= 0 | +3.8 ps (func, FF) | full_r12b | +3.8 ps | eco_r01 | +11.6 ps (FF) | fast_r05 |
| Clock insertion, every leaf of clk, at most 350 ps | 324.4 ps (SS) | r12 check-clock | 324.4 ps | r13 eco-checks | 332.9 ps (SS) | r16 check-clock |
| Clock skew, every leaf of clk, at most 80 ps | 43.5 ps (SS) | r12 check-clock | 43.4 ps | r13 eco-checks | 43.3 ps (SS) | r16 check-clock |
| SLVT share of cells, at most 32% | 7.9% of 26,396 | r12 check-vt | 8.1% of 26,524 | r13 eco-checks | 15.8% of 28,452 | r16 check-vt |
| Static IR drop, worst rail, at most 3% | 1.28% (VDD), estimate | full_r12b | 1.28%, estimate | eco_r01 | 1.56% (VDD), estimate | fast_r05 |
| Utilization, 52% at the floorplan | 53.9% routed | full_r12b | 53.9% | eco_r01 | 54.2% routed | fast_r05 |
| Die, 291.168 x 219.510 um, at most 63,915 um2 | 63,914.3 um2 | full_r12b | unchanged | eco_r01 | 63,914.3 um2, same outline and pins | fast_r05 |
| Cells, at most 34,600 synthesized | 17,231 synthesized, 26,396 placed | full_r12b | 17,356, 26,524 | eco_r01 | 17,287 synthesized, 28,452 placed | fast_r05 |
| Hold buffers | 5,240 | r12 | | | 5,807 | r16 |
| Power on the workload at TT | 80.3 mW, estimate | full_r12b | 80.3 mW, estimate | eco_r01 | 94.9 mW, estimate | fast_r05 |
| ECO cells added, at most 150 (own goal) | | | 137 | eco_r01 | | |
| ECO nets rerouted, at most 550 (own goal) | | | 507 | eco_r01 | | |

The closed layout is that of commit a305a22 (run r12), the ECO layout is
built by `make eco` on it (run r13), and the grade's layout is that of
commit a152b85 (run r16). `make signoff` rebuilds all three from a clean
checkout at the pinned eight threads. The content hashes of their final
netlists and DEFs are given in the following table.

| Database | File | sha256 |
|---|---|---|
| closed, full_r12b | `build/lir/final/lir.v` | `500723899c283986184bfe9a94e59697041f4da5b5b07b458eb69e12eb243c36` |
| closed, full_r12b | `build/lir/final/lir.def` | `54cd28268bafd0399a264cb19bc175bd60445fd7083dc0c8be683c0bab7d2264` |
| ECO, eco_r01 | `build/eco/final/lir.v` | `02a4b58c78b491d3fe7131b7a594e225217df8dfc85531dbb7120b4afd9c63bd` |
| ECO, eco_r01 | `build/eco/final/lir.def` | `f0d35bb324eb7b2d8f70c6a78f6e901f33d5b46c48e0550807b0633250fd8b7d` |
| lir_fast, fast_r05 | `build/fast/final/lir.v` | `9cf101d7b8993dbdedf13c07b84799171f54be1fad93698fa9d7cd8497db7ee5` |
| lir_fast, fast_r05 | `build/fast/final/lir.def` | `2b6c3016a0db69af56b8ec3ae10d7ebf25161c3f179629640c25bfe63450a590` |

The IR drop and power rest on the SRAMs' typical-only Liberty and are
estimates, and the SRAM timing paths carry 10% more derate for the same
reason.

## Closed and open

Closed:

- The closed block and the ECO database are as released in 1.0 (runs r12
  to r14). Release 1.1 changes scripts that both share, each change a
  setting that the 1.1 GHz configuration leaves off, and both rebuild to
  the hashes above.
- The 1.3 GHz grade gave SIGNOFF PASS (runs fast_r05 and r17) and every
  own check passed on its layout. It met every stage at its first routing with SLVT
  from repair alone. MERGE, its default table and option flops, the exact
  search and REC.A stand in channel E; spare groups of four scan flops, a
  clock gate and fourteen gates stand in every channel and the north band;
  the chains are ordered by clock leaf on the built tree, which took the
  hold buffers on scan hops from 2,234 to 480 and the hold at FF from
  +9.6 to +11.6 ps (run record r16).
- The grade's plan was reviewed by a reviewer given the requirements and
  the specification alone. The twelve findings are in the design review,
  section 5, each with its fix or reason and its run.
- Mutant draws with seeds 2 to 5 left 17 survivors; new phases in the
  existing case files catch 7 (run record r15).
- Every database has hand-off views with a manifest (`make handoff`,
  `make handoff-eco`, `make fast`).

Open items would stand in `signoff/pending`; there are none. The following
limits of what was run are known:

- Hold at FF has 3.8 ps of margin on the 1.1 GHz databases and 11.6 ps on
  the grade. A parent that times the block flat can read hold a few
  picoseconds worse than the block alone.
- Release 1.0 stays as released. Its ECO's own goal on rerouted nets was
  first 500, counted by hand, and was missed at 507 (eco_r01); it was then
  set at 550 before the release run. From release 1.1 on, a goal of the
  project's own is set from the plan before its first run and is not moved
  after a miss; a miss stays listed with its figure.
- The 1.1 GHz ECO's cells stand beside the default table in channel D, not
  in channel E's spare strip (run record r13). The specification now
  describes each database as built.
- No metal-only change has been tried on the grade's spare groups. The
  spare flops hang on `clk`, not on a gated branch of the design, because
  there a flop tied low keeps its power-up value and the sign-off's
  equivalence proof left such registers undecided (fast_r02).
- The macro clock lead that the plan offered as a lever was tried (30 ps)
  and not taken, as every stage met timing without it (run record r16).
- Ten of the 17 survivors of other mutant draws stay, with their reasons in
  run record r15: the exact sweep's pending gap, a token select's reset
  value, an output gate always on, an opcode bit held when idle, two lookup
  flags and a core-down flag stage that one synchronizer edge covers, a
  CMD read that the frozen bench cannot drive, a stale acknowledge after an
  APB reset, and the reset bypass with `test_mode` at 1. Their equivalence
  proofs ended undecided at the time limit.
- By reading the RTL, a legal stream of two idle slots and nine lookups,
  repeated, would make the sweep after a core reset take about 2,816
  cycles, past the 2,560 cycles that Bergerac-LIR Interface bounds it by.
  No bench run makes that stream; the RTL is frozen and the point is open
  for the specification (run record r15).
- The kit has one set of extraction rules, so the SPEF of each corner is
  the same nominal extraction. The timing views leave out the bounds that
  end on the reset synchronizers' clear pins.
- The clock trunk's rule is 0.16 um wide on M6 and M7, the least wide
  width the kit allows, rather than twice the default.
- The DRC deck samples 132 of the die's 660 windows in each run.
- The ECO's power is taken on the workload with every option at 0.
- No bench run pulses a reset with `test_mode` at 1.
- After reset, `scan_out` follows the last flop of each chain, which has no
  reset, so the four-state check accepts X there on netlists.
- The equivalence proofs in CI are of the placed netlists; the final
  netlists are proved by the sign-off command's equiv and rtl checks.
- The protocol models assert one reset at a time and leave out read
  commands; their limits are listed in the protocol models document.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's function group (lock, design, bench,
coverage, mutants) on the 1.1 GHz block and on the patched design of the
late change, the grade's bench at 769 ps, the flow from synthesis through
placement of the 1.1 GHz block and of the grade with their floorplan and
constraint checks and their runs on bad inputs, the equivalence proofs of
both placed netlists against their RTL, the four-state reset and scan
shift checks, and the early sign-off of both placed designs. It takes
about nine minutes. Other targets:

| Target | Result |
|---|---|
| `make` | the closed block to GDS, its hand-off views and pictures |
| `make signoff` | the three databases from committed files, the whole sign-off command with `--release` on each configuration and every own check on each; fails unless all pass |
| `make eco` | the late change on the closed database: patched sources, synthesis, ECO stages, final views and GDS in `build/eco/` |
| `make fast` | the 1.3 GHz grade from the patched sources to GDS, its hand-off views and pictures in `build/fast/`; `make GRADE=fast TARGET` runs any flow or check target on it |
| `make handoff`, `make handoff-eco` | GDS, LEF abstract, netlists with and without physical-only cells, Liberty at SS, TT and FF, SPEF per corner, SDC per mode and a manifest, in `build/lir/handoff/` and `build/eco/handoff/` |
| `make eco-instances` | the instances added, removed, resized and moved by the ECO |
| `make check-routed`, `check-xprop`, `check-scan` | the own checks of clock, Vt, utilization, reset state and scan chains |
| `make paths` | the worst paths of the routed block by class and into each stage |
| `make bench`, `make eco-bench` | every bench run on the frozen and the patched RTL |
| `make mutant-proof MUTANT=NAME`, `make mutant-bench` | the equivalence proof of one mutant at the ports of the block (NAME is a sed script in `tests/cases/`, by default the output clock-gate mutant), and the bench run that catches that mutant |
| `make model` | the protocol models (outside CI, about two minutes) |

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
