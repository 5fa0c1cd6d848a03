# ==============================================================================
# compare.py           Instance list against a sign-off run's counts
# ==============================================================================

import json
import re
import sys

FIGURES = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")


def main():
    listing, report = sys.argv[1:3]
    with open(listing) as handle:
        text = handle.read()
    with open(report) as handle:
        frozen = json.load(handle)["checks"]["frozen"]["figures"]

    failed = False
    for figure in FIGURES:
        match = re.search(r"^%s\s+(\d+)" % figure, text, re.M)
        if not match:
            sys.exit("compare: %s is missing from %s" % (figure, listing))
        if figure not in frozen:
            sys.exit("compare: %s is missing from the frozen check of %s" % (figure, report))
        ours = int(match.group(1))
        theirs = int(frozen[figure]["value"])
        status = "equal" if ours == theirs else "DIFFERENT"
        failed |= ours != theirs
        print("%-14s list %5d  sign-off %5d  %s" % (figure, ours, theirs, status))
    if failed:
        sys.exit("compare: the instance list and the sign-off's frozen check disagree")
    print("the instance list agrees with the sign-off's frozen check")


if __name__ == "__main__":
    main()
