#!/usr/bin/env python3
# Static drop of both levels added per supply, from the sign-off reports

import argparse
import json
import re
import sys

# The slice's own nets and the top supply that feeds each of them
SLICE_SUPPLY = {"VDD": "VDD_VX", "VSS": "VSS"}
PEAK_SCALE = 1.25


def drops(path, level, grade):
    """Drop per net in percent of the supply, from the check ir of one report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print("ir: FAIL %s no readable sign-off report %s (%s)" % (level, path, error))
        return None
    if report.get("name") != level + grade:
        print("ir: FAIL %s %s is the report of %s" % (level, path, report.get("name")))
        return None
    if report.get("early"):
        print("ir: FAIL %s %s comes from an early run, which has no drop analysis" % (level, path))
        return None
    check = report.get("checks", {}).get("ir")
    if not check:
        print("ir: FAIL %s %s has no ir check" % (level, path))
        return None
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        value = re.match(r"^\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not value:
            print("ir: FAIL %s %s: %s" % (level, name, item.get("text", "")))
            return None
        found[name[len("drop/"):]] = float(value.group(1))
    if not found:
        print("ir: FAIL %s the ir check of %s gives no drop (%s)" % (level, path, check.get("status", "no status")))
        for item in check.get("items", [])[:3]:
            print("ir: %s %s: %s" % (level, item.get("name", ""), item.get("text", "")))
        return None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply at 1.25 times peak")
    parser.add_argument("--grade", default="", help="suffix of the speed grade's sign-off configurations, such as _1200")
    args = parser.parse_args()

    slice_drops = drops(args.slice_report, "vmu_slice", args.grade)
    top_drops = drops(args.top_report, "yarrow_vmu", args.grade)
    if slice_drops is None or top_drops is None:
        return 1

    failures = 0
    for net in sorted(top_drops):
        own = [slice_drops[name] for name, supply in SLICE_SUPPLY.items() if supply == net and name in slice_drops]
        missing = [name for name, supply in SLICE_SUPPLY.items() if supply == net and name not in slice_drops]
        total = top_drops[net] + sum(own)
        scaled = total * PEAK_SCALE
        ok = not missing and scaled <= args.limit
        failures += 0 if ok else 1
        detail = "top %.3f%%" % top_drops[net]
        if own:
            detail += " + slice %.3f%%" % sum(own)
        if missing:
            detail += ", the slice report lacks %s" % ", ".join(missing)
        print("ir: %s %s %.3f%% at peak (%s), %.3f%% at %.2f times peak, limit %.1f%%" %
              ("PASS" if ok else "FAIL", net, total, detail, scaled, PEAK_SCALE, args.limit))
    for supply in sorted(set(SLICE_SUPPLY.values()) - set(top_drops)):
        print("ir: FAIL %s has no drop in the top's report" % supply)
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
