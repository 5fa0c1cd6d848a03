#!/usr/bin/env python3
# ==============================================================================
# splice.py            Routed changed nets put into the held layout
# ==============================================================================
"""Usage: splice.py PATCH_NETS HELD_DEF SESSION_DEF OUT_DEF

The routing session turned every other net into special wiring, so only
the changed nets ('reroute' in PATCH_NETS) are taken from its DEF. Every
other line of the held DEF is copied unchanged.
"""

import sys


def net_entries(lines):
    """NETS entries by name: (first line index, last line index)."""
    entries = {}
    inside = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        elif inside and line.split()[:1] == ["-"]:
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            entries[line.split()[1]] = (first, index)
        index += 1
    return entries


def pins(lines):
    text = " ".join(lines)
    return sorted(text.split("+")[0].split("(")[1:])


def main():
    patch_nets, held_def, session_def, out_def = sys.argv[1:5]
    names = [line.split()[1] for line in open(patch_nets) if line.startswith("reroute ")]
    held = open(held_def).read().split("\n")
    session = open(session_def).read().split("\n")
    held_entries = net_entries(held)
    session_entries = net_entries(session)

    replace = {}
    for name in names:
        if name not in held_entries or name not in session_entries:
            raise SystemExit(f"splice: {name} is missing from a DEF")
        first, last = session_entries[name]
        routed = session[first:last + 1]
        if not any("+ ROUTED" in line for line in routed):
            raise SystemExit(f"splice: {name} has no wire in the session")
        start, end = held_entries[name]
        if pins(held[start:end + 1]) != pins(routed):
            raise SystemExit(f"splice: {name} has other pins in the session")
        replace[start] = (end, routed)

    output = []
    index = 0
    while index < len(held):
        if index in replace:
            end, routed = replace[index]
            output.extend(routed)
            index = end + 1
        else:
            output.append(held[index])
            index += 1
    with open(out_def, "w") as handle:
        handle.write("\n".join(output))
    print(f"splice: {len(replace)} nets routed in the session put into {out_def}")


if __name__ == "__main__":
    main()
