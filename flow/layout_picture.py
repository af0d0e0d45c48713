"""PNG picture of a routed GDS, metal layers only, for the documents."""

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="KLayout layer properties of the platform")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()

# Cell interiors and the upper supply metal hide the routing, so we show
# M2 to M7 only.
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = (props.source_layer, props.source_datatype) in shown
    layer.next()

view.zoom_fit()
box = view.box()
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"layout_picture: {args.out} {args.width} x {height}")
