#!/usr/bin/env python3
# Idle standard-cell power, parked with the rail on, against full load

import argparse
import gzip
import re
import sys


def cells_mw(path, activity):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        print("power: FAIL no power report %s" % path)
        return None, ""
    found = re.search(r"^power: %s standard cells ([0-9.]+) mW, macros ([0-9.]+) mW, total ([0-9.]+) mW, (.*)$" % activity,
                      text, re.M)
    if not found:
        print("power: FAIL %s gives no standard-cell power for %s" % (path, activity))
        return None, ""
    return float(found.group(1)), found.group(4)


# Simulator messages of any severity error or fatal, at the start of a line
# or after a file and line number
SIMULATOR_ERROR = re.compile(r"^\s*%?(error|fatal)\b|:\s*(error|fatal)\s*:", re.I)


def bench_failures(label, path, status, ending, window):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError:
        return ["no log %s of the %s" % (path, label)]
    failures = []
    if status != 0:
        failures.append("the %s ended with code %d, log in %s" % (label, status, path))
    for line in lines:
        if line.startswith("BENCH FAIL"):
            found = re.search(r" time ([0-9.]+) ns", line)
            if found:
                moment = float(found.group(1))
                if moment < window[0]:
                    where = "before the activity window"
                elif moment <= window[1]:
                    where = "inside the activity window"
                else:
                    where = "%.1f ns after the activity window" % (moment - window[1])
                failures.append("the %s reports an error at %.1f ns, %s: %s" % (label, moment, where, line))
            else:
                failures.append("the %s reports %s" % (label, line))
        elif SIMULATOR_ERROR.search(line):
            failures.append("the %s has a simulator error: %s" % (label, line.strip()))
    last = next((line for line in reversed(lines) if line.strip()), "")
    if not last.startswith(ending):
        failures.append("the %s ends with '%s', not '%s'" % (label, last, ending))
    return failures


# decap leakage
# The kit's Liberty has no decap cells. A DECAPxN holds the fins of N
# INVx1 cells, so each step of strength counts with INVx1's mean leakage.
def unit_leakage_pw(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError:
        print("power: FAIL no Liberty %s" % path)
        return None
    cell = re.search(r"cell \(INVx1_ASAP7_75t_R\) \{(.*?)\n  cell \(", text, re.S)
    values = re.findall(r"leakage_power \(\) \{\s*value : ([0-9.eE+-]+);\s*when : \"[^\"]*\";\s*related_pg_pin : VDD;",
                        cell.group(1) if cell else "")
    if not values:
        print("power: FAIL %s gives no leakage for INVx1_ASAP7_75t_R" % path)
        return None
    return sum(float(value) for value in values) / len(values)


def decap_steps(spec):
    path, _, copies = spec.rpartition(":")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        print("power: FAIL no DEF %s" % path)
        return None, 0
    steps = sum(int(size) for size in re.findall(r"^\s*- \S+ DECAPx([0-9]+)_ASAP7_75t_\w+", text, re.M))
    cells = len(re.findall(r"^\s*- \S+ DECAPx[0-9]+_ASAP7_75t_\w+", text, re.M))
    return steps * int(copies), cells * int(copies)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--parked", required=True, help="power report of the parked activity")
    parser.add_argument("--full", required=True, help="power report of the full-load activity")
    parser.add_argument("--bench-log", required=True, help="the whole workload run of the bench")
    parser.add_argument("--bench-status", required=True, type=int, help="exit code of that run")
    parser.add_argument("--window-log", required=True, help="the workload run that dumps the activity window")
    parser.add_argument("--window-status", required=True, type=int, help="exit code of that run")
    parser.add_argument("--window", required=True, nargs=2, type=float, metavar=("FROM_NS", "TO_NS"))
    parser.add_argument("--decap-def", action="append", default=[], metavar="DEF:COPIES",
                        help="a level's final DEF and how many copies the block holds")
    parser.add_argument("--leakage-lib", help="TT Liberty that holds INVx1_ASAP7_75t_R")
    parser.add_argument("--limit", type=float, default=15.0)
    args = parser.parse_args()

    failures = 0

    # The netlist must pass the whole workload, not only the window. The
    # second run stops at the end of the window, so it ends with the dump.
    for label, path, status, ending in (("workload run", args.bench_log, args.bench_status, "BENCH PASS"),
                                        ("windowed workload run", args.window_log, args.window_status,
                                         "activity: dumped")):
        for text in bench_failures(label, path, status, ending, args.window):
            print("power: FAIL %s" % text)
            failures += 1

    parked, parked_wires = cells_mw(args.parked, "parked")
    full, full_wires = cells_mw(args.full, "full")
    if parked is None or full is None:
        return 1

    # Decap leaks at rest and at full load alike.
    if args.decap_def:
        unit = unit_leakage_pw(args.leakage_lib) if args.leakage_lib else None
        if args.leakage_lib is None:
            print("power: FAIL decap DEFs given without a Liberty for their leakage")
        if unit is None:
            return 1
        steps = 0
        cells = 0
        for spec in args.decap_def:
            level_steps, level_cells = decap_steps(spec)
            if level_steps is None:
                return 1
            steps += level_steps
            cells += level_cells
        decap = steps * unit * 1e-9
        parked += decap
        full += decap
        print("power: note %d decap cells, %d steps of strength at %.1f pW, add %.4f mW of leakage to both activities"
              % (cells, steps, unit, decap))

    # At full load the core clock must run at its period over the window.
    with open(args.full) as handle:
        for period in re.findall(r"clock clk has a mean period of ([0-9.]+) .* but ([0-9.]+) in the constraints", handle.read()):
            print("power: FAIL the full-load activity gives clk a mean period of %s ps, not %s ps" % period)
            failures += 1
    print("power: note parked %.4f mW and full load %.4f mW of standard cells at TT, %s" % (parked, full, full_wires))
    ratio = 100.0 * parked / full if full > 0 else float("inf")
    ok = full > 0 and ratio <= args.limit
    failures += 0 if ok else 1
    print("power: %s idle standard-cell power %.1f%% of full load, limit %.0f%%" % ("PASS" if ok else "FAIL", ratio, args.limit))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
