#!/usr/bin/env python3
# ==============================================================================
# sweep_mutants.py     Mutants of the sweep change against the bench
# ==============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

SOURCE = "build/fast_eco/src"
WORK = "build/fast_eco/mutants"
RUN_LIMIT_S = 300

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------
# Each is a regular expression that must match the patched RTL exactly once,
# and its replacement. The take seen at the last edge is tok_taken, or its
# unreset copy sweep_taken where ROOT keeps one. A mutant with a reason
# changes no output from any reachable state, so no bench can catch it. A
# mutant whose text the change does not hold is skipped.

ROOT = "lir_root.sv"
UPDATE = "lir_update.sv"

LAST = r"assign sweep_last    = &tok_index\[EXACT_INDEX_W-1:0\];"
FIRST = r"assign first_take    = tok_pending & ~tok_taken & ~in_lookup;"
SWEEP = r"assign sweep_take    = tok_pending & (\w+) & ~exact_ready & ~sweep_last & ~in_lookup;"
TAKE = r"assign take          = first_take \| sweep_take;"
INDEX = r"tok_index\[EXACT_INDEX_W-1:0\] \+ EXACT_INDEX_W'\((\w+)\)\};"
UPPER = r"assign command.index = \{tok_index\[INDEX_W-1:EXACT_INDEX_W\],"
ROOT_WRITE = r"assign root_write = first_take & \(tok_op == OP_ROOT_COMMIT\);"
NODE_CE = r"\| \(first_take & node_access\(tok_op, tok_sel, 0\)\);"
NODE_WE = r"node_we_q <= first_take & node_write\(tok_op, tok_sel, 0\);"
COPY = r"sweep_taken <= take;"
OPEN = r"assign sweep_open = tok_pending & ~exact_ready;"
GATE = r"\.enable      \(in_lookup \| take \| sweep_open\),"
UPDATE_LAST = r"assign sweep_last = \(tok_index\[7:0\] == 8'hFF\);"
UPDATE_STEP = r"if \(tok_taken && !exact_ready && !sweep_last\) begin"
UPDATE_END = r"end else if \(tok_taken\) begin"

IDLE_LOADS = ("the slot register's extra loads come in cycles with neither a lookup nor a token, "
              "whose slot data no stage reads")

MUTANTS = [
    ("last_stuck_0", ROOT, LAST, "assign sweep_last    = 1'b0;", None),
    ("last_at_254", ROOT, LAST, "assign sweep_last    = (tok_index[EXACT_INDEX_W-1:0] == 8'hFE);", None),
    ("last_7_bits", ROOT, LAST, "assign sweep_last    = &tok_index[EXACT_INDEX_W-2:0];", None),
    ("first_no_taken", ROOT, FIRST, "assign first_take    = tok_pending & ~in_lookup;", None),
    ("first_no_lookup", ROOT, FIRST, "assign first_take    = tok_pending & ~tok_taken;", None),
    ("first_taken_inverted", ROOT, FIRST, "assign first_take    = tok_pending & tok_taken & ~in_lookup;", None),
    ("sweep_no_pending", ROOT, SWEEP.replace(r"(\w+)", "tok_taken"),
     "assign sweep_take    = tok_taken & ~exact_ready & ~sweep_last & ~in_lookup;",
     "a take needs tok_pending, which falls only at an edge that sees a take ending the sweep or a "
     "command, and no token is taken in that cycle, so tok_taken implies tok_pending"),
    ("sweep_copy_no_pending", ROOT, SWEEP.replace(r"(\w+)", "sweep_taken"),
     "assign sweep_take    = sweep_taken & ~exact_ready & ~sweep_last & ~in_lookup;", None),
    ("sweep_no_taken", ROOT, SWEEP, r"assign sweep_take    = tok_pending & ~exact_ready & ~sweep_last & ~in_lookup;",
     "where the take seen at the last edge is 0, so is tok_taken, and the terms that the mutant "
     "adds are already in first_take"),
    ("sweep_no_ready", ROOT, SWEEP, r"assign sweep_take    = tok_pending & \1 & ~sweep_last & ~in_lookup;", None),
    ("sweep_ready_inverted", ROOT, SWEEP,
     r"assign sweep_take    = tok_pending & \1 & exact_ready & ~sweep_last & ~in_lookup;", None),
    ("sweep_no_last", ROOT, SWEEP, r"assign sweep_take    = tok_pending & \1 & ~exact_ready & ~in_lookup;", None),
    ("sweep_no_lookup", ROOT, SWEEP, r"assign sweep_take    = tok_pending & \1 & ~exact_ready & ~sweep_last;", None),
    ("take_first_only", ROOT, TAKE, "assign take          = first_take;", None),
    ("take_sweep_only", ROOT, TAKE, "assign take          = sweep_take;", None),
    ("take_both", ROOT, TAKE, "assign take          = first_take & sweep_take;", None),
    ("index_taken_index", ROOT, INDEX, "tok_index[EXACT_INDEX_W-1:0]};", None),
    ("index_minus", ROOT, INDEX, r"tok_index[EXACT_INDEX_W-1:0] - EXACT_INDEX_W'(\1)};", None),
    ("index_plus_one", ROOT, INDEX, r"tok_index[EXACT_INDEX_W-1:0] + EXACT_INDEX_W'(\1) + 1'b1};", None),
    ("index_from_pending", ROOT, INDEX, "tok_index[EXACT_INDEX_W-1:0] + EXACT_INDEX_W'(tok_pending)};", None),
    ("index_upper_zero", ROOT, UPPER, "assign command.index = {3'b000,", None),
    ("root_write_take", ROOT, ROOT_WRITE, "assign root_write = take & (tok_op == OP_ROOT_COMMIT);",
     "a sweep take needs exact_ready at 0, when tok_op holds the clear opcode"),
    ("root_write_sweep", ROOT, ROOT_WRITE, "assign root_write = sweep_take & (tok_op == OP_ROOT_COMMIT);", None),
    ("node_ce_take", ROOT, NODE_CE, "| (take & node_access(tok_op, tok_sel, 0));",
     "a sweep take needs exact_ready at 0, when tok_op holds the clear opcode, which accesses no node"),
    ("node_we_take", ROOT, NODE_WE, "node_we_q <= take & node_write(tok_op, tok_sel, 0);",
     "a sweep take needs exact_ready at 0, when tok_op holds the clear opcode, which writes no node"),
    ("node_we_inverted", ROOT, NODE_WE, "node_we_q <= ~first_take & node_write(tok_op, tok_sel, 0);", None),
    ("copy_first_only", ROOT, COPY, "sweep_taken <= first_take;", None),
    ("copy_stuck_0", ROOT, COPY, "sweep_taken <= 1'b0;", None),
    ("copy_late", ROOT, COPY, "sweep_taken <= tok_taken;", None),
    ("open_stuck_0", ROOT, OPEN, "assign sweep_open = 1'b0;", IDLE_LOADS),
    ("open_no_ready", ROOT, OPEN, "assign sweep_open = tok_pending;", IDLE_LOADS),
    ("gate_no_take", ROOT, GATE, ".enable      (in_lookup | sweep_open),", None),
    ("update_last_at_254", UPDATE, UPDATE_LAST, "assign sweep_last = (tok_index[7:0] == 8'hFE);", None),
    ("update_no_last", UPDATE, UPDATE_STEP, "if (tok_taken && !exact_ready) begin", None),
    ("update_end_untaken", UPDATE, UPDATE_END, "end else if (1'b1) begin", None),
]

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

def run_list(source):
    runs = {}
    with open(os.path.join(source, "tb", "runs.txt")) as handle:
        for line in handle:
            words = line.split()
            if words:
                runs[words[0]] = words[1:]
    return runs


def build(source, folder, jobs):
    rtl = sorted(name for name in os.listdir(os.path.join(source, "rtl")) if name.endswith(".sv"))
    files = [os.path.join("rtl", name) for name in rtl if name.endswith("_pkg.sv")]
    files += [os.path.join("rtl", name) for name in rtl if not name.endswith("_pkg.sv")]
    files += sorted(os.path.join("tb", "models", name) for name in os.listdir(os.path.join(source, "tb", "models")))
    files.append(os.path.join("tb", "lir_tb.sv"))
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "lir_tb", "-Mdir", os.path.abspath(folder), "-o", "lir_tb"] + files
    with open(os.path.join(folder, "build.log"), "w") as log:
        status = subprocess.run(command, cwd=source, stdout=log, stderr=subprocess.STDOUT).returncode
    return status == 0


def bench(source, binary, name, args, period, folder):
    """Last line of one run, or a reason it gave none."""
    log_path = os.path.join(folder, name + ".log")
    with open(log_path, "w") as log:
        try:
            subprocess.run([os.path.abspath(binary)] + args + ["+period_ns=%s" % period], cwd=source,
                           stdout=log, stderr=subprocess.STDOUT, timeout=RUN_LIMIT_S)
        except subprocess.TimeoutExpired:
            return "timeout"
    lines = [line.rstrip() for line in open(log_path) if line.strip() and not line.startswith("- ")]
    return lines[-1] if lines else "no output"


def first_error(folder, name):
    for line in open(os.path.join(folder, name + ".log")):
        if line.startswith("ERROR"):
            return line.split(": ", 3)[-1].strip()[:110]
    return ""


def main():
    parser = argparse.ArgumentParser(description="Run the bench against mutants of the sweep change.")
    parser.add_argument("names", nargs="*", help="mutants to run, all by default")
    parser.add_argument("--runs", default="core_reset", help="runs tried first, comma-separated")
    parser.add_argument("--period", default="0.769")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--source", default=SOURCE, help="patched copy to mutate")
    parser.add_argument("--work", default=WORK)
    args = parser.parse_args()

    runs = run_list(args.source)
    first = args.runs.split(",")
    chosen = [mutant for mutant in MUTANTS if not args.names or mutant[0] in args.names]
    survivors = []
    skipped = 0
    for name, unit, pattern, replacement, reason in chosen:
        original = open(os.path.join(args.source, "rtl", unit)).read()
        mutated, count = re.subn(pattern, lambda match: match.expand(replacement), original)
        if count != 1:
            print("%-22s %-14s not in this change (%d matches)" % (name, unit, count))
            skipped += 1
            continue
        folder = os.path.join(args.work, name)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(args.source, os.path.join(folder, "src"), ignore=shutil.ignore_patterns("__pycache__"))
        with open(os.path.join(folder, "src", "rtl", unit), "w") as handle:
            handle.write(mutated)
        if not build(os.path.join(folder, "src"), folder, args.jobs):
            print("%-22s %-14s does not build, see %s/build.log" % (name, unit, folder))
            survivors.append(name)
            continue

        # Runs named first, then every other run while the mutant lives
        caught = None
        for run in first + [run for run in runs if run not in first]:
            last = bench(os.path.join(folder, "src"), os.path.join(folder, "lir_tb"), run, runs[run],
                         args.period, folder)
            if last != "BENCH PASS":
                caught = (run, last, first_error(folder, run))
                break
        if caught:
            print("%-22s %-14s caught by %-10s %s" % (name, unit, caught[0], caught[2] or caught[1]))
        elif reason:
            print("%-22s %-14s not caught, equivalent: %s" % (name, unit, reason))
        else:
            print("%-22s %-14s SURVIVED every run" % (name, unit))
            survivors.append(name)
    print("%d mutants, %d not in this change, %d survived without a reason"
          % (len(chosen), skipped, len(survivors)))
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
