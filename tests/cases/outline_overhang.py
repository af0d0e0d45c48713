"""Writes outline_overhang.gds and outline_overhang.def: a 5 um die with one M5 shape 10 nm past its top edge."""

import os

import klayout.db as db

here = os.path.dirname(os.path.abspath(__file__))
name = "outline_overhang"

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(name)

# die boundary, rails and a strap
top.shapes(layout.layer(100, 0)).insert(db.Box(0, 0, 5000, 5000))
for y in (0, 1080, 2160, 3240, 4320):
    top.shapes(layout.layer(19, 0)).insert(db.Box(0, y - 9, 5000, y + 9) & db.Box(0, 0, 5000, 5000))
top.shapes(layout.layer(40, 0)).insert(db.Box(0, 2000, 5000, 2096))

# the fault: an M5 strap that ends 10 nm above the die
top.shapes(layout.layer(50, 0)).insert(db.Box(1000, 500, 1096, 5010))

# no timestamps, so that the file is the same on every run
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.path.join(here, name + ".gds"), options)

with open(os.path.join(here, name + ".def"), "w") as handle:
    handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN %s ;\n" % name)
    handle.write("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 5000 5000 ) ;\nEND DESIGN\n")
