#!/usr/bin/env python3
# ==============================================================================
# release_excerpt.py   Verdict lines of a make signoff log
# ==============================================================================
"""Keeps each heading of a make signoff log with the verdict lines under it,
and stops if a heading has none.

usage: release_excerpt.py LOG TITLE > EXCERPT
"""

import re
import sys

VERDICT = re.compile(
    r"^(SIGNOFF \w+|PASS |FAIL |ERROR |check-[a-z-]+ (PASS|FAIL)|signed off|not signed off|"
    r"every own check|all floorplan checks|the instance list|the sweep bench|lir_tb: sweep, one idle slot)"
)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    path, title = sys.argv[1], sys.argv[2]
    sections, heading = [], None
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("=== "):
                heading = [line, []]
                sections.append(heading)
            elif heading is not None and VERDICT.match(line):
                heading[1].append(line)
            elif re.match(r"^(signed off|not signed off)", line):
                sections.append(["=== make signoff", [line]])
    if not sections:
        sys.exit(f"release_excerpt: {path} has no headings")
    empty = [name for name, lines in sections if not lines]
    if empty:
        sys.exit("release_excerpt: no verdict line under " + "; ".join(empty))
    print(f"== {title}")
    for name, lines in sections:
        print(name)
        for line in lines:
            print(line)


if __name__ == "__main__":
    main()
