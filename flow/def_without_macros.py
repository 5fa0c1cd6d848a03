#!/usr/bin/env python3
# ==============================================================================
# def_without_macros.py  A routed DEF with its SRAM macros taken out
# ==============================================================================
"""Write a DEF without the components of the named masters or their pins.

A layout with other macros can't read its parent's DEF, whose components
name macros that the layout does not load. Without them the parent's
outline, pins, cells and nets read anywhere.

    def_without_macros.py ROUTED.def OUT.def MASTER...
"""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PIN_REFERENCE = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")


def main(source, target, masters):
    with open(source) as stream:
        lines = stream.readlines()

    # Components of the named masters, each entry up to its semicolon
    removed = set()
    kept = []
    section = None
    dropping = False
    count_line = None
    for line in lines:
        if line.startswith("COMPONENTS "):
            section = "components"
            count_line = len(kept)
        elif line.startswith("END COMPONENTS"):
            section = None
        elif section == "components":
            match = COMPONENT.match(line)
            if match:
                dropping = match.group(2) in masters
                if dropping:
                    removed.add(match.group(1))
            if dropping:
                if line.rstrip().endswith(";"):
                    dropping = False
                continue
        kept.append(line)
    if count_line is None:
        sys.exit(f"{source}: no COMPONENTS section")
    if not removed:
        sys.exit(f"{source}: no component of {' '.join(masters)}")
    total = int(kept[count_line].split()[1])
    kept[count_line] = f"COMPONENTS {total - len(removed)} ;\n"

    # Their pins in every net
    def drop(match):
        return "" if match.group(1) in removed else match.group(0)

    references = 0
    out = []
    section = None
    for line in kept:
        if line.startswith(("NETS ", "SPECIALNETS ")):
            section = "nets"
        elif line.startswith(("END NETS", "END SPECIALNETS")):
            section = None
        elif section == "nets" and "(" in line:
            new = PIN_REFERENCE.sub(drop, line)
            if new != line:
                references += 1
                line = new
        out.append(line)

    with open(target, "w") as stream:
        stream.writelines(out)
    print(f"wrote {target}: {len(removed)} macros of {' '.join(masters)} and their pins on {references} net lines taken out")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip().splitlines()[-1].strip())
    main(sys.argv[1], sys.argv[2], set(sys.argv[3:]))
