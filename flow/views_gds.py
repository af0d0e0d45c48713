"""Check of the top's hand-off GDS: one top cell over the die, with its slices and staging SRAMs."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--die", nargs=2, type=float, required=True, help="width and height in um")
parser.add_argument("--block", action="append", default=[], help="CELL:COUNT that the top must place")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
failures = 0


def result(ok, text):
    global failures
    print("views: %s gds: %s" % ("PASS" if ok else "FAIL", text))
    if not ok:
        failures += 1


tops = [cell.name for cell in layout.top_cells()]
result(tops == [args.top], "top cells %s" % ", ".join(tops))

# The supply straps and their vias reach a few nm past the die, so the
# outline may exceed it by up to 0.05 um on a side.
top = layout.cell(args.top)
if top is not None:
    box = top.dbbox()
    width, height = args.die
    inside = box.left > -0.05 and box.bottom > -0.05 and box.right < width + 0.05 and box.top < height + 0.05
    covers = box.left <= 0.0 and box.bottom <= 0.0 and box.right >= width and box.top >= height
    result(inside and covers, "outline %.3f %.3f %.3f %.3f against a die of %.3f x %.3f um"
           % (box.left, box.bottom, box.right, box.top, width, height))

    for entry in args.block:
        name, count = entry.split(":")
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        result(placed == int(count), "%d of %s placed, %s expected" % (placed, name, count))

sys.exit(1 if failures else 0)
