#!/usr/bin/env python3
# ==============================================================================
# ir_map.py            Static IR drop map of a sign-off run
# ==============================================================================

import argparse
import csv
import json
import os
import re
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the static IR drop of each rail from a sign-off run.")
parser.add_argument("run", help="sign-off output folder of a run with the ir group")
parser.add_argument("picture", help="PNG to write")
parser.add_argument("summary", help="text summary to write")
parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros, for their outlines")
parser.add_argument("--nets", nargs="*", default=["VDD", "VSS"])
parser.add_argument("--bin", type=float, default=1.0, help="map resolution in um")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Die and macros
# ------------------------------------------------------------------------------
macro_sizes = {}
for path in args.lef:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                macro_sizes[master] = (float(words[1]), float(words[3]))

def_path = os.path.join(args.run, "layout", "final.def")
die = None
macros = []
units = 1000.0
component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
with open(def_path) as layout_file:
    for line in layout_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("END COMPONENTS"):
            break
        match = component.match(line)
        if match and match.group(2) in macro_sizes:
            width, height = macro_sizes[match.group(2)]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            macros.append((match.group(1), x, y, x + width, y + height))
if die is None:
    sys.exit(f"{def_path}: no DIEAREA")

# ------------------------------------------------------------------------------
# Drop per rail
# ------------------------------------------------------------------------------
# The supply is read from the solver's report of each net, and a ground
# net's drop is its own voltage.
def supply_of(net):
    path = os.path.join(args.run, "ir", f"{net}.log")
    if not os.path.exists(path):
        sys.exit(f"{path}: missing")
    with open(path) as log:
        for line in log:
            if line.startswith("Supply voltage"):
                return float(line.split(":")[1].split()[0])
    sys.exit(f"{net}: no supply voltage in its log")

supplies = {net: supply_of(net) for net in args.nets}
supply = max(supplies.values())
if supply <= 0:
    sys.exit("no power net among " + " ".join(args.nets))

rails = {}
for net in args.nets:
    path = os.path.join(args.run, "ir", f"{net}.voltage.csv")
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        sys.exit(f"{path}: missing or empty")
    names, xs, ys, volts = [], [], [], []
    with open(path) as table:
        for row in csv.DictReader(table):
            names.append(row["Instance"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    volts = np.array(volts)
    drop = (supplies[net] - volts if supplies[net] > 0 else volts) * 1000.0
    rails[net] = {"names": names, "x": np.array(xs), "y": np.array(ys), "drop": drop}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
def strip_of(x):
    for name, left, bottom, right, upper in macros:
        if left <= x <= right:
            return f"over {name}"
    west = max((macro for macro in macros if macro[3] < x), key=lambda macro: macro[3], default=None)
    east = min((macro for macro in macros if macro[1] > x), key=lambda macro: macro[1], default=None)
    return f"between {west[0] if west else 'west edge'} and {east[0] if east else 'east edge'}"

lines = [f"Static IR drop of {os.path.normpath(args.run)} at {supply:.3f} V", ""]
lines.append(f"{'Rail':<6}{'Worst mV':>10}{'Worst %':>9}{'Mean mV':>9}{'x um':>10}{'y um':>10}  Instance, place")
for net, rail in rails.items():
    worst = int(np.argmax(rail["drop"]))
    rail["worst"] = worst
    rail["percent"] = rail["drop"][worst] / 10.0 / supply
    lines.append(f"{net:<6}{rail['drop'][worst]:>10.2f}{rail['percent']:>9.2f}{rail['drop'].mean():>9.2f}"
                 f"{rail['x'][worst]:>10.3f}{rail['y'][worst]:>10.3f}  {rail['names'][worst]}, "
                 f"{strip_of(rail['x'][worst])}")

# The sign-off's own verdict lines, where the run wrote its report
report = os.path.join(args.run, "report.json")
if os.path.exists(report):
    with open(report) as handle:
        check = json.load(handle).get("checks", {}).get("ir", {})
    lines.append("")
    lines.append(f"Sign-off ir: {check.get('status', 'not run')}")
    lines.extend(f"  {item['name']}: {item['text']}" for item in check.get("items", []))
else:
    lines.append("")
    lines.append("Sign-off ir: no report.json in the run")
with open(args.summary, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# The rails stand side by side on one colour scale, with the scale below.
die_width = die[2] - die[0]
die_height = die[3] - die[1]
gap = 0.08 * die_width
scale_top = -0.06 * die_height
scale_height = 0.04 * die_height
full_scale = max(float(rail["drop"].max()) for rail in rails.values())

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.show_layout(layout, False)
view.clear_layers()
for layer, colour in ((outline_layer, 0x000000), (macro_layer, 0x606060)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

colours = [(0.0, 0x20207f), (0.25, 0x2060ff), (0.5, 0x20d0a0), (0.75, 0xffe020), (1.0, 0xe02020)]

def heat_image(values, origin, step, low, high):
    rows, columns = values.shape
    image = lay.Image(columns, rows, np.nan_to_num(values).flatten().tolist())
    for row, column in zip(*np.nonzero(np.isnan(values))):
        image.set_mask(int(column), int(row), False)
    image.trans = db.DCplxTrans(step, 0, False, db.DVector(*origin))
    mapping = image.data_mapping
    mapping.clear_colormap()
    for position, colour in colours:
        mapping.add_colormap_entry(position, colour)
    image.data_mapping = mapping
    image.min_value = low
    image.max_value = high
    view.insert_image(image)

def label(x, y, text, target=None):
    note = lay.Annotation()
    note.p1 = db.DPoint(x, y)
    note.p2 = target if target else db.DPoint(x, y)
    note.style = lay.Annotation.StyleArrowEnd if target else lay.Annotation.StyleLine
    note.outline = lay.Annotation.OutlineDiag
    note.fmt = text
    note.main_position = lay.Annotation.PositionP1
    view.insert_annotation(note)

step = args.bin
columns = int(np.ceil(die_width / step))
rows = int(np.ceil(die_height / step))
for index, (net, rail) in enumerate(rails.items()):
    offset = index * (die_width + gap)
    column = np.clip(((rail["x"] - die[0]) / step).astype(int), 0, columns - 1)
    row = np.clip(((rail["y"] - die[1]) / step).astype(int), 0, rows - 1)
    flat = np.full(rows * columns, -np.inf)
    np.maximum.at(flat, row * columns + column, rail["drop"])
    grid = np.where(np.isinf(flat), np.nan, flat).reshape(rows, columns)
    heat_image(grid, (offset + die[0], die[1]), step, 0.0, full_scale)

    top.shapes(outline_layer).insert(db.DBox(offset + die[0], die[1], offset + die[2], die[3]))
    for name, left, bottom, right, upper in macros:
        top.shapes(macro_layer).insert(db.DBox(offset + left, bottom, offset + right, upper))

    worst = rail["worst"]
    point = db.DPoint(offset + rail["x"][worst], rail["y"][worst])
    label(point.x + 0.12 * die_width, point.y + 0.1 * die_height,
          f"{net} worst {rail['drop'][worst]:.2f} mV ({rail['percent']:.2f} %)", point)
    label(offset + die[0], die[3] + 0.03 * die_height, f"{net}")

ramp_width = len(rails) * die_width + (len(rails) - 1) * gap
ramp_step = ramp_width / 256
ramp = np.tile(np.linspace(0.0, full_scale, 256), (max(1, round(scale_height / ramp_step)), 1))
heat_image(ramp, (die[0], scale_top - ramp.shape[0] * ramp_step), ramp_step, 0.0, full_scale)
top.shapes(outline_layer).insert(db.DBox(die[0], scale_top - ramp.shape[0] * ramp_step, die[0] + ramp_width, scale_top))
label(die[0], scale_top - 2.2 * scale_height, "0 mV")
label(die[0] + ramp_width - 0.12 * die_width, scale_top - 2.2 * scale_height, f"{full_scale:.2f} mV")

view.max_hier()
view.zoom_box(db.DBox(die[0] - 0.03 * die_width, scale_top - 3.5 * scale_height,
                      die[0] + ramp_width + 0.03 * die_width, die[3] + 0.1 * die_height))
view.save_image(args.picture, 1800, int(1800 * (die_height * 1.25) / (ramp_width * 1.06)))
print(f"wrote {args.picture} and {args.summary}")
