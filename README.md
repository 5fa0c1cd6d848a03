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

The picture shows the routed block of run r10 (commit 571c9d9): ten SRAM
columns in data-flow order from west to east with the logic in the channels
between them, the control unit in the north band and the clock trunk along
the south band. It is drawn by `make doc-picture`.

## Status

The RTL is frozen at commit 02d780b and the outline is fixed (core 286.848
by 215.190 um, die 291.168 by 219.510 um). The closed block is signed
off: the whole sign-off command gave SIGNOFF PASS on the layout of commit
571c9d9 (run full_r10b, made at commit 4c4a58c), and every own check passed
on the same build (run record r10 in `runs/`). The
late change has not been taken yet; its reserved bit, the merge select and
the spare gates in channel E are in place.

The following table gives the targets of the specification against what was
measured, with the run and commit of each figure.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lookup latency | at most 30 cycles | 29 cycles | full_r10b, 571c9d9 |
| Lookup rate | at least 990 M lookups/s | 990.1 M lookups/s | full_r10b, 571c9d9 |
| Setup, func and shift, SS/TT/FF | slack >= 0 | +149.2 ps worst (func, SS) | full_r10b, 571c9d9 |
| Hold, func and shift, SS/TT/FF | slack >= 0 | +12.1 ps worst (FF) | full_r10b, 571c9d9 |
| Clock insertion of clk | at most 350 ps | 317.3 ps worst (SS) | r10 check-clock, 571c9d9 |
| Clock skew of clk | at most 80 ps | 41.1 ps worst (SS) | r10 check-clock, 571c9d9 |
| SLVT share of cells | at most 32% | 7.7% of 27,377 | r10 check-vt, 571c9d9 |
| Static IR drop | at most 3% per rail | 2.86% (VSS), estimate | full_r10b, 571c9d9 |
| Starting utilization | 52% | 52% at the floorplan, 54.0% routed | full_r10b, 571c9d9 |
| Cells | about 48,000 estimated | 17,200 synthesized, 27,377 placed | full_r10b, 571c9d9 |

The IR drop and the power (80.6 mW) rest on the SRAMs' typical-only Liberty
and are estimates; the SRAM timing paths carry 10% more derate for the same
reason. The cell count is about a third of the estimate, as the design
review predicted from the plan's structure (finding R7): RANGES_PER_NODE is
at its largest value of 6 and nothing is added to reach a size. The DRC deck
samples 132 of the die's 660 windows.

Open items would stand in `signoff/pending`; there are none. The following
limits of what was run are known:

- The plan's non-default rule on the clock trunk is assigned, but the router
  wrote the trunk at default width (run r10); the trunk still meets the
  insertion and skew targets.
- The static IR drop is 0.14 points under its limit, on estimated SRAM power.
- One mutant survives in control logic (19 of 20 caught): the output clock
  gate's reset term in `u_record`, which no port can observe because the
  output register loads 0 whenever it would hold; the tool could not prove
  it within its time limit.
- The equivalence proof in CI is of the placed netlist; the final netlist is
  proved by the sign-off command's equiv and rtl checks.
- After reset, `scan_out` follows the last flop of each chain, which has no
  reset, so the four-state check accepts X there on netlists.
- The protocol models assert one reset at a time and leave out read commands;
  their limits are listed in the protocol models document.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's function group (lock, design, bench,
coverage, mutants), the flow from synthesis through placement with its
floorplan and constraint checks and their runs on bad inputs, the
equivalence proof of the placed netlist against the RTL, and the early
sign-off of the placed design. It takes about three minutes. Other targets:

| Target | Result |
|---|---|
| `make signoff` | the layout to GDS, the views, the whole sign-off and every own check; fails unless all pass |
| `make gds`, `make handoff` | routed DEF, netlist, SPEF, GDS, and the hand-off views (LEF, Liberty at SS, TT and FF, SDC) in `build/lir/` |
| `make check-routed`, `check-xprop`, `check-scan` | the project's own checks of clock, Vt, utilization, reset state and scan chains |
| `make bench`, `make bench-poppy` | every bench run in two simulators |
| `make model` | the protocol models (outside CI, about two minutes) |

`build/` may be a link to a folder elsewhere; a clean checkout makes it.
The runs and their records are in `runs/`.

## Tools

The project needs the `signoff` command (the project's sign-off),
Verilator, OpenROAD (pictures only), KLayout (GDS merge), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, rumur (`make model`
only), Python 3 and Tcl. The synthesis, layout, simulation and equivalence
tools, their versions and the step each one runs are listed in the README of
`tools/`, where everything that names them lives.
