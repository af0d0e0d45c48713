"""Estimate of the DRC windows that sign-off runs drew, from their clips."""

import argparse
import glob
import math
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="out folders of drc runs, each with drc/window*.gds")
parser.add_argument("--die", required=True, help="WIDTH,HEIGHT of the die in um")
parser.add_argument("--box", help="X1,Y1,X2,Y2 in um: say which drawn windows reach it")
parser.add_argument("--marker-layer", type=int, default=235, help="layer of the clip's own markers, left out")
args = parser.parse_args()

width, height = (float(value) for value in args.die.split(","))
columns, rows = math.ceil(width / 10), math.ceil(height / 10)
target = None
if args.box:
    target = db.DBox(*(float(value) for value in args.box.split(",")))


# A clip holds the shapes near its window on every layer, so the overlap
# of the layers' extents lies inside the window. A layer whose extent
# misses the overlap of the others (a long strap cut far off) is passed
# over. It is an estimate, since a clip over a macro may reach a window
# further.
def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    extents = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == args.marker_layer:
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        if not shapes.is_empty():
            extents.append(shapes.bbox().to_dtype(layout.dbu))
    box = None
    for extent in sorted(extents, key=lambda found: found.area()):
        joined = extent if box is None else box & extent
        if not joined.empty() and joined.area() > 0:
            box = joined
    return box


drawn = set()
reaching = set()
for run in args.runs:
    clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not clips:
        print("drc windows: FAIL %s has no window clips" % run)
        raise SystemExit(1)
    cells = set()
    for clip in clips:
        box = window_of(clip)
        if box is None or box.empty():
            print("drc windows: FAIL %s has no shapes" % clip)
            raise SystemExit(1)
        centre = box.center()
        cell = (int(centre.x / (width / columns)), int(centre.y / (height / rows)))
        cells.add(cell)
        if target is not None and box.overlaps(target):
            reaching.add(cell)
    new = len(cells - drawn)
    drawn |= cells
    print("drc windows: %s: %d clips, %d windows, %d new, %d of %d drawn so far" % (
        run, len(clips), len(cells), new, len(drawn), columns * rows))
print("drc windows: about %d of %d windows drawn" % (len(drawn), columns * rows))
if target is not None:
    print("drc windows: %d drawn windows reach (%.3f, %.3f) to (%.3f, %.3f) um: %s" % (
        len(reaching), target.left, target.bottom, target.right, target.top,
        ", ".join("column %d row %d" % cell for cell in sorted(reaching)) or "none"))
