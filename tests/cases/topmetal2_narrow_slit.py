# A supply trunk of two TopMetal2 lines of 25 um, 4 um apart over 4,500 um,
# as a GDS for the TopMetal2 space check. Run with the klayout Python module:
# topmetal2_narrow_slit.py OUT.gds

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("topmetal2_narrow_slit")
topmetal2 = layout.layer(134, 0)
cell.shapes(topmetal2).insert(db.DBox(0.0, 0.0, 25.0, 4500.0))
cell.shapes(topmetal2).insert(db.DBox(29.0, 0.0, 54.0, 4500.0))
layout.write(sys.argv[1])
