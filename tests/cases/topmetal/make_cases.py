"""Writes the two layouts of the top-metal check's self-test into a folder.

usage: python make_cases.py FOLDER   (with the klayout module)

close.gds: two TopMetal2 lines 7 um wide and 100 um long, 2 um apart, which breaks TM2.bR (5 um beside a line wider
than 5 um over a run of more than 50 um). apart.gds: the same lines 5 um apart. Layers are the kit's GDS numbers.
"""
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def write(path, gap):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal_case")
    shapes = top.shapes(layout.layer(*TOPMETAL2))
    shapes.insert(db.DBox(0.0, 0.0, 100.0, 7.0))
    shapes.insert(db.DBox(0.0, 7.0 + gap, 100.0, 14.0 + gap))
    layout.write(path)


folder = sys.argv[1]
write(f"{folder}/close.gds", gap=2.0)
write(f"{folder}/apart.gds", gap=5.0)
