#!/usr/bin/env python3
# ==============================================================================
# macro_power_map.py   SRAM macro power of two sign-off runs
# ==============================================================================

import argparse
import json
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the power of each SRAM macro in two sign-off runs side by side.")
parser.add_argument("run_a", help="sign-off output folder of the first database")
parser.add_argument("run_b", help="sign-off output folder of the second database")
parser.add_argument("picture", help="PNG to write")
parser.add_argument("summary", help="text summary to write")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros, for their outlines")
args = parser.parse_args()


def fail(message):
    sys.exit(f"macro_power_map: {message}")


def opened(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    return open(path)


# ------------------------------------------------------------------------------
# Macro outlines
# ------------------------------------------------------------------------------
macro_sizes = {}
for path in args.lef:
    master = None
    with opened(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                macro_sizes[master] = (float(words[1]), float(words[3]))
if not macro_sizes:
    fail("no SIZE in " + " ".join(args.lef))

# ------------------------------------------------------------------------------
# One run: name, power, die, macros
# ------------------------------------------------------------------------------
component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_layout(run):
    path = os.path.join(run, "layout", "final.def")
    die = None
    macros = {}
    units = 1000.0
    with opened(path) as layout_file:
        for line in layout_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("END COMPONENTS"):
                break
            match = component.match(line)
            if match and match.group(2) in macro_sizes:
                width, height = macro_sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                macros[match.group(1)] = (match.group(2), x, y, x + width, y + height)
    if die is None:
        fail(f"{path}: no DIEAREA")
    if not macros:
        fail(f"{path}: no component of " + " ".join(sorted(macro_sizes)))
    return die, macros


# Every line is parsed, so a table cut short or damaged anywhere fails here
# and not as a quietly missing macro.
def read_power(run, wanted):
    path = os.path.join(run, "power", "instances.tsv")
    power = {}
    with opened(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            fail(f"{path}: header has no instance and total_w columns")
        name_column = header.index("instance")
        total_column = header.index("total_w")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not line.endswith("\n"):
                fail(f"{path}:{number}: unreadable line: {line.strip()[:80]!r}")
            try:
                total = float(fields[total_column])
            except ValueError:
                fail(f"{path}:{number}: unreadable power {fields[total_column]!r}")
            if fields[name_column] in wanted:
                power[fields[name_column]] = total * 1000.0
    missing = sorted(set(wanted) - set(power))
    if missing:
        fail(f"{path}: no power for {len(missing)} macros: " + " ".join(missing))
    return power


def read_run(run):
    with opened(os.path.join(run, "report.json")) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{run}/report.json: {error}")
    name = report.get("name")
    total = report.get("figures", {}).get("power_mw")
    if not name or total is None:
        fail(f"{run}/report.json: no name or power_mw")
    die, macros = read_layout(run)
    return {"run": os.path.normpath(run), "name": name, "power_mw": float(total), "die": die,
            "macros": macros, "power": read_power(run, macros)}


runs = [read_run(args.run_a), read_run(args.run_b)]
if set(runs[0]["macros"]) != set(runs[1]["macros"]):
    fail("the two layouts hold different macros: "
         + " ".join(sorted(set(runs[0]["macros"]) ^ set(runs[1]["macros"]))))

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
names = sorted(runs[0]["macros"])
first, second = runs
lines = [f"SRAM macro power, A: {first['name']} ({first['run']}), B: {second['name']} ({second['run']})", ""]
lines.append(f"{'Macro':<30}{'Master':<20}{'A mW':>9}{'B mW':>9}{'B - A mW':>10}")
for name in names:
    power_a = first["power"][name]
    power_b = second["power"][name]
    lines.append(f"{name:<30}{first['macros'][name][0]:<20}{power_a:>9.3f}{power_b:>9.3f}{power_b - power_a:>10.3f}")
macro_a = sum(first["power"].values())
macro_b = sum(second["power"].values())
lines.append(f"{f'All {len(names)} macros':<50}{macro_a:>9.3f}{macro_b:>9.3f}{macro_b - macro_a:>10.3f}")
lines.append(f"{'Block, power_mw of report.json':<50}{first['power_mw']:>9.3f}{second['power_mw']:>9.3f}"
             f"{second['power_mw'] - first['power_mw']:>10.3f}")
with open(args.summary, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# Both runs stand side by side on one colour scale from zero, with the scale
# below. The macro labels are polygons sized to the macro, as the view's own
# font has one size in pixels. Titles and the scale use that font, because
# the polygon font has no lower case.
die = first["die"]
die_width = max(run["die"][2] - run["die"][0] for run in runs)
die_height = max(run["die"][3] - run["die"][1] for run in runs)
gap = 0.08 * die_width
full_scale = max(max(run["power"].values()) for run in runs)
if full_scale <= 0:
    fail("every macro draws zero power")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("macro_power_map")
outline_layer = layout.layer(1, 0)
frame_layer = layout.layer(2, 0)
dark_text_layer = layout.layer(3, 0)
light_text_layer = layout.layer(4, 0)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-font-size", "4")
view.show_layout(layout, False)
view.clear_layers()
# Dither pattern 1 draws a frame only, 0 a solid fill.
for layer, colour, pattern, width in ((outline_layer, 0x000000, 1, 2), (frame_layer, 0x303030, 1, 1),
                                      (dark_text_layer, 0x000000, 0, 0), (light_text_layer, 0xffffff, 0, 0)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

# The map interpolates in hue, so every colour keeps a hue between red and
# yellow to avoid a pass through green and blue.
colours = [(0.0, 0xfff7d0), (0.25, 0xfed976), (0.5, 0xfd8d3c), (0.75, 0xe31a00), (1.0, 0x800000)]


def colour_at(position):
    for (low, low_colour), (high, high_colour) in zip(colours, colours[1:]):
        if position <= high:
            share = (position - low) / (high - low)
            channels = [((low_colour >> shift) & 255) * (1 - share) + ((high_colour >> shift) & 255) * share
                        for shift in (16, 8, 0)]
            return channels
    return [(colours[-1][1] >> shift) & 255 for shift in (16, 8, 0)]


def fill(box, values, columns, rows):
    image = lay.Image(columns, rows, values)
    centre = box.center()
    image.matrix = db.Matrix3d(box.width() / columns, 0, centre.x, 0, box.height() / rows, centre.y, 0, 0, 1)
    mapping = image.data_mapping
    mapping.clear_colormap()
    for position, colour in colours:
        mapping.add_colormap_entry(position, colour)
    image.data_mapping = mapping
    image.min_value = 0.0
    image.max_value = full_scale
    view.insert_image(image)


generator = db.TextGenerator.default_generator()


def number(layer, value, box):
    region = generator.text(f"{value:.2f}", layout.dbu, 1.0)
    size = 0.8 * box.width() / (region.bbox().width() * layout.dbu)
    region = generator.text(f"{value:.2f}", layout.dbu, size)
    centre = region.bbox().center()
    region.move(round(box.center().x / layout.dbu) - centre.x, round(box.center().y / layout.dbu) - centre.y)
    top.shapes(layer).insert(region)


# A label aligns to the right or centre only on a line of some length, so
# each label stands on a stub of 1 nm.
def label(x, y, text, align=lay.Annotation.AlignLeft):
    note = lay.Annotation()
    note.p1 = db.DPoint(x, y)
    note.p2 = db.DPoint(x + 0.001, y)
    note.style = lay.Annotation.StyleLine
    note.outline = lay.Annotation.OutlineDiag
    note.fmt = text
    note.main_position = lay.Annotation.PositionP2 if align == lay.Annotation.AlignRight else lay.Annotation.PositionP1
    note.main_xalign = align
    view.insert_annotation(note)


for index, run in enumerate(runs):
    offset = index * (die_width + gap) - run["die"][0]
    left, bottom, right, upper = run["die"]
    top.shapes(outline_layer).insert(db.DBox(offset + left, bottom, offset + right, upper))
    label(offset + left, upper + 0.1 * die_height, f"{run['name']}   {run['power_mw']:.2f} mW   ({run['run']})")

    for name in names:
        master, macro_left, macro_bottom, macro_right, macro_upper = run["macros"][name]
        box = db.DBox(offset + macro_left, macro_bottom, offset + macro_right, macro_upper)
        power = run["power"][name]
        fill(box, [power], 1, 1)
        top.shapes(frame_layer).insert(box)
        red, green, blue = colour_at(power / full_scale)
        layer = dark_text_layer if 0.3 * red + 0.59 * green + 0.11 * blue > 110 else light_text_layer
        number(layer, power, box)

ramp_width = 2 * die_width + gap
ramp_height = 0.05 * die_height
ramp_top = die[1] - 0.06 * die_height
ramp = db.DBox(die[0], ramp_top - ramp_height, die[0] + ramp_width, ramp_top)
fill(ramp, [full_scale * step / 255 for step in range(256)], 256, 1)
top.shapes(outline_layer).insert(ramp)
scale_text = ramp.bottom - 0.015 * die_height
label(ramp.left, scale_text, "0 mW")
label(ramp.center().x, scale_text, "total power of each SRAM macro, mW", lay.Annotation.AlignCenter)
label(ramp.right, scale_text, f"{full_scale:.2f} mW", lay.Annotation.AlignRight)

view.max_hier()
picture_box = db.DBox(die[0] - 0.03 * die_width, scale_text - 0.07 * die_height,
                      die[0] + ramp_width + 0.03 * die_width, die[3] + 0.12 * die_height)
view.zoom_box(picture_box)
picture_width = 1800
view.save_image(args.picture, picture_width, round(picture_width * picture_box.height() / picture_box.width()))
print(f"wrote {args.picture} and {args.summary}")
