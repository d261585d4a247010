# One gate on a 200 um Metal1 wire with no diode, as a GDS for the strict
# antenna check. Run with the klayout Python module: antenna_long_wire.py OUT.gds

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_long_wire")


def draw(layer, left, bottom, right, top):
    index = layout.layer(layer, 0)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


# Gate of 0.13 x 0.6 um, poly landing and contact north of the active area
draw(1, 0.0, 0.0, 1.0, 0.6)
draw(5, 0.435, -0.2, 0.565, 1.0)
draw(5, 0.35, 1.0, 0.65, 1.3)
draw(6, 0.42, 1.07, 0.58, 1.23)

# Metal1 landing and the wire, about 40 um2 against 0.078 um2 of gate
draw(8, 0.35, 1.0, 0.65, 1.3)
draw(8, 0.35, 1.1, 200.35, 1.3)

layout.write(sys.argv[1])
