#!/usr/bin/env python3
# ==============================================================================
# instances.py         Spares taken into service and nets rerouted
# ==============================================================================
"""Usage: instances.py START_DEF FINAL_DEF PATCH_TABLE OUTPUT MAX_SPARES MAX_NETS

Compares the change's layout with the grade's released one. It fails if a
cell was added, removed, moved or resized, if a cell outside the patch
table changed its connections, or if more spares or nets changed than the
change's goals allow.
"""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|LOCKED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def section(text, name):
    start = text.index("\n%s " % name)
    end = text.index("END %s" % name, start)
    return text[text.index(";", start) + 1:end]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    cells = {}
    for entry in section(text, "COMPONENTS").split(";\n"):
        match = COMPONENT.match(entry + ";")
        if match:
            name, master, rest = match.groups()
            place = PLACE.search(rest)
            cells[name.replace("\\", "")] = (master, place.groups()[1:] if place else None)
    nets = {}
    for entry in section(text, "NETS").split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1].replace("\\", "")
        head, _, wire = entry.partition("+ ROUTED")
        pins = sorted(tuple(pair.split()) for pair in re.findall(r"\(\s*(\S+\s+\S+)\s*\)", head.split("+")[0]))
        nets[name] = (pins, " ".join(wire.split()))
    return cells, nets, units


def wire_length(wire, units):
    """Centre-line length in microns by metal layer."""
    lengths = {}
    for statement in re.split(r"\bNEW\b", wire):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        layer = tokens[0]
        points, last = [], None
        index = 1
        while index < len(tokens):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) >= 2 and tokens[index - 1] != "RECT":
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    last = (x, y)
                    points.append(last)
                index = close + 1
            else:
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[layer] = lengths.get(layer, 0.0) + (abs(x2 - x1) + abs(y2 - y1)) / units
    return lengths


def main():
    start_def, final_def, table, output = sys.argv[1:5]
    max_spares, max_nets = int(sys.argv[5]), int(sys.argv[6])
    start_cells, start_nets, units = read_def(start_def)
    final_cells, final_nets, _ = read_def(final_def)

    patched = {}
    for line in open(table):
        words = line.split()
        if len(words) == 3 and not words[0].startswith("#"):
            patched.setdefault(words[0].replace("\\", ""), []).append((words[1], words[2]))

    faults = []
    for name in sorted(set(start_cells) | set(final_cells)):
        before, after = start_cells.get(name), final_cells.get(name)
        if before is None:
            faults.append("cell added: %s" % name)
        elif after is None:
            faults.append("cell removed: %s" % name)
        elif before[0] != after[0]:
            faults.append("cell resized: %s %s -> %s" % (name, before[0], after[0]))
        elif before[1] != after[1]:
            faults.append("cell moved: %s" % name)

    # Pins whose net changed, by instance
    def pin_nets(nets):
        found = {}
        for net, (pins, _) in nets.items():
            for instance, pin in pins:
                found[(instance.replace("\\", ""), pin)] = net
        return found

    before_pins, after_pins = pin_nets(start_nets), pin_nets(final_nets)
    moved = sorted(key for key in set(before_pins) | set(after_pins) if before_pins.get(key) != after_pins.get(key))
    for instance, pin in moved:
        if instance not in patched:
            faults.append("pin moved outside the patch table: %s/%s" % (instance, pin))

    rerouted = sorted(name for name in set(start_nets) | set(final_nets) if start_nets.get(name) != final_nets.get(name))
    spares = sorted({instance for instance, _ in moved if instance.startswith("spare_")})

    lines = ["# %s against %s" % (final_def, start_def), "", "Spares taken into service"]
    lines.append("%-28s %-22s %9s %9s  %s" % ("instance", "cell", "x um", "y um", "pins"))
    for name in spares:
        master, place = final_cells[name]
        x, y = (int(place[0]) / units, int(place[1]) / units)
        pins = " ".join("%s=%s" % (pin, after_pins.get((name, pin), "-")) for pin, _ in patched[name])
        lines.append("%-28s %-22s %9.3f %9.3f  %s" % (name, master, x, y, pins))
    lines += ["", "Nets rerouted (wire length by layer, um, before -> after)"]
    for name in rerouted:
        before = wire_length(start_nets[name][1], units) if name in start_nets else {}
        after = wire_length(final_nets[name][1], units) if name in final_nets else {}
        layers = sorted(set(before) | set(after))
        text = " ".join("%s %.1f->%.1f" % (layer, before.get(layer, 0.0), after.get(layer, 0.0)) for layer in layers)
        kind = "new" if name not in start_nets else "changed"
        lines.append("%-36s %-7s %s" % (name, kind, text))
    lines += ["", "Faults"] + (["  " + fault for fault in faults] or ["  none"])
    lines += ["",
              "spares in service %d (goal at most %d)" % (len(spares), max_spares),
              "nets rerouted     %d (goal at most %d)" % (len(rerouted), max_nets),
              "pins moved        %d" % len(moved),
              "cells added, removed, resized or moved %d (goal 0)" % len([f for f in faults if f.startswith("cell")])]
    open(output, "w").write("\n".join(lines) + "\n")

    if len(spares) > max_spares:
        faults.append("more spares than the goal")
    if len(rerouted) > max_nets:
        faults.append("more nets rerouted than the goal")
    if faults:
        for fault in faults:
            print("FAIL  " + fault)
        sys.exit(1)
    print("PASS  %d spares, %d nets rerouted, no cell added, removed, resized or moved" % (len(spares), len(rerouted)))


if __name__ == "__main__":
    main()
