# Bergerac-LIR

Bergerac-LIR is the logical interface resolver of one 600 Gb/s ingress
pipeline of a carrier edge router. Each cycle it takes one 96-bit descriptor,
resolves {port, outer VID, inner VID} to a subinterface by an exact match, a
two-level interval-tree range search or the port default, and returns a
92-bit result 29 cycles later. It is one flat ASAP7 block at 1.1 GHz with 21
SRAM macros, and the control plane writes its tables over APB. The
specification is in `doc/plan.rst` and the ports and registers in
`doc/interface.rst`.

![Placed layout](doc/images/lir_place.png)

The picture shows the placed design of run r07 (commit f12da4e): ten SRAM
columns in data-flow order from west to east, logic in the channels between
them, the control unit in the north band.

## Status

The design is not signed off. The RTL, bench, protocol models and the flow
through placement are in place; clock tree, routing, GDS and the whole
sign-off run are open. The RTL is not frozen yet, so the outline is still
computed from the netlist at each run.

The following table gives the targets of the specification against what was
measured, with the run and commit of each figure.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lookup latency | at most 30 cycles | 29 cycles | bench, all runs, 02d780b |
| Lookup rate | at least 990 M lookups/s | 990.1 M lookups/s | bench workload, 02d780b |
| Setup, func, SS, placed | WNS >= 0 | +75.6 ps (ideal clocks, no tree) | r07, f12da4e |
| Setup and hold, both modes, routed | met | not run yet | |
| Clock insertion, skew | 350 ps, 80 ps | not run yet | |
| SLVT share of cells | at most 32% | 6.7% (placed) | r07, f12da4e |
| Static IR drop | at most 3% per rail | not run yet | |
| Cells | about 48,000 estimated | 17,221 at synthesis, 19,900 placed | r07, f12da4e |

The cell count is about a third of the estimate, as the design review
predicted from the plan's structure (finding R7): RANGES_PER_NODE is at its
largest value of 6 and nothing is added to reach a size.

Open items stand in `signoff/pending` with their figures.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's function group (lock, design, bench,
coverage, mutants), the flow from synthesis through placement with its
floorplan and constraint checks, the equivalence proof of the placed netlist
against the RTL, and the early sign-off of the placed design. Other targets:

| Target | Result |
|---|---|
| `make synth`, `make place` | synthesized netlist, placed database and DEF in `build/lir/` |
| `make picture` | picture of the placed design |
| `make bench` | every bench run in the simulator, logs in `build/bench/` |
| `make model` | the protocol models (outside CI, about two minutes) |
| `make equivalence` | proof of the placed netlist against the RTL |

`build/` may be a link to a folder elsewhere; a clean checkout makes it.

## Tools

The project needs the `signoff` command (the project's sign-off), Verilator,
OpenROAD (pictures only), KLayout, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, rumur (`make model` only), Python 3 and Tcl. The synthesis,
layout, simulation and equivalence tools, their versions and the step each
one runs are listed in `tools/README.rst`; everything that names them lives in
`tools/`.
