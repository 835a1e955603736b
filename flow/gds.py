import re
import sys

import pya

# Settings come from klayout -rd as globals.
design = globals()["design"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
allow_empty = re.compile(globals()["allow_empty"])
keepout = [float(value) for value in globals()["keepout"].split()]
if len(keepout) != 4:
    print(f"[ERROR GDS] the keep-out box has {len(keepout)} numbers, not four")
    sys.exit(1)

# DEF AND CELLS
# LEF paths are given whole, so the result does not depend on the folder of the DEF.
technology = pya.Technology()
technology.load(globals()["tech_file"])
options = technology.load_layout_options
options.lefdef_config.map_file = globals()["map_file"]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# LEF macros are drawn from their LEF, so that their obstructions can bound the metal fill.
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(globals()["def_file"], options)
top_index = layout.cell(design).cell_index()

# The macros' LEF obstructions bound the metal fill over them, so they are taken before the LEF cells are emptied.
# Pads and cells are filled from their drawn metal, as the kit's own filler does, because the pads' obstructions
# cover whole cells and would leave Metal2 under its density.
metal_fill_layers = (8, 10)  # Metal1, Metal2
fill_macros = set(globals()["fill_macros"].split())
obstructions = {number: pya.Region() for number in metal_fill_layers}
for instance in layout.cell(design).each_inst():
    if instance.cell.name not in fill_macros:
        continue
    for number in metal_fill_layers:
        index = layout.find_layer(number, 4)
        if index is not None:
            shapes = pya.Region(instance.cell.begin_shapes_rec(index))
            obstructions[number].insert(shapes.transformed(instance.cplx_trans))
if len(fill_macros) and all(region.is_empty() for region in obstructions.values()):
    print("[ERROR GDS] no LEF obstruction found on the macros")
    sys.exit(1)

# Cells drawn from LEF are emptied and filled again from the kit's GDS. Vias and the cell that the reader makes for
# the DEF's metal fill stay as the DEF gave them.
def_fill = f"{design}_DEF_FILL"
for cell in layout.each_cell():
    if cell.cell_index() != top_index and cell.name != def_fill and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

problems = []
for cell in merged.each_cell():
    if cell.is_empty() and not allow_empty.fullmatch(cell.name):
        problems.append(f"cell {cell.name} has no layout in the kit's GDS")

# SEAL RING
seal = pya.Layout()
seal.read(globals()["seal_file"])
ring = merged.create_cell(seal.top_cell().name)
ring.copy_tree(seal.top_cell())
top.insert(pya.CellInstArray(ring.cell_index(), pya.Trans()))

seal_hole = pya.Region(ring.begin_shapes_rec(merged.layer(39, 0))).merged().holes()
if seal_hole.is_empty():
    problems.append("the seal ring has no closed EdgeSeal ring")

# The DEF's die area comes in on the boundary layer of the top cell.
die = pya.Region(top.shapes(merged.layer(189, 4))).bbox()
if ring.bbox() != die:
    problems.append(f"the seal ring spans {ring.dbbox()}, the die area {die.to_dtype(merged.dbu)}")

# FILL AREA
# Fill keeps 1.1 um from the keep-out and from every instance with front-end layers, the largest of the kit's fill
# spacings to drawn Activ, GatPoly, contacts and well edges. Bond pads have no front-end layers, so GatPoly fill also
# goes under them, while Activ fill keeps the recommended 11.2 um from pad openings (Pad.d1R). The area ends 4.9 um
# inside the seal ring (Seal.b).
dbu = merged.dbu


def box(x0, y0, x1, y1):
    return pya.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))


# Square corners (mode 3), so that a spacing grown around a corner holds in every direction (M2Fil.b counts the
# diagonal distance).
def grow(region, distance):
    return region.sized(round(distance / dbu), 3)


front_end = [merged.layer(number, datatype) for number, datatype in (
    (1, 0), (1, 23), (5, 0), (5, 23),  # Activ, GatPoly and their nofill marks
    (6, 0), (7, 0), (7, 21), (14, 0),  # Cont, nSD, nSD:block, pSD
    (26, 0), (28, 0), (31, 0), (32, 0), (44, 0), (46, 21))]  # TRANS, SalBlock, NWell, nBuLay, ThickGateOx, PWell:block
blocking = {}
outlines = pya.Region()
for instance in top.each_inst():
    index = instance.cell_index
    if index not in blocking:
        blocking[index] = index != ring.cell_index() and any(
            not instance.cell.begin_shapes_rec(layer).at_end() for layer in front_end)
    if blocking[index]:
        outlines.insert(instance.bbox())

free = grow(seal_hole, -4.9)
free -= grow(outlines, 1.1)
free -= grow(pya.Region(box(*keepout)), 1.1)
pad_keepout = grow(pya.Region(top.begin_shapes_rec(merged.layer(41, 0))), 11.2)

# ACTIV AND GATPOLY FILL
# Activ fill and GatPoly fill never overlap, so the fill forms no device. Each pass fills what the passes before it
# left, 1.1 um away from their shapes. Within a pass the pitch leaves the kit's minimum fill spacings (0.42 um for
# Activ, 0.8 um for GatPoly) and 1.1 um between the two layers.
passes = [
    ("FILL_MIXED", [(0.0, 0.0, 4.9, 8.9)], [(6.0, 0.0, 9.0, 8.9)], 10.1, 9.7),
    ("FILL_ACTIV", [(0.0, 0.0, 1.9, 1.9)], [], 2.32, 2.32),
    ("FILL_POLY", [], [(0.0, 0.0, 4.9, 4.9)], 5.7, 5.7),
    ("FILL_POLY_SMALL", [], [(0.0, 0.0, 1.4, 1.4)], 2.2, 2.2),
]
for name, activ, poly, pitch_x, pitch_y in passes:
    cell = merged.create_cell(f"{design}_{name}")
    for layer, shapes in ((1, activ), (5, poly)):
        for shape in shapes:
            cell.shapes(merged.layer(layer, 22)).insert(box(*shape))
    area = free - pad_keepout if activ else free
    top.fill_region(area, cell.cell_index(), cell.bbox(), pya.Vector(round(pitch_x / dbu), 0),
                    pya.Vector(0, round(pitch_y / dbu)), pya.Point(0, 0))
    placed = pya.Region()
    for parent in cell.each_parent_inst():
        placed.insert(parent.child_inst().bbox())
    free -= grow(placed, 1.1)

# METAL1 AND METAL2 FILL
# The DEF's fill shapes (2 x 5 um, 1 um from other metal) fit no gap between the cells' Metal1 and few between the
# Metal2 routes, so both layers get square fill here as well, 0.42 um from other metal and from other fill (M1Fil.b,
# M1Fil.c, M2Fil.b, M2Fil.c). The pitch of each pass keeps the local density near half, well under the 60% global
# and 75% window maxima. Tiles keep the flat sizing of the cells' metal short.
metal_area = grow(seal_hole, -4.9) - grow(pya.Region(box(*keepout)), 1.1)
metal_passes = {
    8: [(2.0, 1.0), (1.0, 0.6)],
    10: [(3.0, 1.0), (1.0, 0.6)],
}
for number in metal_fill_layers:
    processor = pya.TilingProcessor()
    processor.threads = int(globals().get("threads", "1"))
    processor.dbu = dbu
    processor.tile_size(200, 200)
    processor.tile_border(1, 1)
    processor.input("area", metal_area)
    processor.input("blocked", obstructions[number])
    for datatype in (0, 2, 22):  # drawing, pin, DEF fill
        processor.input(f"metal{datatype}", top.begin_shapes_rec(merged.layer(number, datatype)))
    processor.var("space", round(0.42 / dbu))
    free = pya.Region()
    processor.output("free", free)
    processor.queue("_output(free, (area & _tile) - (metal0 + metal2 + metal22 + blocked).sized(space, 3))")
    processor.execute(f"fill area on layer {number}")
    free.merge()

    for size, gap in metal_passes[number]:
        cell = merged.create_cell(f"{design}_FILL_M{'1' if number == 8 else '2'}_{size:g}")
        cell.shapes(merged.layer(number, 22)).insert(box(0.0, 0.0, size, size))
        step = round((size + gap) / dbu)
        # A fixed origin keeps every fill square on the 5 nm drawing grid, where a free origin put 24,336 off it.
        top.fill_region(free, cell.cell_index(), cell.bbox(), pya.Vector(step, 0), pya.Vector(0, step),
                        pya.Point(0, 0))
        placed = pya.Region()
        for parent in cell.each_parent_inst():
            placed.insert(parent.child_inst().bbox())
        free -= grow(placed, 0.42)

# OUTPUT
# Without dates in the library and cell headers, two builds of one commit give the same file byte for byte.
save = pya.SaveLayoutOptions()
save.write_context_info = False
save.gds2_write_timestamps = False
merged.write(globals()["out_file"], save)

for problem in problems:
    print(f"[ERROR GDS] {problem}")
sys.exit(1 if problems else 0)
