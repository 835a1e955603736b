"""Writes the two layouts of the antenna check's self-test into a folder.

usage: python make_cases.py FOLDER   (with the klayout module)

wire.gds: one gate 0.2 x 1.0 um with a Metal1 and Metal2 wire of 60.4 um2 on its poly, a ratio of about 300 on
Metal2, and no diffusion on the net. wire_diode.gds: the same with a 1 x 1 um N+ diffusion joined to the Metal1,
which protects every layer. Layers are the kit's GDS numbers as the antenna deck reads them.
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def write(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    # Transistor: poly across the active area, contacted on the field beyond it
    box(top, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(top, layout, GATPOLY, 0.9, -0.3, 1.1, 2.8)
    box(top, layout, CONT, 0.92, 2.5, 1.08, 2.66)
    box(top, layout, METAL1, 0.85, 2.45, 5.0, 2.71)
    box(top, layout, VIA1, 4.7, 2.5, 4.89, 2.69)
    # Long Metal2 wire: 0.2 x 300 um
    box(top, layout, METAL2, 4.65, 2.45, 304.65, 2.75)
    if diode:
        box(top, layout, ACTIV, 3.0, 4.0, 4.0, 5.0)
        box(top, layout, CONT, 3.42, 4.42, 3.58, 4.58)
        box(top, layout, METAL1, 3.35, 2.45, 3.65, 4.65)
    layout.write(path)


folder = sys.argv[1]
write(f"{folder}/wire.gds", diode=False)
write(f"{folder}/wire_diode.gds", diode=True)
