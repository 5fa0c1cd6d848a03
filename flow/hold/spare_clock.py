#!/usr/bin/env python3
# ==============================================================================
# spare_clock.py       Spare groups' share of the clock power
# ==============================================================================

import argparse
import json
import os
import re
import sys

SPARE_FLOP = re.compile(r"^spare_[^_]+_sdfh")
SPARE_GATE = re.compile(r"^spare_[^_]+_icg")
MACRO_CELLS = ("fakeram",)


class InputError(Exception):
    pass


def read_report(path, sections):
    if not os.path.exists(path):
        raise InputError(f"{path} is missing")
    header = {}
    tables = {}
    current = None
    columns = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            if line.startswith("[") and line.endswith("]"):
                current = line[1:-1]
                tables[current] = []
                columns = None
                continue
            fields = line.split("\t")
            if current is None:
                header[fields[0]] = fields[1:]
            elif columns is None:
                columns = fields
            else:
                tables[current].append(dict(zip(columns, fields)))
    for section in sections:
        if not tables.get(section):
            raise InputError(f"{path} has no [{section}] section or it is empty")
    return header, tables


def table(columns, rows, aligns):
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).rjust(width) if align == "r" else str(value).ljust(width)
                         for value, width, align in zip(row, widths, aligns)).rstrip()

    return "\n".join([rule, line(columns), rule] + [line(row) for row in rows] + [rule])


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("clock_power")
    parser.add_argument("signoff")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        text = make_tables(args)
    except InputError as error:
        print(f"FAIL  spare clock: {error}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"PASS  spare clock: tables in {args.output}")
    return 0


def make_tables(args):
    header, tables = read_report(args.clock_power, ("tree", "nets", "clock_pins", "spare_groups"))
    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.exists(report_path):
        raise InputError(f"{report_path} is missing")
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    for key in ("power_mw", "clock_power_mw"):
        if key not in figures:
            raise InputError(f"{report_path} has no figure {key}")

    cells = {row["cell"]: row for row in tables["tree"]}
    pins = {row["instance"]: row for row in tables["clock_pins"]}
    block = float(header["total"][0])

    # Shares down the tree
    # Each tree cell's power, with what it inherits, goes to its loads by pin
    # capacitance plus an equal part of the net's wire. The nets come in the
    # order in which the tree was walked, so a driver is settled before its
    # loads.
    inherited = {name: 0.0 for name in cells}
    share = {}
    sinks_of = {}
    root_of = {}
    for row in tables["nets"]:
        driver = row["driver"]
        loads = []
        for entry in row["loads"].split():
            pin, kind, capacitance = entry.rsplit(",", 2)
            loads.append((pin, kind, float(capacitance)))
        wire = float(row["wire"])
        power = float(cells[driver]["total"]) + inherited[driver] if driver in cells else 0.0
        root = root_of.get(driver, driver)
        weights = [capacitance + wire / len(loads) for _, _, capacitance in loads]
        total_weight = sum(weights)
        for (pin, kind, _), weight in zip(loads, weights):
            part = power * weight / total_weight if total_weight else 0.0
            instance = instance_of(pin)
            root_of[instance] = root
            if kind == "tree":
                inherited[instance] += part
            else:
                share[instance] = share.get(instance, 0.0) + part
        sinks_of[row["net"]] = (driver, [(instance_of(pin), kind) for pin, kind, _ in loads])

    gates = [name for name, row in cells.items() if row["output"] == "none"]
    for name in gates:
        if not SPARE_GATE.match(name):
            raise InputError(f"{name} is a tree cell with an open output but not a spare clock gate")
    macros = [name for name, row in pins.items() if row["master"].startswith(MACRO_CELLS)]
    registers = [name for name in pins if name not in set(macros) and name not in set(gates)]
    spare_flops = [name for name in registers if SPARE_FLOP.match(name)]
    if not spare_flops or not gates:
        raise InputError(f"{args.clock_power} names no spare flop or spare clock gate")

    def pin_power(names):
        return sum(float(pins[name]["internal"]) for name in names)

    spare_pins = set(spare_flops) | set(gates)
    served = sum(share.get(name, 0.0) for name in spare_flops) + sum(inherited[name] for name in gates)
    flop_pins = pin_power(spare_flops)
    gate_pins = pin_power(gates)
    tree = sum(float(row["total"]) for row in cells.values())
    register_pins = pin_power(registers)
    network = tree + register_pins
    macro_pins = pin_power(macros)
    spares = flop_pins + gate_pins + served

    rows = [
        [f"Clock pins of the {len(spare_flops)} spare flops", f"{flop_pins * 1e3:.3f}"],
        [f"Clock pins of the {len(gates)} spare clock gates", f"{gate_pins * 1e3:.3f}"],
        ["Tree cells and wires that serve them", f"{served * 1e3:.3f}"],
        ["Spare groups in all", f"{spares * 1e3:.3f}"],
        ["Tree cells and wires of clk and apb_clk", f"{tree * 1e3:.3f}"],
        [f"Clock pins of the {len(registers):,} registers", f"{register_pins * 1e3:.3f}"],
        ["Clock network", f"{network * 1e3:.3f}"],
        ["Macro clock pins, not counted above", f"{macro_pins * 1e3:.3f}"],
    ]

    # Cells and leaf nets that serve spares alone
    below = {}

    def spare_only(name):
        if name in below:
            return below[name]
        net = cells[name]["output"]
        if net == "none" or net not in sinks_of:
            below[name] = name in spare_pins
            return below[name]
        below[name] = all(spare_only(instance) if kind == "tree" else instance in spare_pins
                          for instance, kind in sinks_of[net][1])
        return below[name]

    lone_cells = [name for name in cells if name not in set(gates) and spare_only(name)]
    lone_power = sum(float(cells[name]["total"]) for name in lone_cells)
    lone_leaves = [net for net, (_, loads) in sinks_of.items()
                   if loads and all(instance in spare_pins for instance, _ in loads)]
    clk_registers = [name for name in registers if root_of.get(name) == "clk"]
    gate_power = sum(float(cells[name]["total"]) for name in gates)
    macro_buffers = sum(float(row["total"]) for name, row in cells.items() if name.startswith("clk_macro_"))

    out = []
    out.append("Clock power of lir_fast at TT on the workload, in mW")
    out.append(f"  sign-off run                          {args.signoff}")
    out.append(f"  block total                           {block * 1e3:.3f} (power check {figures['power_mw']:.3f})")
    out.append("")
    out.append("Spare groups in the clock power")
    out.append(table(["Part", "Power (mW)"], rows, "lr"))
    out.append(f"  spare share of the clock network      {100 * spares / network:.1f}%")
    out.append(f"  spare share of the block              {100 * spares / block:.2f}%")
    out.append(f"  spare clock pins, of the network      {100 * (flop_pins + gate_pins) / network:.1f}%")
    out.append(f"  spare flops of {len(clk_registers):,} registers on clk   {100 * len(spare_flops) / len(clk_registers):.1f}%")
    out.append(f"  spare flops' share of register pins   {100 * flop_pins / register_pins:.1f}%")
    out.append(f"  leaf nets serving spares alone        {len(lone_leaves)}")
    out.append(f"  tree buffers serving spares alone     {len(lone_cells)} ({lone_power * 1e3:.3f})")
    out.append(f"  spares' share of the tree above       {(served - lone_power) * 1e3:.3f}")
    out.append(f"  tree less the spare clock gates       {(tree - gate_power) * 1e3:.3f} (power check {figures['clock_power_mw']:.3f})")
    out.append(f"  macro clock buffers                   {macro_buffers * 1e3:.3f}")
    out.append(f"  spare share with macro clock pins in  {100 * spares / (network + macro_pins):.2f}%")
    out.append("")

    rows = []
    for row in tables["spare_groups"]:
        rows.append([row["group"], row["cells"], f"{float(row['x_low']):.2f} .. {float(row['x_high']):.2f}",
                     f"{float(row['y_low']):.2f} .. {float(row['y_high']):.2f}"])
    out.append("Spare groups by the origins of their cells (um)")
    out.append(table(["Group", "Cells", "x", "y"], rows, "lrrr"))
    return "\n".join(out) + "\n"


if __name__ == "__main__":
    sys.exit(main())
