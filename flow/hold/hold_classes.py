#!/usr/bin/env python3
# ==============================================================================
# hold_classes.py      Hold buffer tables from the hold path reports
# ==============================================================================

import argparse
import csv
import hashlib
import json
import math
import os
import statistics
import sys

CORNERS = ("ff", "tt", "ss")
VIEWS = ("signoff", "aimed")
REPAIR_MARGIN = 10.0
SMALL_CLASS = 40


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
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


def number(text):
    return None if text in ("none", "", None) else float(text)


def unit(name):
    if "/" not in name and "." not in name:
        return "port"
    return name.split("/")[0].split(".")[0]


def read_power(path):
    if not os.path.exists(path):
        raise InputError(f"{path} is missing")
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])
    return power


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else float("nan")


def quantile(values, share):
    values = sorted(value for value in values if value is not None)
    if not values:
        return float("nan")
    return values[min(len(values) - 1, math.ceil(share * len(values)) - 1)]


def downstream_sinks(buffers):
    sinks = {}

    def visit(name):
        if name in sinks:
            return sinks[name]
        found = []
        for load in buffers[name]["loads"].split():
            instance = load.rsplit("/", 1)[0]
            if instance in buffers and load.endswith("/A"):
                found.extend(visit(instance))
            else:
                found.append(load)
        sinks[name] = found
        return found

    for name in buffers:
        visit(name)
    return sinks


def table(columns, rows, aligns):
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for value, width, align in zip(row, widths, aligns):
            cells.append(str(value).rjust(width) if align == "r" else str(value).ljust(width))
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(columns), rule] + [line(row) for row in rows] + [rule])


def signed(value, digits=1):
    return "n/a" if value is None or math.isnan(value) else f"{value:+.{digits}f}"


def count(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports")
    parser.add_argument("signoff")
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        text = make_tables(args)
    except InputError as error:
        print(f"FAIL  hold classes: {error}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"PASS  hold classes: tables in {args.output}")
    return 0


def make_tables(args):
    sessions = {}
    for view in VIEWS:
        for corner in CORNERS:
            path = os.path.join(args.reports, f"paths_{view}_{corner}.txt")
            sessions[view, corner] = read_report(path, ("buffers", "endpoints"))
    tree = read_report(os.path.join(args.reports, "paths_tree_ff.txt"), ("buffers",))
    power = read_power(os.path.join(args.signoff, "power", "instances.tsv"))
    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.exists(report_path):
        raise InputError(f"{report_path} is missing")
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    for key in ("power_mw", "macro_power_mw", "hold_slack_func_FF_ns"):
        if key not in figures:
            raise InputError(f"{report_path} has no figure {key}")
    if not os.path.exists(args.def_file):
        raise InputError(f"{args.def_file} is missing")
    with open(args.def_file, "rb") as handle:
        def_hash = hashlib.sha256(handle.read()).hexdigest()

    header, tables = sessions["signoff", "ff"]
    buffers = {row["buffer"]: row for row in tables["buffers"]}
    for name in buffers:
        if name not in power:
            raise InputError(f"the per-instance power has no row for {name}")
    by_session = {key: {row["buffer"]: row for row in value[1]["buffers"]} for key, value in sessions.items()}
    for key, rows in by_session.items():
        if set(rows) != set(buffers):
            raise InputError(f"paths_{key[0]}_{key[1]}.txt names other hold buffers than paths_signoff_ff.txt")

    def margin(view, corner, name):
        return number(by_session[view, corner][name]["margin"])

    # Scan hops and the others
    sinks = downstream_sinks(buffers)
    hops = [name for name in buffers if any(sink.endswith("/SI") for sink in sinks[name])]
    mixed = [name for name in hops if any(not sink.endswith("/SI") for sink in sinks[name])]
    others = [name for name in buffers if name not in set(hops)]

    def cost(names):
        return (len(names), sum(float(buffers[name]["area"]) for name in names),
                sum(power[name] for name in names))

    out = []
    out.append("Hold buffers of lir_fast, times in ps")
    out.append(f"  DEF hash        {def_hash[:16]}")
    out.append(f"  sign-off run    {args.signoff}")
    for view in VIEWS:
        for corner in CORNERS:
            worst = sessions[view, corner][0]["worst"]
            out.append(f"  worst hold      {view:8} {corner.upper()}  {float(worst[0]):+8.2f}  {worst[1]} to {worst[2]}")
    out.append(f"  sign-off hold   FF {figures['hold_slack_func_FF_ns'] * 1e3:+.2f}")
    out.append("")

    # Section 1: the views and the two margins
    differences = [margin("signoff", "ff", name) - margin("aimed", "ff", name) for name in others
                   if margin("signoff", "ff", name) is not None and margin("aimed", "ff", name) is not None]
    out.append("Views at FF on the other buffers' paths, sign-off less aimed margin")
    out.append(f"  least {min(differences):.1f}  largest {max(differences):.1f}  median {median(differences):.1f}")
    for view in VIEWS:
        for column, label in (("delay", "cell delay"), ("wired", "delay with wires")):
            spread = []
            for name in others:
                row = by_session[view, "ff"][name]
                if row["margin"] == "none" or row["slack"] == "none":
                    continue
                spread.append(abs(float(row["slack"]) - float(row[column]) - float(row["margin"])))
            out.append(f"  margin against slack less buffers' {label:16} {view:8} within {quantile(spread, 0.8):.1f} for 80%")
    out.append("")

    # Section 2: count and cost
    placed, placed_area = int(header["placed"][0]), float(header["placed"][1])
    rows = []
    for label, names in (("All hold buffers", list(buffers)), ("Scan hops", hops), ("Others", others)):
        number_of, area, watts = cost(names)
        rows.append([label, count(number_of), f"{area:.1f}", f"{watts * 1e3:.3f}"])
    out.append("Count and cost")
    out.append(table(["Group", "Buffers", "Area (um2)", "Power (mW)"], rows, "lrrr"))
    all_count, all_area, all_power = cost(list(buffers))
    block = figures["power_mw"]
    outside = block - figures["macro_power_mw"]
    out.append(f"  scan hops also feeding logic        {len(mixed)}")
    out.append(f"  share of {count(placed)} placed cells       {100 * all_count / placed:.1f}%")
    out.append(f"  share of {placed_area:,.1f} um2           {100 * all_area / placed_area:.1f}%")
    out.append(f"  share of the block's {block:.2f} mW      {100 * all_power * 1e3 / block:.2f}%")
    out.append(f"  share of {outside:.2f} mW outside macros  {100 * all_power * 1e3 / outside:.1f}%")
    masters = {}
    for name in others:
        masters[buffers[name]["cell"]] = masters.get(buffers[name]["cell"], 0) + 1
    for master, number_of in sorted(masters.items(), key=lambda item: -item[1]):
        out.append(f"  others of {master:24} {count(number_of)}")
    kinds = {}
    for name in others:
        row = buffers[name]
        kind = row["end_kind"]
        if kind == "register":
            kind = "register from port" if unit(row["start"]) == "port" else "register from register"
        kinds[kind] = kinds.get(kind, 0) + 1
    for kind in ("macro", "register from register", "register from port", "port"):
        out.append(f"  others ending on {kind:22} {count(kinds.get(kind, 0))}")
    bus = [name for name in others if unit(buffers[name]["start"]) == "u_control" and buffers[name]["end_kind"] == "macro"]
    out.append(f"  from u_control into macros         {count(len(bus))} buffers, {sum(power[name] for name in bus) * 1e6:.1f} uW")
    out.append("")

    # Section 3: classes
    classes = {}
    for name in others:
        row = buffers[name]
        key = (unit(row["start"]), unit(row["end"]) if row["end_kind"] != "port" else "port", row["end_kind"])
        classes.setdefault(key, []).append(name)
    ordered = sorted(classes.items(), key=lambda item: (-len(item[1]), item[0]))
    small = [name for key, names in ordered if len(names) < SMALL_CLASS for name in names]
    groups = [(key, names) for key, names in ordered if len(names) >= SMALL_CLASS]
    groups.append((("other", "", ""), small))
    groups.append((("all", "", ""), others))

    def quoted(name):
        return name if name in ("port", "other", "all", "") else f"``{name}``"

    rows = []
    for (launch, capture, kind), names in groups:
        _, area, watts = cost(names)
        signoff_margins = [margin("signoff", "ff", name) for name in names]
        aimed_margins = [margin("aimed", "ff", name) for name in names]
        rows.append([quoted(launch), quoted(capture), kind, count(len(names)), f"{area:.1f}", f"{watts * 1e6:.1f}",
                     signed(median(number(buffers[name]["skew"]) for name in names)),
                     signed(median(signoff_margins)), count(sum(1 for value in signoff_margins if value is not None and value < 0)),
                     signed(median(aimed_margins)), count(sum(1 for value in aimed_margins if value is not None and value < 0))])
    out.append("Classes of the others at FF")
    out.append(table(["Launch", "Capture", "End", "Buffers", "Area", "Power", "Skew", "Sign-off", "Short", "Aimed", "Short"],
                     rows, "lllrrrrrrrr"))
    out.append("")

    # Skew against margin
    skew_bins = (("below 0", -1e9, 0), ("0 to 10", 0, 10), ("10 to 20", 10, 20), ("20 to 40", 20, 40), ("40 and up", 40, 1e9))
    margin_bins = (("Below -20", -1e9, -20), ("-20 to 0", -20, 0), ("0 to 10", 0, 10), ("10 to 20", 10, 20), ("20 up", 20, 1e9))

    def margin_counts(names, view):
        counts = []
        for _, low, high in margin_bins:
            counts.append(sum(1 for name in names if margin(view, "ff", name) is not None
                              and low <= margin(view, "ff", name) < high))
        return counts + [len(names)]

    rows = []
    registers = [name for name in others if unit(buffers[name]["start"]) != "port"]
    ports = [name for name in others if unit(buffers[name]["start"]) == "port"]
    for label, low, high in skew_bins:
        names = [name for name in registers if low <= float(buffers[name]["skew"]) < high]
        rows.append([label] + [count(value) for value in margin_counts(names, "signoff")])
    rows.append(["input port"] + [count(value) for value in margin_counts(ports, "signoff")])
    rows.append(["all"] + [count(value) for value in margin_counts(others, "signoff")])
    rows.append(["all, aimed"] + [count(value) for value in margin_counts(others, "aimed")])
    out.append("Skew against margin before repair at FF, sign-off view")
    out.append(table(["Skew (ps)"] + [label for label, _, _ in margin_bins] + ["All"], rows, "lrrrrrr"))
    out.append("")

    # Corners, tree stage, leaves and ports
    kept = [name for name in others if all(margin("signoff", corner, name) is not None
                                           and margin("signoff", corner, name) >= REPAIR_MARGIN for corner in CORNERS)]
    out.append("Margins before repair")
    out.append(f"  sign-off FF below 0                  {count(sum(1 for name in others if (margin('signoff', 'ff', name) or 0) < 0))}")
    out.append(f"  sign-off FF 0 to {REPAIR_MARGIN:.0f}                  {count(sum(1 for name in others if 0 <= (margin('signoff', 'ff', name) or 0) < REPAIR_MARGIN))}")
    out.append(f"  sign-off {REPAIR_MARGIN:.0f} or more at FF, TT, SS     {count(len(kept))}")
    out.append(f"  aimed FF below 0                     {count(sum(1 for name in others if (margin('aimed', 'ff', name) or 0) < 0))}")

    tree_rows = {row["buffer"]: row for row in tree[1]["buffers"]}
    remain = [name for name in tree_rows if name in buffers]
    out.append(f"  tree stage buffers                   {count(len(tree_rows))}, aimed FF median "
               f"{signed(median(number(row['margin']) for row in tree_rows.values()))} on placement estimates")
    out.append(f"  tree stage buffers routed            {count(len(remain))} remain, {count(len(buffers) - len(remain))} came later")
    out.append(f"  tree stage buffers, routed margins   aimed FF median "
               f"{signed(median(margin('aimed', 'ff', name) for name in remain))}, sign-off "
               f"{signed(median(margin('signoff', 'ff', name) for name in remain))}")
    shared = [name for name in others if buffers[name]["launch_leaf"] != "none"
              and buffers[name]["launch_leaf"] == buffers[name]["capture_leaf"]]
    out.append(f"  launch and capture on one leaf       {count(len(shared))}")
    descriptor = [margin("signoff", "ff", name) for name in ports if buffers[name]["start"].startswith("in_")]
    apb = [margin("signoff", "ff", name) for name in ports if buffers[name]["start"].startswith("apb_")]
    out.append(f"  from in_* ports                      {count(len(descriptor))}, sign-off FF median {signed(median(descriptor))}")
    out.append(f"  from APB ports                       {count(len(apb))}, sign-off FF median {signed(median(apb))}")
    return "\n".join(out) + "\n"


if __name__ == "__main__":
    sys.exit(main())
