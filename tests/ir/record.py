import math
import os
import re
import sys

import numpy as np
import odb

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
sys.path.insert(0, os.path.join(here, "..", "power"))
import png  # noqa: E402
import units  # noqa: E402

NETS = ("VDD", "VSS")
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}
LIMIT_MV = 24.0                 # at 1.25 times the virus power
VIRUS_LIMIT_MV = 19.2           # the same limit at the virus power, since static drop is linear in current
MARGIN = 1.25
WORST_COUNT = 20
KEEPOUT_RIM = 60.0              # um around the keep-out that counts as its surroundings
BAND_GAP = 50.0                 # a gap between state-SRAM rows wider than this is a lane band
PIXEL = 2.5                     # um per pixel of the drop maps
CURRENT_TOLERANCE = 0.01        # the logs give the net's power to three digits


def fail(reason):
    print(f"IR RECORD FAIL: {reason}")
    sys.exit(1)


if len(sys.argv) != 4:
    print("usage: openroad -python -exit tests/ir/record.py SIGNOFF_DIR DATABASE OUT_DIR")
    fail("bad arguments")
signoff, database, out = sys.argv[1:]

# INPUTS
for net in NETS:
    for kind in ("voltage.csv", "current.csv", "log"):
        path = os.path.join(signoff, "ir", f"{net}.{kind}")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"no {path}")
if not os.path.isfile(database):
    fail(f"no database {database}")
os.makedirs(out, exist_ok=True)

# SIGN-OFF LOGS
logs = {}
for net in NETS:
    text = open(os.path.join(signoff, "ir", f"{net}.log")).read()
    figures = {}
    for key, label in (("power", "Total power"), ("supply", "Supply voltage"), ("worst", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*([-+0-9.eE]+)\s*[WV]\s*$", text, re.M)
        if not match:
            fail(f"no '{label}' line in {net}.log")
        figures[key] = float(match.group(1))
    logs[net] = figures
supply = logs["VDD"]["supply"]
if supply <= 0:
    fail(f"VDD.log gives a supply of {supply} V")

# DATABASE
db = odb.dbDatabase.create()
if odb.read_db(db, database) is None or db.getChip() is None:
    fail(f"cannot read {database}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def um_box(box):
    return np.array([box.xMin(), box.yMin(), box.xMax(), box.yMax()], dtype=float) / dbu


die = um_box(block.getDieArea())
core = um_box(block.getCoreArea())

macros = []
pads = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith("RM_IHPSG13_"):
        macros.append((inst.getName(), um_box(inst.getBBox())))
    elif master.getName() in SUPPLY_PADS:
        pads.append({"name": inst.getName(), "net": SUPPLY_PADS[master.getName()], "box": um_box(inst.getBBox())})
if not macros:
    fail(f"no SRAM macro in {database}")
if sorted(pad["net"] for pad in pads) != sorted(["VDD"] * 5 + ["VSS"] * 5):
    fail(f"{len(pads)} core supply pads in {database}, not five of each net")

# The keep-out carries an obstruction on every metal, so it is the one box that they all share.
layer_names = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
shared = None
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    key = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    shared = shared if shared is not None else {}
    shared.setdefault(key, set()).add(box.getTechLayer().getName())
keepouts = [key for key, layers in (shared or {}).items() if set(layer_names) <= layers]
if len(keepouts) != 1:
    fail(f"{len(keepouts)} obstructions on every metal in {database}, expected the keep-out alone")
keepout = np.array(keepouts[0], dtype=float) / dbu

# Sources: the net's pins on their highest layer, as the sign-off command feeds the net there.
levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
sources = {}
for net in NETS:
    boxes = []
    for port in block.findNet(net).getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                boxes.append((box.getTechLayer().getName(), um_box(box)))
    if not boxes:
        fail(f"{net} has no pin to feed it")
    top = max(levels.get(layer, 0) for layer, _ in boxes)
    sources[net] = [box for layer, box in boxes if levels.get(layer, 0) == top]

# Grid shapes of each net, for wire widths and via cut counts
layer_index = {layer.getName(): number for number, layer in enumerate(tech.getLayers())}
layer_of_index = {number: name for name, number in layer_index.items()}
wires = {}
vias = {}
for net in NETS:
    wires[net] = {}
    vias[net] = []
    for swire in block.findNet(net).getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                if via is None:
                    continue
                cuts = 0
                if hasattr(via, "hasParams") and via.hasParams():
                    params = via.getViaParams()
                    cuts = params.getNumCutRows() * params.getNumCutCols()
                else:
                    cuts = sum(1 for shape in via.getBoxes()
                               if shape.getTechLayer() is not None and shape.getTechLayer().getType() == "CUT")
                vias[net].append((layer_index[via.getBottomLayer().getName()], layer_index[via.getTopLayer().getName()],
                                  um_box(box), cuts))
            else:
                wires[net].setdefault(layer_index[box.getTechLayer().getName()], []).append(um_box(box))

# ZONES
# The macro stack, its rows and the lane bands between the state-SRAM rows.
stack_x0 = min(box[0] for _, box in macros)
stack_x1 = max(box[2] for _, box in macros)
rows = sorted({(round(box[1], 3), round(box[3], 3)) for name, box in macros if "state" in name})
bands = [(low[1], high[0]) for low, high in zip(rows, rows[1:]) if high[0] - low[1] > BAND_GAP]
profile_top = max((box[3] for name, box in macros if "profile" in name), default=core[1])


def zone(x, y):
    if (keepout[0] - KEEPOUT_RIM <= x <= keepout[2] + KEEPOUT_RIM
            and keepout[1] - KEEPOUT_RIM <= y <= keepout[3] + KEEPOUT_RIM):
        return "beside the keep-out"
    for number, (low, high) in enumerate(bands):
        if low <= y <= high:
            side = "west column" if x < stack_x0 else "east column" if x > stack_x1 else "channel"
            return f"lane band {number}, {side}"
    if x < stack_x0:
        return "west column"
    if x > stack_x1:
        return "east column"
    if rows and profile_top <= y <= rows[0][0]:
        return "control band"
    if rows and y > rows[-1][1]:
        return "north margin"
    return "beside an SRAM"


def in_band(y):
    inside = np.zeros(len(y), dtype=bool)
    for low, high in bands:
        inside |= (y >= low) & (y <= high)
    return inside


# NODE VOLTAGES
drops = {}
for net in NETS:
    names, xs, ys, volts = [], [], [], []
    with open(os.path.join(signoff, "ir", f"{net}.voltage.csv")) as lines:
        header = next(lines).strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            fail(f"unexpected header in {net}.voltage.csv: {header}")
        for line in lines:
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                fail(f"unparsed line in {net}.voltage.csv: {line.strip()}")
            names.append(fields[0].replace("\\", ""))
            xs.append(float(fields[3]))
            ys.append(float(fields[4]))
            volts.append(float(fields[5]))
    volts = np.array(volts)
    drop = (supply - volts if net == "VDD" else volts) * 1e3
    drops[net] = {"names": np.array(names, dtype=object), "x": np.array(xs), "y": np.array(ys), "drop": drop}
    worst = drop.max()
    if abs(worst - logs[net]["worst"] * 1e3) > 0.05 + 0.005 * worst:
        fail(f"{net} nodes give a worst drop of {worst:.2f} mV, the log {logs[net]['worst'] * 1e3:.2f} mV")


# SEGMENT CURRENTS
def read_currents(path):
    text = open(path).read()
    header, _, body = text.partition("\n")
    if not header.startswith("Node0 Layer,Node0 X location"):
        fail(f"unexpected header in {path}: {header}")
    for name in sorted(layer_index, key=len, reverse=True):
        body = body.replace(name + ",", f"{layer_index[name]},")
    try:
        table = np.loadtxt(body.splitlines(), delimiter=",", ndmin=2)
    except ValueError as error:
        fail(f"unparsed segment in {path} ({error})")
    if table.shape[1] != 7:
        fail(f"{path} has {table.shape[1]} columns")
    return {"layer0": table[:, 0].astype(int), "x0": table[:, 1], "y0": table[:, 2], "layer1": table[:, 3].astype(int),
            "x1": table[:, 4], "y1": table[:, 5], "current": np.abs(table[:, 6])}


currents = {net: read_currents(os.path.join(signoff, "ir", f"{net}.current.csv")) for net in NETS}

# SOURCE CURRENT
# Every segment with one end on a source carries current out of it (VDD) or into it (VSS).
totals = {net: logs[net]["power"] / supply for net in NETS}
fed = {}
for net in NETS:
    segments = currents[net]
    ends = []
    for x, y in (("x0", "y0"), ("x1", "y1")):
        inside = np.zeros(len(segments["current"]), dtype=bool)
        for box in sources[net]:
            inside |= ((segments[x] >= box[0]) & (segments[x] <= box[2]) & (segments[y] >= box[1])
                       & (segments[y] <= box[3]))
        ends.append(inside)
    fed[net] = segments["current"][ends[0] != ends[1]].sum()
    if abs(fed[net] - totals[net]) > CURRENT_TOLERANCE * totals[net]:
        fail(f"{net} sources carry {fed[net] * 1e3:.2f} mA against {totals[net] * 1e3:.2f} mA from the log's power")


# PAD CURRENTS
# A rectangle inset from the die edge separates the pad ring from the core ring. Its segments carry the whole
# current of the net in one direction only when their magnitudes add up to that current, so the inset is swept
# from the middle of the pads to the core edge, and the cut with the smallest sum is taken. A pad's pin shapes are
# joined inside the pad without a segment, so a cut through a pin carries less than the net's current and is
# skipped.
def side_of(box):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x, "south": centre_y - die[1],
                 "north": die[3] - centre_y}
    return min(distances, key=distances.get)


pad_inner = min(min(pad["box"][0] - die[0], die[2] - pad["box"][2], pad["box"][1] - die[1], die[3] - pad["box"][3])
                for pad in pads)
pad_depth = max(pad["box"][2] - pad["box"][0] if side_of(pad["box"]) in ("west", "east")
                else pad["box"][3] - pad["box"][1] for pad in pads)
core_inset = min(core[0] - die[0], die[2] - core[2], core[1] - die[1], die[3] - core[3])
pad_currents = {}
cuts = {}
for net in NETS:
    segments = currents[net]
    best = None
    for inset in np.arange(pad_inner + pad_depth / 2, core_inset, 0.25):
        bounds = (die[0] + inset, die[1] + inset, die[2] - inset, die[3] - inset)
        inside0 = ((segments["x0"] > bounds[0]) & (segments["x0"] < bounds[2]) & (segments["y0"] > bounds[1])
                   & (segments["y0"] < bounds[3]))
        inside1 = ((segments["x1"] > bounds[0]) & (segments["x1"] < bounds[2]) & (segments["y1"] > bounds[1])
                   & (segments["y1"] < bounds[3]))
        crossing = np.nonzero(inside0 != inside1)[0]
        if len(crossing) == 0:
            continue
        total = segments["current"][crossing].sum()
        if total < totals[net] * (1 - CURRENT_TOLERANCE):
            continue
        if best is None or total < best[1] * (1 - 1e-3) or (total <= best[1] * (1 + 1e-3)
                                                          and len(crossing) < len(best[2])):
            best = (inset, total, crossing, inside0)
    if best is None:
        fail(f"no cut between the pads and the core carries the {net} current")
    inset, total, crossing, inside0 = best
    if abs(total - totals[net]) > CURRENT_TOLERANCE * totals[net]:
        fail(f"the best cut between the pads and the core carries {total * 1e3:.2f} mA of {net} in both directions "
             f"against {totals[net] * 1e3:.2f} mA, so the pads' share is not defined")
    cuts[net] = (inset, len(crossing), total)
    shares = {}
    for index in crossing:
        outer = "1" if inside0[index] else "0"
        x = segments["x" + outer][index]
        y = segments["y" + outer][index]
        side = min({"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}.items(),
                   key=lambda item: item[1])[0]
        along = y if side in ("west", "east") else x
        owner = f"pad-ring joins, {side}"
        for pad in pads:
            low, high = (pad["box"][1], pad["box"][3]) if side in ("west", "east") else (pad["box"][0], pad["box"][2])
            if pad["net"] == net and side_of(pad["box"]) == side and low - 10 <= along <= high + 10:
                owner = pad["name"]
        shares[owner] = shares.get(owner, 0.0) + segments["current"][index]
    pad_currents[net] = shares

# CURRENT DENSITY
# Limits: the kit's technology LEF, DCCURRENTDENSITY AVERAGE, which the kit's process specification (section
# 2.15, maximum current densities) gives as mA per um of width for wires and mA per cut for vias, at 105 C for
# 11 years.
lef_path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef",
                        "sg13g2_tech.lef")
limits = {}
if os.path.isfile(lef_path):
    for name, body in re.findall(r"^\s*LAYER\s+(\w+)\s*\n(.*?)^\s*END\s+\1", open(lef_path).read(), re.M | re.S):
        match = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;", body, re.M)
        if match:
            limits[name] = float(match.group(1))
em_rows = []
em_unchecked = []
em_note = ""
if not limits:
    em_note = (f"Electromigration was not checked: the kit's technology LEF ({lef_path}) was not found or gives no "
               f"DC current density.")
else:
    for net in NETS:
        segments = currents[net]
        same = segments["layer0"] == segments["layer1"]
        width = np.zeros(len(same))
        horizontal = same & (np.abs(segments["y0"] - segments["y1"]) < 1e-6)
        vertical = same & (np.abs(segments["x0"] - segments["x1"]) < 1e-6)
        for layer, boxes in wires[net].items():
            on_layer = np.nonzero(same & (segments["layer0"] == layer))[0]
            if len(on_layer) == 0:
                continue
            x0, y0 = segments["x0"][on_layer], segments["y0"][on_layer]
            x1, y1 = segments["x1"][on_layer], segments["y1"][on_layer]
            for box in boxes:
                inside = ((np.minimum(x0, x1) >= box[0] - 1e-3) & (np.maximum(x0, x1) <= box[2] + 1e-3)
                          & (np.minimum(y0, y1) >= box[1] - 1e-3) & (np.maximum(y0, y1) <= box[3] + 1e-3))
                if not inside.any():
                    continue
                across = np.where(horizontal[on_layer], box[3] - box[1],
                                  np.where(vertical[on_layer], box[2] - box[0], min(box[2] - box[0], box[3] - box[1])))
                chosen = on_layer[inside]
                width[chosen] = np.maximum(width[chosen], across[inside])
        via_current = np.zeros(len(vias[net]))
        matched = np.zeros(len(same), dtype=bool)
        between = np.nonzero(~same)[0]
        low = np.minimum(segments["layer0"], segments["layer1"])[between]
        high = np.maximum(segments["layer0"], segments["layer1"])[between]
        x, y = segments["x0"][between], segments["y0"][between]
        for number, (bottom, top, box, count) in enumerate(vias[net]):
            inside = ((low == bottom) & (high == top) & (x >= box[0] - 1e-3) & (x <= box[2] + 1e-3)
                      & (y >= box[1] - 1e-3) & (y <= box[3] + 1e-3) & ~matched[between])
            via_current[number] = segments["current"][between[inside]].sum()
            matched[between[inside]] = True
        for layer in sorted(set(segments["layer0"][same])):
            name = layer_of_index[layer]
            on_layer = same & (segments["layer0"] == layer)
            known = on_layer & (width > 0)
            missing = on_layer & (width == 0)
            if missing.any():
                em_unchecked.append(f"{net} {name}: {int(missing.sum())} segments on cell, pad or SRAM pin shapes, "
                                    f"which have no wire of the net to give their width, up to "
                                    f"{segments['current'][missing].max() * 1e3:.2f} mA")
            if not known.any():
                continue
            if name not in limits:
                em_unchecked.append(f"{net} {name}: no limit in the kit's technology LEF")
                continue
            density = segments["current"][known] * 1e3 / width[known]
            worst = int(np.argmax(density))
            index = np.nonzero(known)[0][worst]
            em_rows.append([net, name, str(int(known.sum())), f"{density[worst]:.3f} mA/um",
                            f"{limits[name]:g} mA/um", f"{100 * density[worst] / limits[name]:.1f}%",
                            f"({segments['x0'][index]:.0f}, {segments['y0'][index]:.0f})",
                            str(int((density > limits[name]).sum()))])
        for bottom, top in sorted({(entry[0], entry[1]) for entry in vias[net]}):
            cut = layer_of_index.get(bottom + 1)
            numbers = [number for number, entry in enumerate(vias[net]) if entry[0] == bottom and entry[1] == top]
            per_cut = np.array([via_current[number] * 1e3 / max(vias[net][number][3], 1) for number in numbers])
            if cut not in limits or len(per_cut) == 0:
                em_unchecked.append(f"{net} vias {layer_of_index[bottom]} to {layer_of_index[top]}: no limit")
                continue
            worst = int(np.argmax(per_cut))
            box = vias[net][numbers[worst]][2]
            em_rows.append([net, cut, str(len(numbers)), f"{per_cut[worst]:.3f} mA/cut", f"{limits[cut]:g} mA/cut",
                            f"{100 * per_cut[worst] / limits[cut]:.1f}%",
                            f"({(box[0] + box[2]) / 2:.0f}, {(box[1] + box[3]) / 2:.0f})",
                            str(int((per_cut > limits[cut]).sum()))])
        loose = ~same & ~matched
        if loose.any():
            em_unchecked.append(f"{net} vias: {int(loose.sum())} segments between layers outside the net's own vias "
                                f"(pad and SRAM pins), up to {segments['current'][loose].max() * 1e3:.2f} mA")
    em_note = ("Limits are the kit's DC current densities (technology LEF, DCCURRENTDENSITY AVERAGE), which the "
               "process specification gives for 105 C and 11 years, below the 125 C of the slow corner.")

# SUMMARY FIGURES
summary = []
worst_rows = {}
zone_rows = []
for net in NETS:
    data = drops[net]
    order = np.argsort(-data["drop"])
    seen = set()
    chosen = []
    for index in order:
        name = data["names"][index]
        if name in seen:
            continue
        seen.add(name)
        chosen.append(index)
        if len(chosen) == WORST_COUNT:
            break
    worst_rows[net] = [[str(rank + 1), data["names"][index], units.unit_of_instance(data["names"][index]),
                        f"{data['x'][index]:.1f}", f"{data['y'][index]:.1f}", f"{data['drop'][index]:.2f}",
                        zone(data["x"][index], data["y"][index])] for rank, index in enumerate(chosen)]
    worst = data["drop"][order[0]]
    summary.append([net, f"{logs[net]['power'] * 1e3:.1f}", f"{totals[net] * 1e3:.1f}", f"{worst:.2f}",
                    f"{worst * MARGIN:.2f}", "met" if worst * MARGIN <= LIMIT_MV else "missed",
                    "met" if worst <= VIRUS_LIMIT_MV else "missed"])

    lane_names = np.array([name.startswith("u_core.g_lane[") for name in data["names"]])
    banded = in_band(data["y"]) & ~((data["x"] >= keepout[0]) & (data["y"] >= keepout[1]))
    rim = ((data["x"] >= keepout[0] - KEEPOUT_RIM) & (data["x"] <= keepout[2] + KEEPOUT_RIM)
           & (data["y"] >= keepout[1] - KEEPOUT_RIM) & (data["y"] <= keepout[3] + KEEPOUT_RIM))
    for label, mask in (("lane bands (by place)", banded), ("outside the lane bands", ~banded),
                        ("lane cells (by unit)", lane_names), ("all other cells", ~lane_names),
                        (f"within {KEEPOUT_RIM:g} um of the keep-out", rim), ("whole core", np.ones_like(rim))):
        values = data["drop"][mask]
        if len(values) == 0:
            fail(f"no {net} node in the {label}")
        zone_rows.append([net, label, str(len(values)), f"{values.mean():.2f}", f"{np.percentile(values, 95):.2f}",
                          f"{values.max():.2f}"])

pad_rows = []
for net in NETS:
    named = sorted(pad_currents[net].items(), key=lambda item: item[0])
    for owner, value in named:
        direction = "into the core" if net == "VDD" else "out of the core"
        pad_rows.append([net, owner, f"{value * 1e3:.2f}", f"{100 * value / totals[net]:.1f}%", direction])


# DROP MAPS
def ramp(count):
    anchors = np.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], dtype=float)
    positions = np.linspace(0, 1, len(anchors))
    steps = np.linspace(0, 1, count)
    return [tuple(int(round(np.interp(step, positions, anchors[:, channel]))) for channel in range(3))
            for step in steps]


COLOURS = 200
BACKGROUND, BLACK, MACRO, MACRO_FILL, VDD_PAD, VSS_PAD, HATCH = range(COLOURS, COLOURS + 7)
palette = ramp(COLOURS) + [(255, 255, 255), (0, 0, 0), (90, 90, 90), (215, 215, 215), (200, 30, 30), (30, 60, 200),
                           (150, 150, 150)]
scale_mv = math.ceil(max(drops[net]["drop"].max() for net in NETS))
bar = 130
width = int(math.ceil((die[2] - die[0]) / PIXEL))
height = int(math.ceil((die[3] - die[1]) / PIXEL))


def pixel(x, y):
    return (np.clip(((x - die[0]) / PIXEL).astype(int), 0, width - 1),
            np.clip(((die[3] - y) / PIXEL).astype(int), 0, height - 1))


def rectangle(image, box, colour, fill=None):
    (left, right), (top, bottom) = [np.sort(axis) for axis in pixel(np.array([box[0], box[2]]),
                                                                     np.array([box[3], box[1]]))]
    if fill is not None:
        region = image[top:bottom + 1, left:right + 1]
        region[region == BACKGROUND] = fill
    image[top:bottom + 1, [left, right]] = colour
    image[[top, bottom], left:right + 1] = colour


pictures = {}
for net in NETS:
    data = drops[net]
    level = np.full((height, width), -1.0)
    column, row = pixel(data["x"], data["y"])
    np.maximum.at(level, (row, column), data["drop"])

    # Cells sit a few microns apart, so each empty pixel takes the largest drop beside it.
    for _ in range(2):
        padded = np.pad(level, 1, constant_values=-1.0)
        neighbours = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        level = np.where(level < 0, neighbours, level)
    image = np.full((height, width + bar), BACKGROUND, dtype=np.uint8)
    filled = level >= 0
    image[:, :width][filled] = np.clip(level[filled] / scale_mv * (COLOURS - 1), 0, COLOURS - 1).astype(np.uint8)

    rectangle(image, core, BLACK)
    for _, box in macros:
        rectangle(image, box, MACRO, MACRO_FILL)
    rectangle(image, keepout, BLACK)
    (left, right), (top, bottom) = [np.sort(axis) for axis in pixel(keepout[[0, 2]], keepout[[3, 1]])]
    for offset in range(-(bottom - top), right - left, 8):
        for step in range(bottom - top):
            x = left + offset + step
            if left < x < right:
                image[top + step, x] = HATCH
    for pad in pads:
        colour = VDD_PAD if pad["net"] == "VDD" else VSS_PAD
        rectangle(image, pad["box"], colour)
        rectangle(image, pad["box"] + np.array([2, 2, -2, -2]), colour)
    colour = VDD_PAD if net == "VDD" else VSS_PAD
    for source in sources[net]:
        (left, right), (top, bottom) = [np.sort(axis) for axis in pixel(source[[0, 2]], source[[3, 1]])]
        image[top:bottom + 1, left:right + 1] = colour

    # Colour bar with its scale in mV
    bar_left = width + 20
    bar_top = 60
    bar_bottom = height - 60
    for y in range(bar_top, bar_bottom + 1):
        image[y, bar_left:bar_left + 24] = int(round((bar_bottom - y) / (bar_bottom - bar_top) * (COLOURS - 1)))
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        y = int(round(bar_bottom - fraction * (bar_bottom - bar_top)))
        image[y, bar_left + 24:bar_left + 30] = BLACK
        png.text(image, bar_left + 34, y - 7, f"{fraction * scale_mv:.1f}", BLACK)
    png.text(image, bar_left, bar_top - 40, net, BLACK, 3)
    png.text(image, bar_left + 34, bar_bottom + 20, "mV", BLACK)
    path = os.path.join(out, f"{net}_drop.png")
    png.write(path, image, palette)
    pictures[net] = path


# RECORD
def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def plain(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in [header] + rows)


summary_header = ["Net", "Power (mW)", "Current (mA)", "Worst drop (mV)", "At 1.25 times the power (mV)",
                  f"Against {LIMIT_MV:g} mV", f"Against {VIRUS_LIMIT_MV:g} mV at the virus power"]
pad_header = ["Net", "Pad or join", "Current (mA)", "Share", "Direction"]
worst_header = ["Rank", "Instance", "Unit", "x (um)", "y (um)", "Drop (mV)", "Place"]
zone_header = ["Net", "Cells", "Nodes", "Mean drop (mV)", "95th percentile (mV)", "Worst (mV)"]
em_header = ["Net", "Layer", "Segments or vias", "Worst density", "Limit", "Use", "At (um)", "Over the limit"]
source_text = "; ".join(f"{net} at {len(sources[net])} pin shape{'s' if len(sources[net]) > 1 else ''} " +
                        ", ".join(f"({box[0]:.0f}, {box[1]:.0f}) to ({box[2]:.0f}, {box[3]:.0f})"
                                  for box in sources[net]) for net in NETS)
north_east = {net: sum(value for owner, value in pad_currents[net].items() if owner.endswith("north_east"))
              for net in NETS}
cut_text = "; ".join(f"{net} {cuts[net][1]} segments at {cuts[net][0]:.2f} um from the die edge, "
                     f"{cuts[net][2] * 1e3:.2f} mA" for net in NETS)

with open(os.path.join(out, "ir_record.rst"), "w") as record:
    record.write(list_table(summary_header, summary) + "\n")
    record.write(f"The sign-off command feeds each net at its pins on their highest layer: {source_text}. "
                 f"The current through the sources is {fed['VDD'] * 1e3:.2f} mA on VDD and "
                 f"{fed['VSS'] * 1e3:.2f} mA on VSS.\n"
                 f"The other supply pads carry current only through the pads' own supply bus.\n\n")
    record.write(f"Pad currents are the segment currents across a rectangle between the pad ring and the core ring "
                 f"({cut_text}). They add up to the net's current, so each flows one way.\n\n")
    record.write(list_table(pad_header, pad_rows) + "\n")
    record.write(f"The north-east pair carries {north_east['VDD'] * 1e3:.2f} mA (VDD) and "
                 f"{north_east['VSS'] * 1e3:.2f} mA (VSS).\n\n")
    record.write(list_table(zone_header, zone_rows) + "\n")
    for net in NETS:
        record.write(f"Worst {net} instances:\n\n")
        record.write(list_table(worst_header, worst_rows[net]) + "\n")
    if em_rows:
        record.write(list_table(em_header, em_rows) + "\n")
    record.write(em_note + "\n")
    if em_unchecked:
        record.write("\nNot checked for current density:\n\n")
        record.writelines(f"- {line}\n" for line in em_unchecked)
    record.write(f"\nIn the drop maps each pixel is {PIXEL:g} um and takes the largest drop of the cells in it. Red "
                 f"outlines are the VDD pads and blue ones the VSS pads, the filled box is the net's source, grey "
                 f"boxes are the SRAMs and the hatched square is the keep-out.\n\n")
    record.write("\n".join(f".. image:: {os.path.basename(pictures[net])}" for net in NETS) + "\n")

print(plain(summary_header, summary))
print(f"sources: {source_text}")
print(f"pad cut: {cut_text}")
print(plain(pad_header, pad_rows))
print(f"north-east pair: VDD {north_east['VDD'] * 1e3:.2f} mA, VSS {north_east['VSS'] * 1e3:.2f} mA")
print(plain(zone_header, zone_rows))
for net in NETS:
    print(f"worst {net} instances")
    print(plain(worst_header, worst_rows[net][:5]))
if em_rows:
    print(plain(em_header, em_rows))
print(em_note)
for line in em_unchecked:
    print(f"not checked: {line}")
for net in NETS:
    print(f"picture {pictures[net]}: {os.path.getsize(pictures[net]) // 1024} kB")
print(f"IR RECORD written to {out}")
