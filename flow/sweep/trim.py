#!/usr/bin/env python3
# ==============================================================================
# trim.py              Wire branches to moved pins taken off
# ==============================================================================
"""Usage: trim.py PATCH_NETS IN_DEF OUT_DEF LEF...

For each 'trim NET INSTANCE PIN' line of PATCH_NETS, the wire of NET loses
the branch that reaches the pin, which has left the net. The rest of the
wire is kept as it is, so the layers it uses stay unchanged.
"""

import re
import sys

ORIENTS = {"N", "S", "FN", "FS", "W", "E", "FW", "FE"}


# ------------------------------------------------------------------------------
# Library
# ------------------------------------------------------------------------------
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], [])
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and layer is not None:
                pin.append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] != "PORT":
                pin = None
                layer = None
    return macros


def pin_rects(component, pin, macros, dbu):
    master, (ox, oy), orient = component
    macro = macros[master]
    width, height = macro["size"]
    rects = []
    for layer, (x1, y1, x2, y2) in macro["pins"][pin]:
        corners = []
        for x, y in ((x1, y1), (x2, y2)):
            if orient == "N":
                tx, ty = x, y
            elif orient == "S":
                tx, ty = width - x, height - y
            elif orient == "FN":
                tx, ty = width - x, y
            elif orient == "FS":
                tx, ty = x, height - y
            else:
                raise SystemExit(f"trim: orientation {orient} is not handled")
            corners.append((ox + round(tx * dbu), oy + round(ty * dbu)))
        (ax, ay), (bx, by) = corners
        rects.append((layer, (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))))
    return rects


# ------------------------------------------------------------------------------
# Wire statements
# ------------------------------------------------------------------------------
def parse_statement(text):
    """One ROUTED or NEW statement: layer, points, patch rect and via."""
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    layer = tokens[0]
    points, rect, via = [], None, None
    index = 1
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "TAPER":
            index += 1
        elif token == "RECT":
            values = tokens[index + 2:index + 6]
            rect = tuple(int(value) for value in values)
            index += 7
        elif token == "(":
            values = tokens[index + 1:tokens.index(")", index)]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if len(values) > 2:
                raise SystemExit(f"trim: point extension in '{text}' is not handled")
            last = (x, y)
            points.append(last)
            index += len(values) + 2
        else:
            via = token
            index += 1
    return {"layer": layer, "points": points, "rect": rect, "via": via, "text": text}


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def via_layers(name):
    match = re.match(r"VIA(\d)(\d)", name)
    if not match:
        raise SystemExit(f"trim: via {name} is not handled")
    return int(match.group(1)), int(match.group(2))


def geometry(element):
    """Shapes of an element by metal number: segments, points and rects."""
    shapes = {}
    metal = layer_number(element["layer"])
    points = element["points"]
    if element["rect"] is not None:
        x, y = points[0]
        dx1, dy1, dx2, dy2 = element["rect"]
        shapes.setdefault(metal, []).append(("rect", (x + dx1, y + dy1, x + dx2, y + dy2), (x, y)))
    elif len(points) >= 2:
        for start, end in zip(points, points[1:]):
            shapes.setdefault(metal, []).append(("segment", start, end))
    if element["via"] is not None:
        bottom, top = via_layers(element["via"])
        for level in (bottom, top):
            shapes.setdefault(level, []).append(("point", points[-1]))
    elif len(points) == 1 and element["rect"] is None:
        shapes.setdefault(metal, []).append(("point", points[0]))
    return shapes


def on_segment(point, start, end):
    (x, y), (x1, y1), (x2, y2) = point, start, end
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) \
        and (x1 == x2 or y1 == y2)


def segments_touch(a, b):
    if any(on_segment(point, *b) for point in a) or any(on_segment(point, *a) for point in b):
        return True
    (ax1, ay1), (ax2, ay2) = a
    (bx1, by1), (bx2, by2) = b
    if ax1 == ax2 and by1 == by2:
        return min(ay1, ay2) <= by1 <= max(ay1, ay2) and min(bx1, bx2) <= ax1 <= max(bx1, bx2)
    if ay1 == ay2 and bx1 == bx2:
        return min(by1, by2) <= ay1 <= max(by1, by2) and min(ax1, ax2) <= bx1 <= max(ax1, ax2)
    return False


def shape_points(shape):
    kind = shape[0]
    if kind == "segment":
        return [shape[1], shape[2]]
    if kind == "rect":
        return [shape[2]]
    return [shape[1]]


def shapes_touch(a, b):
    if a[0] == "segment" and b[0] == "segment":
        return segments_touch((a[1], a[2]), (b[1], b[2]))
    if a[0] == "segment":
        return any(on_segment(point, a[1], a[2]) for point in shape_points(b))
    if b[0] == "segment":
        return any(on_segment(point, b[1], b[2]) for point in shape_points(a))
    return bool(set(shape_points(a)) & set(shape_points(b)))


def touches_rect(shape, rect):
    x1, y1, x2, y2 = rect
    if shape[0] == "segment":
        (sx1, sy1), (sx2, sy2) = shape[1], shape[2]
        return min(sx1, sx2) <= x2 and max(sx1, sx2) >= x1 and min(sy1, sy2) <= y2 and max(sy1, sy2) >= y1
    if shape[0] == "rect":
        rx1, ry1, rx2, ry2 = shape[1]
        return rx1 <= x2 and rx2 >= x1 and ry1 <= y2 and ry2 >= y1
    x, y = shape[1]
    return x1 <= x <= x2 and y1 <= y <= y2


def touches_pin(element, rects):
    shapes = geometry(element)
    for layer, rect in rects:
        metal = layer_number(layer)
        if metal is None:
            continue
        for shape in shapes.get(metal, []):
            if touches_rect(shape, rect):
                return True
    return False


def contacts(index, others, elements, shapes):
    """Points of the element's metal that other elements touch, by metal."""
    found = {}
    for metal, mine in shapes[index].items():
        for other in others:
            for theirs in shapes[other].get(metal, []):
                for a in mine:
                    if shapes_touch(a, theirs):
                        found.setdefault(metal, []).append(theirs)
    return found


def dangling(index, kept_neighbours, elements, shapes, pin_rects_kept):
    """A via with nothing on one of its metals, or a wire whose neighbours
    all meet it at one point, hangs off the net."""
    element = elements[index]
    if touches_pin(element, pin_rects_kept):
        return False
    touching = contacts(index, kept_neighbours, elements, shapes)
    if element["via"] is not None and len(element["points"]) == 1:
        bottom, top = via_layers(element["via"])
        return bottom not in touching or top not in touching
    points = set()
    for metal, theirs in touching.items():
        for shape in theirs:
            for point in shape_points(shape):
                if any(s[0] == "segment" and on_segment(point, s[1], s[2]) for s in shapes[index].get(metal, [])):
                    points.add(point)
            if shape[0] == "segment":
                for mine in shapes[index].get(metal, []):
                    if mine[0] == "segment":
                        for point in (mine[1], mine[2]):
                            if on_segment(point, shape[1], shape[2]):
                                points.add(point)
    return len(points) <= 1


# ------------------------------------------------------------------------------
# Trim one net
# ------------------------------------------------------------------------------
def trim_net(name, statements, moved, remaining, components, macros, dbu):
    if len(remaining) < 2:
        return [], len(statements)
    elements = [parse_statement(text) for text in statements]
    shapes = [geometry(element) for element in elements]
    count = len(elements)
    neighbours = [set() for _ in range(count)]
    for i in range(count):
        for j in range(i + 1, count):
            for metal, mine in shapes[i].items():
                theirs = shapes[j].get(metal, [])
                if any(shapes_touch(a, b) for a in mine for b in theirs):
                    neighbours[i].add(j)
                    neighbours[j].add(i)
                    break

    def is_patch(index):
        return elements[index]["rect"] is not None

    moved_rects = [rect for instance, pin in moved for rect in pin_rects(components[instance], pin, macros, dbu)]
    kept_rects = [rect for instance, pin in remaining for rect in pin_rects(components[instance], pin, macros, dbu)]
    start = [i for i in range(count) if touches_pin(elements[i], moved_rects)]
    if not start:
        raise SystemExit(f"trim: no wire of {name} reaches its moved pins")

    removed = set()
    queue = []
    for index in start:
        if touches_pin(elements[index], kept_rects):
            raise SystemExit(f"trim: a wire of {name} touches both a moved and a kept pin")
        removed.add(index)
        queue.extend(neighbours[index])
    while queue:
        index = queue.pop()
        if index in removed:
            continue
        left = [n for n in neighbours[index] if n not in removed]
        if is_patch(index):
            if not [n for n in left if not is_patch(n)]:
                removed.add(index)
            continue
        left = [n for n in left if not is_patch(n)]
        if dangling(index, left, elements, shapes, kept_rects):
            removed.add(index)
            queue.extend(neighbours[index])

    # What is left must be one piece that reaches every kept pin
    kept = [i for i in range(count) if i not in removed]
    if kept:
        seen = {kept[0]}
        stack = [kept[0]]
        while stack:
            index = stack.pop()
            for other in neighbours[index]:
                if other not in removed and other not in seen:
                    seen.add(other)
                    stack.append(other)
        if len(seen) != len(kept):
            raise SystemExit(f"trim: the wire of {name} falls apart")
        for index in kept:
            left = [n for n in neighbours[index] if n not in removed and not is_patch(n)]
            if not is_patch(index) and dangling(index, left, elements, shapes, kept_rects):
                raise SystemExit(f"trim: the wire of {name} keeps a dead end: {elements[index]['text']}")
        for instance, pin in remaining:
            rects = pin_rects(components[instance], pin, macros, dbu)
            if not any(touches_pin(elements[i], rects) for i in kept):
                raise SystemExit(f"trim: the wire of {name} no longer reaches {instance} {pin}")
    elif len(remaining) > 1:
        raise SystemExit(f"trim: {name} would lose all its wire")
    return kept, len(removed)


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def split_net(lines):
    """Header lines (pins) and the wire lines of one NETS entry, one
    statement a line."""
    for index, line in enumerate(lines):
        if line.strip().startswith("+ ROUTED"):
            return lines[:index], lines[index:]
    return lines, []


def statement_of(line):
    text = line.strip().rstrip(";").strip()
    for keyword in ("+ ROUTED", "NEW"):
        if text.startswith(keyword):
            return text[len(keyword):].strip()
    raise SystemExit(f"trim: unread wire line '{line.strip()}'")


def pins_of(head):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])


def main():
    patch_nets, in_def, out_def = sys.argv[1:4]
    macros = read_lefs(sys.argv[4:])
    moved = {}
    for line in open(patch_nets):
        words = line.split()
        if words and words[0] == "trim":
            moved.setdefault(words[1], []).append((words[2], words[3]))

    lines = open(in_def).read().split("\n")
    dbu = 1000
    components = {}
    section = None
    for line in lines:
        words = line.split()
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(words[3])
        if line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            section = None
        elif section == "components" and words[:1] == ["-"] and ("PLACED" in words or "FIXED" in words):
            marker = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            components[words[1]] = (words[2], (int(words[marker + 2]), int(words[marker + 3])), words[marker + 5])

    output = []
    trimmed = {}
    index = 0
    in_nets = False
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        words = line.split()
        if in_nets and words[:1] == ["-"] and words[1] in moved:
            entry = [line]
            while not entry[-1].rstrip().endswith(";"):
                index += 1
                entry.append(lines[index])
            name = words[1]
            head, wire = split_net(entry)
            statements = [statement_of(line) for line in wire]
            remaining = pins_of(" ".join(head))
            kept, removed = trim_net(name, statements, moved[name], remaining, components, macros, dbu)
            trimmed[name] = (len(statements), removed)
            body = head + [wire[i] for i in kept]
            body[-1] = body[-1].rstrip().rstrip(";").rstrip()
            if kept and not body[len(head)].strip().startswith("+ ROUTED"):
                body[len(head)] = body[len(head)].replace("NEW", "+ ROUTED", 1)
            body[-1] += " ;"
            output.extend(body)
        else:
            output.append(line)
        index += 1

    missing = set(moved) - set(trimmed)
    if missing:
        raise SystemExit(f"trim: nets not found: {' '.join(sorted(missing))}")
    with open(out_def, "w") as handle:
        handle.write("\n".join(output))
    for name, (before, removed) in sorted(trimmed.items()):
        print(f"trim {name:28s} {removed:3d} of {before:3d} wire statements taken off")


if __name__ == "__main__":
    main()
