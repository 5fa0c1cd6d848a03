# ==============================================================================
# instances.py         Cells the ECO added, removed, resized or moved
# ==============================================================================

import re
import sys

FILL_MASTERS = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|LOCKED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_components(path):
    """Name to (master, x, y, orientation) from a DEF's COMPONENTS, in microns."""
    units = 1000
    cells = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        units = int(match.group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    body = text[text.index(";", start) + 1:end]
    for entry in body.split(";\n"):
        match = COMPONENT.match(entry + ";")
        if not match:
            continue
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        x = y = None
        orient = ""
        if place:
            x = int(place.group(2)) / units
            y = int(place.group(3)) / units
            orient = place.group(4)
        cells[name.replace("\\", "")] = (master, x, y, orient)
    return cells


def main():
    closed_def, eco_def, output = sys.argv[1:4]
    closed = read_components(closed_def)
    eco = read_components(eco_def)

    rows = []
    counts = {"added": 0, "removed": 0, "resized": 0, "moved": 0}
    fill = {"added": 0, "removed": 0}
    for name in sorted(set(closed) | set(eco)):
        before = closed.get(name)
        after = eco.get(name)
        if before is None or after is None:
            kind = "added" if before is None else "removed"
            master, x, y, orient = after or before
            if FILL_MASTERS.match(master):
                fill[kind] += 1
                continue
            counts[kind] += 1
            rows.append((kind, name, master, "", x, y))
            continue
        if before[0] != after[0]:
            counts["resized"] += 1
            rows.append(("resized", name, after[0], before[0], after[1], after[2]))
        if before[1:] != after[1:]:
            counts["moved"] += 1
            rows.append(("moved", name, after[0], "from %.3f %.3f" % (before[1], before[2]), after[1], after[2]))

    with open(output, "w") as handle:
        handle.write("# %s against %s\n" % (eco_def, closed_def))
        handle.write("%-8s %-48s %-26s %-26s %9s %9s\n" % ("change", "instance", "cell", "before", "x um", "y um"))
        for kind, name, master, before, x, y in rows:
            handle.write("%-8s %-48s %-26s %-26s %9.3f %9.3f\n" % (kind, name, master, before, x, y))
        handle.write("\n")
        handle.write("fill cells added %d, removed %d (not counted below)\n" % (fill["added"], fill["removed"]))
        for kind in ("added", "removed", "resized", "moved"):
            handle.write("cells_%-8s %6d\n" % (kind, counts[kind]))


if __name__ == "__main__":
    main()
