#!/usr/bin/env python3
# Idle standard-cell power, parked with the rail on, against full load

import argparse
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--parked", required=True, help="power report of the parked activity")
    parser.add_argument("--full", required=True, help="power report of the full-load activity")
    parser.add_argument("--bench-log", required=True, help="the whole workload run of the bench")
    parser.add_argument("--bench-status", required=True, type=int, help="exit code of that run")
    parser.add_argument("--window-log", required=True, help="the workload run that dumps the activity window")
    parser.add_argument("--window-status", required=True, type=int, help="exit code of that run")
    parser.add_argument("--window", required=True, nargs=2, type=float, metavar=("FROM_NS", "TO_NS"))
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
