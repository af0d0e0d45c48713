#!/usr/bin/env python3
"""Write the pins of a level's layout as place_pin commands, which a grade's
floorplan sources so that its pins take the same layer, place and size as
those of the layout that the file was written from.

    scripts/pin_file.py --def build/release_1_2/vmu_slice/final.def --out flow/pins/vmu_slice.tcl

Supply pins, which the grid stage draws, are left out. Every other pin must
be a single rectangle on one layer, placed or fixed in the N
orientation, as the floorplans of this project draw them; anything else
stops the script.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source-name", help="how the header names the layout (default: the DEF's path)")
    args = parser.parse_args()

    text = open(args.def_file).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and pins):
        sys.exit(f"pin_file: {args.def_file} has no DESIGN, UNITS, DIEAREA or PINS section")
    dbu = int(units[1])
    pattern = re.compile(r"^- (\S+) \+ NET (\S+) \+ DIRECTION (\S+) \+ USE (\S+) \+ PORT \+ LAYER (\S+) "
                         r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$")
    lines = []
    supplies = 0
    for entry in pins[2].split(";\n"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        if re.search(r"\+ USE (POWER|GROUND)\b", entry):
            # Supply pins come from the grid stage, not the floorplan.
            supplies += 1
            continue
        found = pattern.match(entry)
        if not found:
            sys.exit(f"pin_file: a pin entry that is not one rectangle in N: {entry[:100]}")
        name, _, _, _, layer, x0, y0, x1, y1, _, x, y = found.groups()
        x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
        centre_x = x + (x0 + x1) / 2
        centre_y = y + (y0 + y1) / 2
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{centre_x / dbu:g} {centre_y / dbu:g}}} "
                     f"-pin_size {{{(x1 - x0) / dbu:g} {(y1 - y0) / dbu:g}}} -placed_status")
    if len(lines) + supplies != int(pins[1]):
        sys.exit(f"pin_file: {len(lines)} pins read, the section says {pins[1]}")
    source = args.source_name or args.def_file
    with open(args.out, "w") as out:
        out.write(f"# Pins of {design[1]}, written by scripts/pin_file.py from {source}; do not edit.\n")
        out.write(f"# {len(lines)} signal pins ({supplies} supply pins left out), die {die[1].strip()} at {dbu} units a micron\n")
        out.write("\n".join(lines) + "\n")
    print(f"pin_file: {len(lines)} pins of {design[1]} written to {args.out}")


if __name__ == "__main__":
    main()
