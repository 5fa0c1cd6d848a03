#!/usr/bin/env python3
# ==============================================================================
# ce_window.py         Peak window of a macro ce trace
# ==============================================================================
"""Read a trace of lir_ce_trace.sv and judge a peak power window.

The window must lie in the last phase's run of edges on which every macro's
ce is high on nine edges of each ten, hold whole frames of ten edges, and
enable each macro on nine edges in ten.
"""

import argparse
import sys


def fail(message):
    print(f"FAIL  peak window: {message}")
    sys.exit(1)


# The testbench starts clk low for 1 ps and raises it after the low half of
# the period, the longer half at an odd period (456 ps at 909 ps).
def first_edge_ps(period_ps):
    return period_ps - period_ps // 2 + 1


def first_edge_from(time_ns, period_ps):
    return -(-(round(time_ns * 1000) - first_edge_ps(period_ps)) // period_ps) + 1


def last_edge_to(time_ns, period_ps):
    return (round(time_ns * 1000) - first_edge_ps(period_ps)) // period_ps + 1


def main():
    parser = argparse.ArgumentParser(description="Judge a peak power window on a macro ce trace.")
    parser.add_argument("trace")
    parser.add_argument("names")
    parser.add_argument("from_ns", type=float)
    parser.add_argument("to_ns", type=float)
    parser.add_argument("--period-ps", type=int, default=909, help="clk period of the traced run (default 909)")
    arguments = parser.parse_args()
    trace, names_path = arguments.trace, arguments.names
    from_ns, to_ns, period_ps = arguments.from_ns, arguments.to_ns, arguments.period_ps
    names = open(names_path).read().split()

    # Trace
    valid, phase, ce, passed = [], [], [], []
    with open(trace) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 5 or int(fields[0]) != number:
                fail(f"{trace} line {number}: {line.strip()!r}")
            if len(fields[3]) != len(names) or len(fields[4]) != len(names):
                fail(f"{trace} line {number}: {len(fields[3])} macros, where {names_path} names {len(names)}")
            valid.append(fields[1] == "1")
            phase.append(int(fields[2]))
            ce.append([bit == "1" for bit in fields[3]])
            passed.append([bit == "1" for bit in fields[4]])
    if not valid:
        fail(f"{trace} is empty")
    edges = len(valid)

    # Last phase and its nine-in-ten run
    last = max(p for p, v in zip(phase, valid) if v)
    keys = [index + 1 for index, (p, v) in enumerate(zip(phase, valid)) if v and p == last]
    print(f"      {edges} edges, last phase {last}: {len(keys)} keys, edges {keys[0]} to {keys[-1]}")
    disagree = sum(1 for c, g in zip(ce, passed) if c != g)
    print(f"      edges where a gated clock and its ce disagree: {disagree}")

    run, start = None, None
    for index in range(edges - 8):
        good = index + 10 <= edges and all(
            sum(ce[index + k][m] for k in range(10)) == 9 for m in range(len(names)))
        if good and start is None:
            start = index + 1
        if (not good or index + 10 == edges) and start is not None:
            stop = index + 9 if not good else index + 10
            if start <= keys[-1] and stop >= keys[0] and (run is None or stop - start > run[1] - run[0]):
                run = (start, stop)
            start = None
    if run is None:
        fail("no run of edges with every ce high on nine in ten overlaps the last phase")
    print(f"      every ce high on nine edges in each ten: edges {run[0]} to {run[1]}")

    # Window
    first, final = first_edge_from(from_ns, period_ps), last_edge_to(to_ns, period_ps)
    span = final - first + 1
    print(f"      window {from_ns:g} to {to_ns:g} ns at {period_ps} ps: edges {first} to {final}, {span} edges")
    if first < 1 or final > edges or span < 10:
        fail(f"edges {first} to {final} are not within the trace's {edges} edges")
    problems = []
    if first < run[0] or final > run[1]:
        problems.append(f"edges {first} to {final} leave the nine-in-ten run {run[0]} to {run[1]}")
    if span % 10:
        problems.append(f"{span} edges are not whole frames of ten")
    for m, name in enumerate(names):
        enabled = sum(ce[e - 1][m] for e in range(first, final + 1))
        rises = sum(passed[e - 1][m] for e in range(first, final + 1))
        print(f"      {name:18s} ce high {enabled:6d}  gated rises {rises:6d}  duty {enabled / span:.4f}")
        if enabled * 10 != span * 9 or rises != enabled:
            problems.append(f"{name} has ce high on {enabled} and gated rises on {rises} of {span} edges")
    if problems:
        fail("; ".join(problems))
    print(f"PASS  peak window: edges {first} to {final}, {span // 10} frames, every macro enabled "
          f"on nine edges in ten, {first - keys[0]} edges after the phase's first key")


if __name__ == "__main__":
    main()
