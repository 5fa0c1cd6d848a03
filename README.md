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

The picture shows the routed block of run r11 (commit 8b48c80): ten SRAM
columns in data-flow order from west to east with the logic in the channels
between them, the control unit in the north band and the clock trunk along
the south band. It is drawn by `make doc-picture`.

## Status

The RTL is frozen at commit 02d780b and the outline is fixed (core 286.848
by 215.190 um, die 291.168 by 219.510 um). The closed block is signed
off: the whole sign-off command gave SIGNOFF PASS on the layout of commit
8b48c80 (run full_r11), and every own check passed on the same build (run
record r11 in `runs/`). The earlier layout of 571c9d9 had also passed
(full_r10b) with the clock trunk at default width. The
late change has not been taken yet; its reserved bit, the merge select and
the spare gates in channel E are in place.

The following table gives the targets of the specification against what was
measured, with the run and commit of each figure.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lookup latency | at most 30 cycles | 29 cycles | full_r11, 8b48c80 |
| Lookup rate | at least 990 M lookups/s | 990.1 M lookups/s | full_r11, 8b48c80 |
| Setup, func and shift, SS/TT/FF | slack >= 0 | +145.7 ps worst (func, SS) | full_r11, 8b48c80 |
| Hold, func and shift, SS/TT/FF | slack >= 0 | +10.1 ps worst (FF) | full_r11, 8b48c80 |
| Clock insertion of clk | at most 350 ps | 317.7 ps worst (SS) | r11 check-clock, 8b48c80 |
| Clock skew of clk | at most 80 ps | 52.9 ps worst (SS) | r11 check-clock, 8b48c80 |
| SLVT share of cells | at most 32% | 9.0% of 27,208 | r11 check-vt, 8b48c80 |
| Static IR drop | at most 3% per rail | 2.97% worst rail, estimate | full_r11, 8b48c80 |
| Starting utilization | 52% | 52% at the floorplan, 54.0% routed | full_r11, 8b48c80 |
| Cells | about 48,000 estimated | 17,200 synthesized, 27,208 placed | full_r11, 8b48c80 |

The IR drop and the power (80.6 mW) rest on the SRAMs' typical-only Liberty
and are estimates; the SRAM timing paths carry 10% more derate for the same
reason. The cell count is about a third of the estimate, as the design
review predicted from the plan's structure (finding R7): RANGES_PER_NODE is
at its largest value of 6 and nothing is added to reach a size. The DRC deck
samples 132 of the die's 660 windows.

Open items would stand in `signoff/pending`; there are none. The following
limits of what was run are known:

- The clock trunk's rule is 0.16 um wide on M6 and M7, the least wide width
  the kit allows, rather than twice the default, which the kit does not allow.
- The static IR drop is 0.03 points under its limit, on estimated SRAM power.
- The sign-off command's own skew figure (79.8 ps, not one of its checks)
  is close to the specification's 80 ps, which the own clock check judges
  at 52.9 ps.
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
