"""Check of a level's GDS: one top cell, every shape inside the die, and the blocks that it must place."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="DEF whose DIEAREA is the outline")
parser.add_argument("--layers", help="KLayout layer properties (.lyp) that name the layers")
parser.add_argument("--block", action="append", default=[], help="CELL:COUNT that the top must place")
args = parser.parse_args()

failures = 0


def result(ok, text):
    global failures
    print("views: %s gds %s: %s" % ("PASS" if ok else "FAIL", args.top, text))
    if not ok:
        failures += 1


# die from the DEF
die = None
try:
    with open(args.def_file) as handle:
        text = handle.read(200000)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if units and area:
        scale = float(units.group(1))
        die = db.DBox(*(int(value) / scale for value in area.groups()))
except OSError:
    pass
if die is None:
    result(False, "no rectangular DIEAREA in %s" % args.def_file)
    sys.exit(1)

# layer names
names = {}
if args.layers:
    with open(args.layers) as handle:
        for found in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", handle.read()):
            names[(int(found.group(1)), int(found.group(2)))] = found.group(3)

layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
result(tops == [args.top], "top cells %s" % ", ".join(tops))
top = layout.cell(args.top)
if top is None:
    sys.exit(1)

# shapes past each edge
# A shape that ends on the die edge is inside. Each layer's bounding box
# gives its overhang per edge, and the deepest shape past the worst edge
# names the cell that holds it.
dbu = layout.dbu
die_dbu = die.to_itype(dbu)
far = 10 * max(die_dbu.width(), die_dbu.height())
strips = {
    "left": db.Box(die_dbu.left - far, die_dbu.bottom - far, die_dbu.left, die_dbu.top + far),
    "bottom": db.Box(die_dbu.left - far, die_dbu.bottom - far, die_dbu.right + far, die_dbu.bottom),
    "right": db.Box(die_dbu.right, die_dbu.bottom - far, die_dbu.right + far, die_dbu.top + far),
    "top": db.Box(die_dbu.left - far, die_dbu.top, die_dbu.right + far, die_dbu.top + far),
}
offenders = []
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    box = top.dbbox(layer_index)
    if box.empty():
        continue
    over = {
        "left": die.left - box.left,
        "bottom": die.bottom - box.bottom,
        "right": box.right - die.right,
        "top": box.top - die.top,
    }
    over = {edge: round(value, 4) for edge, value in over.items() if round(value, 4) > 0}
    if not over:
        continue
    edge = max(over, key=over.get)
    holder = ""
    iterator = top.begin_shapes_rec_touching(layer_index, strips[edge])
    deepest = 0
    while not iterator.at_end():
        shape_box = iterator.shape().bbox().transformed(iterator.trans())
        depth = {"left": die_dbu.left - shape_box.left, "bottom": die_dbu.bottom - shape_box.bottom,
                 "right": shape_box.right - die_dbu.right, "top": shape_box.top - die_dbu.top}[edge]
        if depth > deepest:
            deepest = depth
            holder = iterator.cell().name
        iterator.next()
    label = "%d/%d" % (info.layer, info.datatype)
    name = names.get((info.layer, info.datatype))
    if name:
        label += " (%s)" % name
    print("views: note gds %s: %s past %s, worst in %s" % (args.top, label,
          ", ".join("%s %.3f um" % (side, value) for side, value in over.items()), holder or "?"))
    offenders.append((over[edge], label, edge))

offenders.sort(reverse=True)
if offenders:
    result(False, "shapes outside the die %.3f %.3f %.3f %.3f on %d layer%s: %s"
           % (die.left, die.bottom, die.right, die.top, len(offenders), "" if len(offenders) == 1 else "s",
              ", ".join("%s %.3f um %s" % (label, value, edge) for value, label, edge in offenders)))
else:
    result(True, "every shape inside the die %.3f %.3f %.3f %.3f" % (die.left, die.bottom, die.right, die.top))

# The outline must still cover the die.
box = top.dbbox()
result(box.left <= die.left and box.bottom <= die.bottom and box.right >= die.right and box.top >= die.top,
       "outline %.3f %.3f %.3f %.3f covers the die" % (box.left, box.bottom, box.right, box.top))

for entry in args.block:
    name, count = entry.split(":")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    result(placed == int(count), "%d of %s placed, %s expected" % (placed, name, count))

sys.exit(1 if failures else 0)
