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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--parked", required=True, help="power report of the parked activity")
    parser.add_argument("--full", required=True, help="power report of the full-load activity")
    parser.add_argument("--bench-log", required=True, help="the full-load run of the bench")
    parser.add_argument("--window", required=True, nargs=2, type=float, metavar=("FROM_NS", "TO_NS"))
    parser.add_argument("--limit", type=float, default=15.0)
    args = parser.parse_args()

    failures = 0

    # The bench must hold the netlist correct through the window.
    try:
        with open(args.bench_log) as handle:
            bench = handle.read()
    except OSError:
        print("power: FAIL no bench log %s" % args.bench_log)
        return 1
    errors = [float(t) for t in re.findall(r"^BENCH FAIL .* time ([0-9.]+) ns", bench, re.M)]
    early = [t for t in errors if t <= args.window[1]]
    if early:
        print("power: FAIL the bench reports an error at %.1f ns, within the activity window" % early[0])
        failures += 1
    elif errors:
        print("power: note the bench reports an error at %.1f ns, after the activity window" % errors[0])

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
