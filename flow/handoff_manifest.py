#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py  Hashes, sizes and origin of the hand-off views
# ==============================================================================

import argparse
import hashlib
import json
import os
import subprocess
import sys

ROLES = {
    "lir.gds":        "layout of the routed block, SRAM macros as empty cells",
    "lir.lef":        "abstract with pins and obstructions",
    "lir.v":          "netlist without physical-only cells, for simulation and timing",
    "lir_physical.v": "netlist with fillers, taps and supply connections, for LVS",
    "lir_ss.spef":    "parasitics for the slow corner (the kit's one nominal extraction)",
    "lir_tt.spef":    "parasitics for the typical corner (the kit's one nominal extraction)",
    "lir_ff.spef":    "parasitics for the fast corner (the kit's one nominal extraction)",
    "lir_ss.lib":     "timing view of functional mode at SS, 0.63 V, 100 C",
    "lir_tt.lib":     "timing view of functional mode at TT, 0.70 V, 25 C",
    "lir_ff.lib":     "timing view of functional mode at FF, 0.77 V, 0 C",
    "lir_func.sdc":   "constraints of functional mode",
    "lir_shift.sdc":  "constraints of scan shift mode",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def described(path):
    return {"path": path, "sha256": sha256(path), "bytes": os.path.getsize(path)}


parser = argparse.ArgumentParser(description="Write MANIFEST.json of a hand-off folder.")
parser.add_argument("--build", required=True, help="build folder the views come from")
parser.add_argument("--start", help="database that an ECO started from")
parser.add_argument("folder")
parser.add_argument("views", nargs="+")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Stale files
# ------------------------------------------------------------------------------
# The folder belongs to make, so a file that no rule writes any more is
# removed rather than handed off unlisted.
for name in sorted(set(os.listdir(args.folder)) - set(args.views) - {"MANIFEST.json"}):
    os.remove(os.path.join(args.folder, name))
    print(f"removed stale {name}")

# ------------------------------------------------------------------------------
# Origin
# ------------------------------------------------------------------------------
commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True,
                        text=True, check=True).stdout.strip()
manifest = {
    "design": "lir",
    "commit": commit,
    "build": args.build,
    "database": described(os.path.join(args.build, "final", "lir.def")),
}
if args.start:
    manifest["start"] = described(args.start)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
manifest["files"] = []
for name in args.views:
    path = os.path.join(args.folder, name)
    if not os.path.isfile(path):
        sys.exit(f"{path} is missing")
    entry = {"name": name, "sha256": sha256(path), "bytes": os.path.getsize(path)}
    entry["role"] = ROLES.get(name, "")
    manifest["files"].append(entry)

with open(os.path.join(args.folder, "MANIFEST.json"), "w") as stream:
    json.dump(manifest, stream, indent=2)
    stream.write("\n")

print(f"{args.folder}/MANIFEST.json: {len(args.views)} views of {args.build} at {commit}")
for entry in manifest["files"]:
    print(f"  {entry['name']:<16} {entry['bytes']:>12,}  {entry['sha256'][:16]}")
