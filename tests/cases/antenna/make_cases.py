import sys

import klayout.db as db

# Kit GDS layers as the antenna deck reads them
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


# A 0.2 x 1.0 um gate, contacted on the field, under a Metal1 stub and a Metal2 wire 0.3 um wide. With diode set,
# a 1 x 1 um N+ diffusion joins the Metal1.
def write(path, wire_length, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    box(top, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(top, layout, GATPOLY, 0.9, -0.3, 1.1, 2.8)
    box(top, layout, CONT, 0.92, 2.5, 1.08, 2.66)
    box(top, layout, METAL1, 0.85, 2.45, 5.0, 2.71)
    box(top, layout, VIA1, 4.7, 2.5, 4.89, 2.69)
    box(top, layout, METAL2, 4.65, 2.45, 4.65 + wire_length, 2.75)
    if diode:
        box(top, layout, ACTIV, 3.0, 4.0, 4.0, 5.0)
        box(top, layout, CONT, 3.42, 4.42, 3.58, 4.58)
        box(top, layout, METAL1, 3.35, 2.45, 3.65, 4.65)
    layout.write(path)


# LAYOUTS
# Metal2 ratios of about 450 (wire) and 205 (wire_standing), and none where the diode joins (wire_diode)
folder = sys.argv[1]
write(f"{folder}/wire.gds", 300.0, diode=False)
write(f"{folder}/wire_standing.gds", 133.0, diode=False)
write(f"{folder}/wire_diode.gds", 300.0, diode=True)
