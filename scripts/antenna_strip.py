"""Copies a GDS with the antenna diode cell emptied, so that no diode protects any gate."""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell("sg13g2_antennanp")
if cell is None:
    sys.exit(f"{sys.argv[1]} has no sg13g2_antennanp")
print(f"sg13g2_antennanp: {cell.parent_cells()} parent cells, emptied")
cell.clear()
layout.write(sys.argv[2])
