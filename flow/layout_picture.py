"""Floorplan picture of a routed level from its DEF: cells coloured by unit, macros, blocks and pins."""

import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay
import numpy

# units of each level
# A cell belongs to the first unit whose pattern matches the start of its
# unescaped name.
UNITS = {
    "yarrow_vmu": [
        ("crossbar", "#4e79a7", r"u_xbar\."),
        ("vector burst unit", "#f28e2b", r"u_burst\."),
        ("DMA engine", "#59a14f", r"u_dma\."),
        ("register port", "#b07aa1", r"u_csr\."),
        ("sequencer, clocks, resets", "#e8c224", r"u_sequencer\.|u_clock_root\.|u_\w+_sync\."),
        ("clamps", "#e15759", r"g_lane_clamp\[|g_slice\[\d+\]\.u_clamp\.|u_cmd_clamp\."),
    ],
    "vmu_slice": [
        ("input and status registers", "#9c755f", r"[^.]*\$_"),
        ("microthread queues", "#4e79a7", r"g_queue\["),
        ("stream input and skid", "#f28e2b", r"u_stream\."),
        ("store match", "#e8c224", r"u_match\."),
        ("bank arbiter", "#e15759", r"u_arbiter\."),
        ("banks", "#59a14f", r"g_bank\["),
        ("response registers", "#b07aa1", r"u_response\."),
    ],
}
OTHER_COLOUR = "#c8c8c8"

SYNTHESIZED = re.compile(r"_\d+_")
FLOW_BUFFER = re.compile(r"(BUF|HB\d|INV|CKINV)")
NOT_DRAWN = re.compile(r"(FILLER|TAPCELL|DECAP)")

# Scan and clock pins join cells of different units, so they are left out
# of the connectivity.
SKIPPED_PINS = {"SI", "SE", "CLK"}
NET_PIN_LIMIT = 24

DEF_ORIENT = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
              "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}
ORIENT_NAME = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX"}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
parser.add_argument("--lef", action="append", default=[], help="cell, macro and block LEFs")
parser.add_argument("--block", action="append", default=[], help="routed DEF of a block that the level places")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes, blocks


def read_def(path):
    design = {"components": [], "pins": [], "nets": []}
    section = None
    statement = []
    head_done = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["dbu"] = 1.0 / float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(words[index]) for index in (2, 3, 6, 7)]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue

            if words[0] == "END" and words[1] == section:
                section = None
                continue

            if words[0] == "-":
                statement = []
                head_done = False
            # of a net only the connections ahead of its first option are kept
            if section == "NETS":
                if not head_done:
                    for word in words:
                        if word == "+":
                            head_done = True
                            break
                        statement.append(word)
            else:
                statement.extend(words)
            if words[-1] != ";":
                continue

            if section == "COMPONENTS":
                if "PLACED" in statement or "FIXED" in statement:
                    at = statement.index("(")
                    design["components"].append((statement[1], statement[2], int(statement[at + 1]),
                                                 int(statement[at + 2]), statement[at + 4]))
            elif section == "PINS":
                if "SIGNAL" in statement and "PLACED" in statement:
                    at = statement.index("PLACED")
                    design["pins"].append((statement[1], int(statement[at + 2]), int(statement[at + 3])))
            elif section == "NETS":
                design["nets"].append([(statement[index + 1], statement[index + 2])
                                       for index, word in enumerate(statement)
                                       if word == "(" and statement[index + 1] != "PIN"])
    return design


def placement(x, y, orient, size, dbu):
    """Transformation that takes a master's own box to its place in the design."""
    rotation = db.DCplxTrans(DEF_ORIENT[orient])
    box = rotation * db.DBox(0, 0, *size)
    return db.DCplxTrans(x * dbu - box.left, y * dbu - box.bottom) * rotation


# databases
sizes, block_masters = read_lef_sizes(args.lef)
design = read_def(args.def_file)
dbu = design["dbu"]
die = db.DBox(*[value * dbu for value in design["die"]])
units = UNITS[design["name"]]
unit_patterns = [re.compile(pattern) for _, _, pattern in units]
other = len(units)

blocks = {}
for path in args.block:
    block = read_def(path)
    blocks[block["name"]] = block

# cells by unit
# Named cells take their unit from their name, and macros too. Logic that
# synthesis or repair left without a hierarchical name takes the unit that
# most of its labelled neighbours have, in waves outward from the named
# cells over nets of at most NET_PIN_LIMIT pins. Buffers and clock cells
# that the flow put in count as other, unless their names place them.
cells = []
index_of = {}
macros = []
placed_blocks = []
for name, master, x, y, orient in design["components"]:
    if NOT_DRAWN.match(master):
        continue
    if master in blocks:
        placed_blocks.append((name, master, x, y, orient))
        continue

    plain = unescape(name)
    unit = next((number for number, pattern in enumerate(unit_patterns) if pattern.match(plain)), None)
    if master in block_masters:
        macros.append((name, master, x, y, orient))
        kind = "macro"
    elif unit is not None:
        kind = "name"
    elif SYNTHESIZED.fullmatch(name) or not FLOW_BUFFER.match(master):
        kind = "logic"
    else:
        kind = "buffer"
    index_of[name] = len(cells)
    cells.append({"master": master, "x": x, "y": y, "unit": unit, "kind": kind})

nets = []
cell_nets = [[] for _ in cells]
for pins in design["nets"]:
    members = sorted({index_of[instance] for instance, pin in pins
                      if instance in index_of and pin not in SKIPPED_PINS})
    if 2 <= len(members) <= NET_PIN_LIMIT:
        for member in members:
            cell_nets[member].append(len(nets))
        nets.append(members)

labels = [cell["unit"] if cell["kind"] in ("name", "macro") else None for cell in cells]
wave = [number for number, label in enumerate(labels) if label is not None]
while wave:
    reached = {member for number in wave for net in cell_nets[number] for member in nets[net]
               if labels[member] is None}
    found = {}
    for number in reached:
        votes = collections.Counter()
        for net in cell_nets[number]:
            for member in nets[net]:
                if labels[member] is not None:
                    votes[labels[member]] += 1.0 / (len(nets[net]) - 1)
        found[number] = min(votes, key=lambda unit: (-votes[unit], unit))
    for number, unit in found.items():
        labels[number] = unit
    wave = list(found)

counts = collections.Counter()
for cell, label in zip(cells, labels):
    if cell["kind"] == "macro":
        continue
    cell["unit"] = other if cell["kind"] == "buffer" or label is None else label
    counts[cell["kind"], cell["unit"]] += 1
drawn = [cell for cell in cells if cell["kind"] != "macro"]

# legend and scale
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(design["name"])
layer_of = {}
text_generator = db.TextGenerator.default_generator()


def layer(key):
    if key not in layer_of:
        layer_of[key] = layout.layer(len(layer_of) + 1, 0)
    return layer_of[key]


# KLayout's own font has capitals only, 0.7 um high at magnification 1.
def write(text, x, y, height, centred=False):
    shapes = text_generator.text(text, layout.dbu, height / 0.7)
    if centred:
        x -= shapes.bbox().width() * layout.dbu / 2
        y -= height / 2
    shapes.move(db.Vector(round(x / layout.dbu), round(y / layout.dbu)))
    top.shapes(layer("text")).insert(shapes)
    return shapes.bbox().right * layout.dbu


DENSE = 0.12
shown = collections.Counter(cell["unit"] for cell in drawn if cell["unit"] != other)
entries = [(name, ("unit", number)) for number, (name, _, _) in enumerate(units) if number in shown]
entries.append(("other (buffers, clock tree)", ("unit", other)))
entries.append((f"pale: under {DENSE * 100:.0f} percent filled", ("sparse", shown.most_common(1)[0][0])))
entries.append(("SRAM macro", "macro"))
if placed_blocks:
    entries.append(("slice block", "block"))
entries.append(("pins", "pin"))

swatch = die.height() / 26
legend_left = die.right + swatch * 1.5
legend_right = legend_left
for number, (text, key) in enumerate(entries):
    bottom = die.top - (number + 1) * swatch * 1.6
    top.shapes(layer(key)).insert(db.DBox(legend_left, bottom, legend_left + swatch, bottom + swatch))
    legend_right = max(legend_right, write(text.upper(), legend_left + swatch * 1.4, bottom + swatch * 0.15,
                                           swatch * 0.7))

margin = swatch * 0.6
frame = db.DBox(die.left - margin, die.bottom - margin, legend_right + margin, die.top + margin)
scale = args.width / frame.width()

# colour map
# The die is cut into bins of about three pixels. Each bin is painted in the
# unit with most cell area in the square of REACH bins around it, so that
# cells far below a pixel still show as their unit's region. Where cells
# cover less than DENSE of that square the colour is paled, and below
# SPARSE the bin stays blank. Buffers count half, because hold and repair
# buffers are spread through every unit and would grey it over.
REACH = 2
SPARSE = 0.01
heights = collections.Counter(sizes[cell["master"]][1] for cell in drawn)
row = heights.most_common(1)[0][0]
step = row * max(1, round(3.0 / scale / row))
columns = int(die.width() / step) + 1
lines = int(die.height() / step) + 1
area = numpy.zeros((other + 1, lines + 2 * REACH + 1, columns + 2 * REACH + 1))
for cell in drawn:
    width, height = sizes[cell["master"]]
    column = int((cell["x"] * dbu + width / 2) / step) + REACH + 1
    line = int((cell["y"] * dbu + height / 2) / step) + REACH + 1
    area[cell["unit"], line, column] += width * height

span = 2 * REACH + 1
total = area.cumsum(axis=1).cumsum(axis=2)
around = total[:, span:, span:] - total[:, :-span, span:] - total[:, span:, :-span] + total[:, :-span, :-span]
filled = around.sum(axis=0) / (span * step) ** 2
around[other] *= 0.5
winner = around.argmax(axis=0)

for unit in range(other + 1):
    for key, low, high in (("unit", DENSE, numpy.inf), ("sparse", SPARSE, DENSE)):
        region = db.Region()
        for line, column in zip(*numpy.nonzero((winner == unit) & (filled >= low) & (filled < high))):
            region.insert(db.DBox(column * step, line * step, (column + 1) * step, (line + 1) * step)
                          .to_itype(layout.dbu))
        top.shapes(layer((key, unit))).insert(region.merged())

# blocks and macros
for name, master, x, y, orient in macros:
    transform = placement(x, y, orient, sizes[master], dbu)
    top.shapes(layer("macro")).insert(transform * db.DBox(0, 0, *sizes[master]))

inner_macros = 0
for name, master, x, y, orient in placed_blocks:
    transform = placement(x, y, orient, sizes[master], dbu)
    outline = transform * db.DBox(0, 0, *sizes[master])
    top.shapes(layer("block")).insert(outline)
    block = blocks[master]
    for _, inner_master, inner_x, inner_y, inner_orient in block["components"]:
        if inner_master in block_masters:
            inner = placement(inner_x, inner_y, inner_orient, sizes[inner_master], block["dbu"])
            top.shapes(layer("macro")).insert(transform * inner * db.DBox(0, 0, *sizes[inner_master]))
            inner_macros += 1
    write(f"{name} {ORIENT_NAME.get(orient, orient)}".upper(), outline.center().x, outline.center().y, outline.height() / 16,
          centred=True)

# pins
# A pin is far thinner than a pixel, so each is drawn as a mark of one
# pixel standing out of its edge.
mark = 1.0 / scale
for name, x, y in design["pins"]:
    x, y = x * dbu, y * dbu
    if y >= die.top - 1:
        box = db.DBox(x - mark / 2, die.top, x + mark / 2, die.top + 8 * mark)
    elif y <= die.bottom + 1:
        box = db.DBox(x - mark / 2, die.bottom - 8 * mark, x + mark / 2, die.bottom)
    elif x <= die.left + 1:
        box = db.DBox(die.left - 8 * mark, y - mark / 2, die.left, y + mark / 2)
    else:
        box = db.DBox(die.right, y - mark / 2, die.right + 8 * mark, y + mark / 2)
    top.shapes(layer("pin")).insert(box)

top.shapes(layer("die")).insert(db.DPath([die.p1, db.DPoint(die.left, die.top), die.p2,
                                          db.DPoint(die.right, die.bottom), die.p1], mark))

# drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()


def style(key, fill, frame_colour, width=1):
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer(key)).layer}/0@1"
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int(frame_colour[1:], 16)
    props.dither_pattern = 0
    props.width = width
    view.insert_layer(view.end_layers(), props)


def pale(colour):
    return "#" + "".join(f"{round(255 - (255 - int(colour[index:index + 2], 16)) * 0.4):02x}" for index in (1, 3, 5))


# Layers later in the list are drawn over earlier ones.
for number, (_, colour, _) in enumerate(units + [("other", OTHER_COLOUR, "")]):
    style(("unit", number), colour, colour)
    style(("sparse", number), pale(colour), pale(colour))
style("block", "#f4f1ea", "#000000", 2)
style("macro", "#6b6b6b", "#202020")
style("die", "#000000", "#000000")
style("pin", "#303030", "#303030")
style("text", "#000000", "#000000")

height = round(args.width * frame.height() / frame.width())
view.save_image_with_options(args.out, args.width, height, 0, 0, 0, frame, False)

# summary
print(f"layout_picture: {args.out} {args.width} x {height}, {len(drawn)} cells, "
      f"{len(macros) + inner_macros} macros, {len(placed_blocks)} blocks, {len(design['pins'])} pins")
for number, (name, _, _) in enumerate(units):
    print(f"layout_picture: {name}: {counts['name', number] + counts['logic', number]} cells, "
          f"{counts['name', number]} by name")
print(f"layout_picture: other: {counts['buffer', other]} flow buffers and clock cells, "
      f"{counts['logic', other]} logic cells that no named cell reaches")
