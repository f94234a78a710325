"""Writes a small SG13G2 layout of four gates for the antenna check to judge."""

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_cases")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def gate(x, plate):
    """An n-channel gate of 0.2 um2 with a poly contact and a Metal1 plate of 1 um2 plus `plate`."""
    box(ACTIV, x, 0, x + 2, 1)
    box(GATPOLY, x + 0.9, -0.5, x + 1.1, 2.2)
    box(CONT, x + 0.92, 1.8, x + 1.08, 1.96)
    box(METAL1, x + 0.5, 1.5, x + 1.5, 2.5)
    box(METAL1, x + 0.5, 2.5, x + 0.5 + plate, 3.5)


def diode(x, y):
    box(ACTIV, x, y, x + 1, y + 1)
    box(CONT, x + 0.42, y + 0.42, x + 0.58, y + 0.58)
    box(METAL1, x, y, x + 1, y + 1)


# 255 with no diode: fails
gate(0, 50)

# 255 with a diode on the plate's Metal1: protected
gate(100, 50)
diode(140, 3.5)

# 255 with a diode that only Metal2 joins: fails, since the Metal1 plate is etched before the join
gate(200, 50)
diode(240, 5)
box(VIA1, 240.4, 3.0, 240.6, 3.2)
box(VIA1, 240.4, 5.4, 240.6, 5.6)
box(METAL2, 240.2, 2.8, 240.8, 5.8)

# 210 with no diode: over the rule and within the bar
gate(300, 41)

layout.write(sys.argv[1])
