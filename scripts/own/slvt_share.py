#!/usr/bin/env python3
# SLVT share of standard cells per level and over the whole block

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist


def count(path, name):
    try:
        module = netlist.read_modules([path]).get(name)
    except netlist.NetlistError as error:
        netlist.fail("slvt: FAIL %s" % error)
    if module is None:
        netlist.fail("slvt: FAIL %s holds no %s" % (path, name))
    flavours = {"R": 0, "L": 0, "SL": 0}
    for instance in module.instances:
        flavour = netlist.vt_flavour(instance.master)
        if flavour:
            flavours[flavour] += 1
    copies = sum(1 for instance in module.instances if instance.master == "vmu_slice")
    return flavours, copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--limit", type=float, default=32.0)
    args = parser.parse_args()

    slice_cells, _ = count(args.slice_netlist, "vmu_slice")
    top_cells, copies = count(args.top_netlist, "yarrow_vmu")
    whole = {flavour: top_cells[flavour] + copies * slice_cells[flavour] for flavour in top_cells}

    failures = 0
    for name, cells in (("vmu_slice", slice_cells), ("yarrow_vmu", top_cells), ("overall", whole)):
        total = sum(cells.values())
        share = 100.0 * cells["SL"] / total if total else 100.0
        ok = total > 0 and share <= args.limit
        failures += 0 if ok else 1
        print("slvt: %s %s %.1f%% SLVT (%d SL, %d L, %d R of %d cells), limit %.0f%%" %
              ("PASS" if ok else "FAIL", name, share, cells["SL"], cells["L"], cells["R"], total, args.limit))
    if copies != 4:
        print("slvt: FAIL the top holds %d slices, not 4" % copies)
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
