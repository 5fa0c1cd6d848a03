#!/usr/bin/env python3
# ==============================================================================
# power_table.py       Power groups and macro enables of a sign-off run
# ==============================================================================
"""Reads the power and activity of one sign-off run and prints the four
power groups with their leakage, each macro's power and enabled edges, and
the macro energy that a clock gate on each macro's enable would avoid.

usage: power_table.py RUN_FOLDER [--goal-share 0.8] [--baseline MW] [--macros 21]
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

GROUPS = [
    ("macros", "macro_power_mw"),
    ("clock network", "clock_power_mw"),
    ("registers", "sequential_power_mw"),
    ("other logic", "combinational_power_mw"),
]

# Leakage is split by cell: the sign-off's groups put an instance that
# drives a clock net under the clock network, so tree buffers and clock
# gates go there.
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clk_|cts)")
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_figures(folder):
    report = folder / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    figures = json.loads(report.read_text()).get("figures", {})
    for _, key in GROUPS + [("total", "power_mw"), ("leakage", "leakage_power_mw")]:
        if key not in figures:
            fail(f"{report} has no {key}")
    return figures


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if CLOCK_NAME.match(instance) or cell.startswith("ICG"):
        return "clock network"
    if SEQUENTIAL_CELL.match(cell):
        return "registers"
    return "other logic"


def read_instances(folder, count):
    table = folder / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"{table} is missing")
    totals, leakage, macros = {}, {}, {}
    with table.open() as lines:
        header = next(lines).rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{table}: unexpected header {header}")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"{table}:{number}: cannot read {line.strip()!r}")
            instance, cell = fields[0], fields[1]
            internal, _, leak, total = (float(value) for value in fields[2:6])
            group = group_of(instance, cell)
            totals[group] = totals.get(group, 0.0) + total * 1e3
            leakage[group] = leakage.get(group, 0.0) + leak * 1e3
            if group == "macros":
                macros[instance] = {"cell": cell, "internal": internal * 1e3, "total": total * 1e3}
    if len(macros) != count:
        fail(f"{table}: {len(macros)} macros, expected {count}")
    return totals, leakage, macros


def read_activity(folder, macros):
    script = folder / "activity" / "activity.tcl"
    log = folder / "activity" / "run.log"
    for path in (script, log):
        if not path.is_file():
            fail(f"{path} is missing")
    edges = None
    for line in log.read_text().splitlines():
        match = re.match(r"SIGNOFF clock clk (\S+) (\d+)$", line.strip())
        if match:
            edges = int(match.group(2))
    if edges is None:
        fail(f"{log} gives no edge count for clk")
    duty = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\.ce_in\)" \{(\S+) (\S+)\}$')
    with script.open() as lines:
        for line in lines:
            match = pattern.match(line.strip())
            if match and match.group(1) in macros:
                duty[match.group(1)] = float(match.group(3))
    missing = sorted(set(macros) - set(duty))
    if missing:
        fail(f"{script} has no activity on ce_in of {', '.join(missing)}")
    return edges, duty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--goal-share", type=float, default=0.8)
    parser.add_argument("--macros", type=int, default=21)
    args = parser.parse_args()

    figures = read_figures(args.folder)
    totals, leakage, macros = read_instances(args.folder, args.macros)
    edges, duty = read_activity(args.folder, macros)

    total = figures["power_mw"]
    group_sum = sum(figures[key] for _, key in GROUPS)
    if not math.isclose(group_sum, total, rel_tol=1e-3):
        fail(f"groups add up to {group_sum:.3f} mW, total is {total:.3f} mW")

    print(f"Run folder {args.folder}, {edges} clk edges in the power run")
    print()
    print(f"{'Group':<16}{'Power mW':>10}{'Leakage mW':>12}{'By cell mW':>12}")
    for name, key in GROUPS:
        print(f"{name:<16}{figures[key]:>10.2f}{leakage.get(name, 0.0):>12.3f}{totals.get(name, 0.0):>12.2f}")
    leak_sum = sum(leakage.values())
    print(f"{'total':<16}{total:>10.2f}{leak_sum:>12.3f}{sum(totals.values()):>12.2f}")
    print(f"sign-off leakage {figures['leakage_power_mw']:.3f} mW")
    print()

    print(f"{'Macro':<28}{'Cell':<18}{'ce duty':>8}{'ce edges':>10}{'Liberty mW':>11}{'Total mW':>10}{'Avoidable mW':>14}")
    avoidable = 0.0
    for instance in sorted(macros):
        macro = macros[instance]
        share = duty[instance]
        saving = macro["internal"] * (1.0 - share)
        avoidable += saving
        print(f"{instance:<28}{macro['cell']:<18}{share:>8.4f}{round(share * edges):>10}"
              f"{macro['internal']:>11.3f}{macro['total']:>10.3f}{saving:>14.3f}")
    print()
    goal = total - args.goal_share * avoidable
    print(f"avoidable macro energy {avoidable:.2f} mW of {figures['macro_power_mw']:.2f} mW in macros")
    print(f"goal {total:.2f} - {args.goal_share:.2f} x {avoidable:.2f} = {goal:.2f} mW")


if __name__ == "__main__":
    main()
