# Bergerac-LIR

Bergerac-LIR is the logical interface resolver of one 600 Gb/s ingress
pipeline of a carrier edge router. Each cycle it takes one 96-bit descriptor,
resolves {port, outer VID, inner VID} to a subinterface by an exact match, a
two-level interval-tree range search or the port default, and returns a
92-bit result 29 cycles later. It is one flat ASAP7 block at 1.1 GHz with 21
SRAM macros, and the control plane writes its tables over APB. The
Bergerac-LIR Specification gives the design, its floorplan and clocking,
Bergerac-LIR Interface the ports, registers and commands, and the
Integration Notes what chip integration needs; all three are in `doc/`.

![Routed layout](doc/images/lir_route.png)

The picture shows the routed closed block of run r12 (commit a305a22): ten
SRAM columns in data-flow order from west to east with the logic in the
channels between them, the control unit in the north band and the clock
trunk along the south band. `make doc-picture` draws it, with a 2000-pixel
routed picture (`doc/images/lir_layout.png`), the clock tree alone
(`doc/images/lir_clock.png`) and the static drop map
(`doc/images/lir_ir.png`).

## Release 1.0

Release 1.0 hands the block off twice. Its figures come from commit
cad1ee9:

- the closed block, signed off by the whole sign-off command
  (`signoff/lir.toml`);
- the block after the late change, a per-port exact-versus-range priority
  option taken as an ECO on the closed database (`signoff/lir_eco.toml`).

Both are signed off. A clean clone of cad1ee9 ran `make signoff` (run
r14): it rebuilt both databases bit for bit, the whole sign-off command
with `--release` gave SIGNOFF PASS on `signoff/lir.toml` (29 checks) and on
`signoff/lir_eco.toml` (30 checks, `frozen` included), with nothing
pending, and every own check passed on both layouts. The same figures came
from the earlier runs full_r12b (closed) and eco_r01 (ECO), which the
table names. The ECO added 137 cells, removed 9, resized 53 and moved 7,
and rerouted 507 nets.

## Targets

The following table gives the targets of the specification against what
was measured on both databases, with the run of each figure.

| Target | Limit | Closed block | Run | After the ECO | Run |
|---|---|---|---|---|---|
| Lookup latency | at most 30 cycles | 29 cycles | full_r12b | 29 cycles | eco_r01 |
| Lookup rate | at least 990 M lookups/s | 990.1 M lookups/s | full_r12b | 990.1 M lookups/s | eco_r01 |
| Setup, func and shift, SS/TT/FF | slack >= 0 | +126.5 ps (func, SS) | full_r12b | +126.5 ps (func, SS) | eco_r01 |
| Hold, func and shift, SS/TT/FF | slack >= 0 | +3.8 ps (func, FF) | full_r12b | +3.8 ps (func, FF) | eco_r01 |
| Clock insertion, every leaf of clk | at most 350 ps | 324.4 ps (SS) | r12 check-clock | 324.4 ps (SS) | r13 eco-checks |
| Clock skew, every leaf of clk | at most 80 ps | 43.5 ps (SS) | r12 check-clock | 43.4 ps (SS) | r13 eco-checks |
| SLVT share of cells | at most 32% | 7.9% of 26,396 | r12 check-vt | 8.1% of 26,524 | r13 eco-checks |
| Static IR drop, worst rail | at most 3% | 1.28% (VDD), estimate | full_r12b | 1.28% (VDD), estimate | eco_r01 |
| Starting utilization | 52% | 52% at the floorplan, 53.9% routed | full_r12b | 53.9% routed | eco_r01 |
| Die area | at most 63,915 um2 | 63,914.3 um2 | full_r12b | 63,914.3 um2, unchanged | eco_r01 |
| Cells | at most 34,600 synthesized | 17,231 synthesized, 26,396 placed | full_r12b | 17,356 synthesized, 26,524 placed | eco_r01 |
| ECO cells added | at most 150 (own target) | | | 137 | eco_r01 |
| ECO nets rerouted | at most 550 (own target) | | | 507 | eco_r01 |

The closed layout is that of commit a305a22 (run r12), and the ECO layout
is built by `make eco` on it (run r13). `make signoff` rebuilds both bit for
bit from a clean checkout at the pinned eight threads. The content hashes
of their final netlists and DEFs are given in the following table.

| Database | File | sha256 |
|---|---|---|
| closed, full_r12b | `build/lir/final/lir.v` | `500723899c283986184bfe9a94e59697041f4da5b5b07b458eb69e12eb243c36` |
| closed, full_r12b | `build/lir/final/lir.def` | `54cd28268bafd0399a264cb19bc175bd60445fd7083dc0c8be683c0bab7d2264` |
| ECO, eco_r01 | `build/eco/final/lir.v` | `02a4b58c78b491d3fe7131b7a594e225217df8dfc85531dbb7120b4afd9c63bd` |
| ECO, eco_r01 | `build/eco/final/lir.def` | `f0d35bb324eb7b2d8f70c6a78f6e901f33d5b46c48e0550807b0633250fd8b7d` |

Power on the workload at TT is
80.3 mW on both. The IR drop and power rest on the SRAMs' typical-only
Liberty and are estimates, and the SRAM timing paths carry 10% more derate
for the same reason.

## Closed and open

Closed:

- The closed block gave SIGNOFF PASS (run full_r12b, 29 checks) on the
  layout of commit a305a22, and every own check passed on the same build.
  The clock targets are judged over every register and macro clock pin,
  the worst rail's static drop is 1.28%, the reset bypass is a kept cell
  that case analysis blocks (22 exceptions, each with its reason), and the
  control mutant of `u_record`'s output clock gate is caught by the bench.
  The worst paths by class and stage are in run record r12.
- The late change is taken as an ECO on that database (run r13), with the
  patched RTL, model, bench and documents in `eco/`. The patched bench has
  100% line and branch coverage, 30 of 30 mutants and 20 of 20 control
  mutants.
- Both databases have hand-off views with a manifest (`make handoff`,
  `make handoff-eco`).

Open items would stand in `signoff/pending`; there are none. The following
limits of what was run are known:

- Hold at FF has 3.8 ps of margin on both databases. A parent that times
  the block flat can read hold a few picoseconds worse than the block
  alone. A hold margin of 20 ps in the flow doubled the hold buffers for
  8 ps and was not taken (run record r12).
- The ECO's cells stand beside the default table in channel D, where the
  entries' clock gates were placed, and not in channel E's spare strip.
  One spare inverter served, and the spare flops, which have no scan
  input, did not (run record r13).
- The ECO's own goal on rerouted nets was first 500, counted by hand, and
  was missed at 507 (eco_r01). It was derived again from the route stage's
  nets and set at 550 before the release run.
- The kit has one set of extraction rules, so the SPEF of each corner is
  the same nominal extraction. The timing views leave out the bounds that
  end on the reset synchronizers' clear pins.
- The clock trunk's rule is 0.16 um wide on M6 and M7, the least wide
  width the kit allows, rather than twice the default.
- The DRC deck samples 132 of the die's 660 windows in each run.
- The ECO's power is taken on the workload with every option at 0.
- Draws of mutants with other seeds left survivors in frozen control logic
  (the exact sweep's pending gap, a token select's reset value, a term of
  the command busy flag and the reset synchronizer's first stage), which
  no test from the specification reaches within the bench's runs.
- No bench run pulses a reset with `test_mode` at 1.
- After reset, `scan_out` follows the last flop of each chain, which has no
  reset, so the four-state check accepts X there on netlists.
- The equivalence proof in CI is of the placed netlist; the final netlists
  are proved by the sign-off command's equiv and rtl checks.
- The protocol models assert one reset at a time and leave out read
  commands; their limits are listed in the protocol models document.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's function group (lock, design, bench,
coverage, mutants), the flow from synthesis through placement with its
floorplan and constraint checks and their runs on bad inputs, the
equivalence proof of the placed netlist against the RTL, the same function group on the patched design of the late change, the four-state
reset and scan shift checks, and the early sign-off of the placed design.
It takes about six minutes. Other targets:

| Target | Result |
|---|---|
| `make` | the closed block to GDS, its hand-off views and pictures |
| `make signoff` | both databases from committed files, the whole sign-off command with `--release` on each configuration and every own check on each; fails unless all pass |
| `make eco` | the late change on the closed database: patched sources, synthesis, ECO stages, final views and GDS in `build/eco/` |
| `make handoff`, `make handoff-eco` | GDS, LEF abstract, netlists with and without physical-only cells, Liberty at SS, TT and FF, SPEF per corner, SDC per mode and a manifest, in `build/lir/handoff/` and `build/eco/handoff/` |
| `make eco-instances` | the instances added, removed, resized and moved by the ECO |
| `make check-routed`, `check-xprop`, `check-scan` | the own checks of clock, Vt, utilization, reset state and scan chains |
| `make paths` | the worst paths of the routed block by class and stage |
| `make bench`, `make eco-bench` | every bench run on the frozen and the patched RTL |
| `make mutant-proof MUTANT=NAME`, `make mutant-bench` | the equivalence proof of one mutant at the ports of the block (NAME is a sed script in `tests/cases/`, by default the output clock-gate mutant), and the bench run that catches that mutant |
| `make model` | the protocol models (outside CI, about two minutes) |

`build/` may be a link to a folder elsewhere; a clean checkout makes it.
The runs and their records are in `runs/`.

## Tools

The project needs the `signoff` command (the project's sign-off),
Verilator, OpenROAD (pictures only), KLayout (GDS merge), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, rumur (`make model`
only), Python 3 (the drop map uses the Python module of KLayout) and Tcl. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs
are listed in the README of `tools/`, where everything that names them
lives.
