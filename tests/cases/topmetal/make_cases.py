import sys

import klayout.db as db

TOPMETAL2 = (134, 0)  # kit GDS layer


def write(path, gap):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal_case")
    shapes = top.shapes(layout.layer(*TOPMETAL2))
    shapes.insert(db.DBox(0.0, 0.0, 100.0, 7.0))
    shapes.insert(db.DBox(0.0, 7.0 + gap, 100.0, 14.0 + gap))
    layout.write(path)


# LAYOUTS
# Two lines 7 um wide and 100 um long, 2 um apart (close, breaks TM2.bR) and 5 um apart (apart)
folder = sys.argv[1]
write(f"{folder}/close.gds", gap=2.0)
write(f"{folder}/apart.gds", gap=5.0)
