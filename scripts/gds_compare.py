"""Layer-by-layer comparison of two GDS files, cell by cell."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--layers", help="KLayout layer properties (.lyp) that name the layers")
parser.add_argument("--expect", help="comma-separated layer names that may differ; any other fails")
args = parser.parse_args()

names = {}
if args.layers:
    with open(args.layers) as handle:
        for found in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", handle.read()):
            names[(int(found.group(1)), int(found.group(2)))] = found.group(3)


def layer_name(key):
    return "%d/%d%s" % (key[0], key[1], " (%s)" % names[key] if key in names else "")


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


old = read(args.old)
new = read(args.new)
if abs(old.dbu - new.dbu) > 1e-12:
    print("gds compare: FAIL database units %g and %g" % (old.dbu, new.dbu))
    sys.exit(1)


def layer_map(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


old_layers = layer_map(old)
new_layers = layer_map(new)


def texts(cell, index):
    if index is None:
        return []
    return sorted((shape.text_string, shape.text_trans.to_s()) for shape in cell.shapes(index).each(db.Shapes.STexts))


def region(cell, index):
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


# The router's vias are instances of via cells (VIA_*). A via that differs
# counts as a difference on each layer of its cell; any other instance that
# differs is a placement change.
def instances(cell, layout, vias):
    return sorted((layout.cell(inst.cell_index).name, inst.cplx_trans.to_s(), inst.size()) for inst in cell.each_inst()
                  if (layout.cell(inst.cell_index).name.startswith("VIA_")) == vias)


def via_layers(layout, layers, name):
    cell = layout.cell(name)
    return [key for key, index in layers.items() if not cell.shapes(index).is_empty()]


# Each cell's own shapes are compared on every layer, and its instances by
# name and transformation, so that the comparison needs no flattening.
differs = {}
cell_faults = []
via_boxes = []
old_cells = {cell.name: cell for cell in old.each_cell()}
new_cells = {cell.name: cell for cell in new.each_cell()}
for name in sorted(set(old_cells) | set(new_cells)):
    if name not in old_cells or name not in new_cells:
        cell_faults.append("cell %s only in the %s file" % (name, "new" if name in new_cells else "old"))
        continue
    old_cell = old_cells[name]
    new_cell = new_cells[name]
    if instances(old_cell, old, False) != instances(new_cell, new, False):
        cell_faults.append("cell %s places other instances" % name)
    old_vias = instances(old_cell, old, True)
    new_vias = instances(new_cell, new, True)
    if old_vias != new_vias:
        changed_vias = set(old_vias) ^ set(new_vias)
        for cell_entry, layout_entry, vias in ((old_cell, old, set(old_vias) - set(new_vias)),
                                               (new_cell, new, set(new_vias) - set(old_vias))):
            for inst in cell_entry.each_inst():
                entry = (layout_entry.cell(inst.cell_index).name, inst.cplx_trans.to_s(), inst.size())
                if entry in vias:
                    via_boxes.append(inst.dbbox())
        for via in sorted(set(entry[0] for entry in changed_vias)):
            layers = via_layers(old, old_layers, via) if old.cell(via) is not None else via_layers(new, new_layers, via)
            for key in layers:
                differs.setdefault(key, []).append(("%s (%d vias of %s)" % (name, sum(1 for entry in changed_vias if entry[0] == via), via), 0.0))
    for key in sorted(set(old_layers) | set(new_layers)):
        old_shapes = region(old_cell, old_layers.get(key))
        new_shapes = region(new_cell, new_layers.get(key))
        changed = not (old_shapes ^ new_shapes).is_empty()
        if not changed and texts(old_cell, old_layers.get(key)) != texts(new_cell, new_layers.get(key)):
            changed = True
        if changed:
            area = (old_shapes ^ new_shapes).area() * old.dbu * old.dbu
            differs.setdefault(key, []).append((name, area))

print("gds compare: %d cells, %d layers read" % (len(set(old_cells) | set(new_cells)), len(set(old_layers) | set(new_layers))))
for fault in cell_faults:
    print("gds compare: %s" % fault)
for key in sorted(differs):
    cells = differs[key]
    print("gds compare: layer %s differs in %d cell(s): %s, %.4f um2 of XOR" % (
        layer_name(key), len(cells), ", ".join(cell for cell, area in cells[:5]), sum(area for cell, area in cells)))
if not differs and not cell_faults:
    print("gds compare: no layer differs")

# where the differences lie, in the top cells' coordinates
box = db.DBox()
for key in differs:
    for name, area in differs[key]:
        cell_name = name.split(" ")[0]
        if old.cell(cell_name) is None or new.cell(cell_name) is None or not old.cell(cell_name).is_top():
            continue
        diff = region(old.cell(cell_name), old_layers.get(key)) ^ region(new.cell(cell_name), new_layers.get(key))
        if not diff.is_empty():
            box += diff.bbox().to_dtype(old.dbu)
for via_diff in via_boxes:
    box += via_diff
if not box.empty():
    print("gds compare: the differences lie within (%.3f, %.3f) to (%.3f, %.3f) um" % (box.left, box.bottom, box.right, box.top))

status = 0
if cell_faults:
    status = 1
if args.expect is not None:
    allowed = set(item.strip() for item in args.expect.split(",") if item.strip())
    unexpected = [layer_name(key) for key in differs if names.get(key) not in allowed]
    if unexpected:
        print("gds compare: FAIL layers outside %s differ: %s" % (args.expect, ", ".join(unexpected)))
        status = 1
    else:
        print("gds compare: PASS no layer differs but those allowed (%d)" % len(allowed))
sys.exit(status)
