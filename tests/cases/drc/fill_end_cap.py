#!/usr/bin/env python3
# Writes a 5 x 5 array of the fill device of release 1.1, whose GatPoly bar overhangs its Activ by 0.1 um
# where the kit's GFil.j asks 0.18 um, as a failing case for the tiled run of the kit's extra rules.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fill_end_cap")
device = layout.create_cell("fill_device")
device.shapes(layout.layer(1, 22)).insert(db.DBox(0.52, 0.5, 4.88, 4.9))
device.shapes(layout.layer(5, 22)).insert(db.DBox(0.42, 0.9, 4.98, 4.5))
top.insert(db.DCellInstArray(device.cell_index(), db.DTrans(), db.DVector(5.4, 0), db.DVector(0, 5.4), 5, 5))
layout.write(sys.argv[1])
