import csv
import json
import re
import sys

REGIONS = ["west_column", "east_column", "control_band", "channels", "corridor", "rest"]
MASTERS = ["sg13g2_decap_8", "sg13g2_decap_4"]


def fail(message):
    print(f"decap report: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_counts(path):
    counts = {}
    for row in csv.DictReader(read_text(path).splitlines(), delimiter="\t"):
        if row["region"] not in REGIONS or row["master"] not in MASTERS:
            fail(f"{path}: unknown region or master in {row}")
        key = (row["region"], row["master"], row["origin"])
        counts[key] = counts.get(key, 0) + int(row["count"])
    return counts


def count(counts, region, master, origins):
    return sum(counts.get((region, master, origin), 0) for origin in origins)


if len(sys.argv) != 9:
    fail("usage: report.py ROUTE_TSV FINAL_TSV CAP_OUT DECK SIGNOFF_JSON OWN_POWER RPT RST")
route_tsv, final_tsv, cap_out, deck, signoff_json, own_power, rpt_file, rst_file = sys.argv[1:]

# CELL CAPACITANCE
capacitance = {}
for line in read_text(cap_out).splitlines():
    fields = line.split()
    if len(fields) != 2 or fields[0] not in MASTERS or not re.fullmatch(r"[-+\d.eE]+", fields[1]):
        fail(f"{cap_out}: unparsed line '{line}'")
    capacitance[fields[0]] = float(fields[1])
if sorted(capacitance) != sorted(MASTERS) or min(capacitance.values()) <= 0:
    fail(f"{cap_out}: capacitance missing or not positive: {capacitance}")
match = re.search(r"^\.param supply=([\d.]+)$", read_text(deck), re.M)
if not match:
    fail(f"{deck}: no supply parameter")
deck_supply = float(match.group(1))

# VIRUS POWER
report = json.loads(read_text(signoff_json))
try:
    figures = report["figures"]
    items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
    core_mw = figures["power_mw"] - figures["pad_power_mw"]
    total = re.search(r"on the run test=virus, mode (\w+), corner \w+_(\d+)p(\d+)V_", items["total"])
    period = re.search(r"runs clk at ([\d.]+) ns", items["period/clk"])
except (KeyError, TypeError) as error:
    fail(f"{signoff_json}: no power figure {error}")
if not total or not period:
    fail(f"{signoff_json}: the virus run's corner or clock period is not in the power check")
supply = float(f"{total.group(2)}.{total.group(3)}")
frequency = 1e3 / float(period.group(1))
if abs(supply - deck_supply) > 1e-9:
    fail(f"the sign-off's supply {supply} V differs from the deck's {deck_supply} V")
match = re.search(r"^virus\s+standard cells\s+([\d.]+) mW", read_text(own_power), re.M)
if not match:
    fail(f"{own_power}: no virus line")
cells_mw = float(match.group(1))

# TABLES
route = read_counts(route_tsv)
final = read_counts(final_tsv)
states = {
    "route": (route, ["route", "refill"]),
    "eco": (final, ["route"]),
    "refill": (final, ["refill"]),
    "final": (final, ["route", "refill"]),
}
rows = []
for region in REGIONS + ["total"]:
    regions = REGIONS if region == "total" else [region]
    row = {"region": region}
    for state, (counts, origins) in states.items():
        cells = {m: sum(count(counts, r, m, origins) for r in regions) for m in MASTERS}
        row[state] = cells
        row[state + "_nf"] = sum(cells[m] * capacitance[m] for m in MASTERS) * 1e9
    before = row["route_nf"]
    row["taken"] = (before - row["eco_nf"]) / before if before else 0.0
    rows.append(row)
totals = rows[-1]

powers = [("sign-off, core (total less pads)", core_mw), ("own power check, standard cells", cells_mw)]
charge_rows = []
for label, milliwatts in powers:
    charge = milliwatts * 1e-3 / (supply * frequency * 1e6)
    for state in ["route", "eco", "final"]:
        farads = totals[state + "_nf"] * 1e-9
        charge_rows.append((label, milliwatts, charge, state, farads, farads * supply / charge, charge / farads))

names = {"route": "before the eco stage", "eco": "after the eco stage", "final": "final layout"}
with open(rpt_file, "w") as rpt:
    rpt.write("decap cells by region: decap_8 / decap_4 and capacitance\n")
    rpt.write(f"{'region':14} {'route stage':>22} {'after eco':>22} {'put back':>22} {'final':>22} {'eco took':>9}\n")
    for row in rows:
        cells = []
        for state in states:
            cells.append(f"{row[state]['sg13g2_decap_8']:>6} {row[state]['sg13g2_decap_4']:>5} {row[state + '_nf']:7.3f} nF")
        rpt.write(f"{row['region']:14} {' '.join(f'{c:>22}' for c in cells)} {row['taken'] * 100:8.1f}%\n")
    rpt.write(
        f"cell capacitance (ngspice, typical models, {deck_supply:.2f} V, 25 C, AC at 137 MHz): "
        + ", ".join(f"{m} {capacitance[m] * 1e15:.2f} fF" for m in MASTERS)
        + "\n"
    )
    rpt.write(f"virus run: supply {supply:.2f} V, clk {period.group(1)} ns ({frequency:.2f} MHz)\n")
    for label, milliwatts, charge, state, farads, ratio, droop in charge_rows:
        rpt.write(
            f"{label} {milliwatts:.3f} mW: charge per cycle {charge * 1e12:.1f} pC; {names[state]} decap "
            f"{farads * 1e9:.3f} nF holds {farads * supply * 1e12:.0f} pC, ratio {ratio:.2f}, droop {droop * 1e3:.0f} mV\n"
        )

with open(rst_file, "w") as rst:
    rst.write(".. Generated by tests/decap/report.py from the decap counts, the ngspice deck and the sign-off report.\n\n")
    rst.write(".. list-table::\n   :header-rows: 1\n\n")
    header = ["Region", "Before the eco stage", "After the eco stage", "Put back", "Final", "Taken out by the eco stage"]
    rst.write("".join(f"   {'*' if i == 0 else ' '} - {h}\n" for i, h in enumerate(header)))
    for row in rows:
        values = [row["region"].replace("_", " ")]
        for state in states:
            values.append(f"{row[state]['sg13g2_decap_8']:,} / {row[state]['sg13g2_decap_4']:,} ({row[state + '_nf']:.3f} nF)")
        values.append(f"{row['taken'] * 100:.1f} %")
        rst.write("".join(f"   {'*' if i == 0 else ' '} - {v}\n" for i, v in enumerate(values)))
    rst.write("\n.. list-table::\n   :header-rows: 1\n\n")
    header = ["Virus power", "Charge per cycle", "Decap", "Decap charge C V", "Ratio", "Droop Q / C"]
    rst.write("".join(f"   {'*' if i == 0 else ' '} - {h}\n" for i, h in enumerate(header)))
    for label, milliwatts, charge, state, farads, ratio, droop in charge_rows:
        values = [
            f"{milliwatts:.2f} mW ({label})",
            f"{charge * 1e12:.1f} pC",
            f"{farads * 1e9:.3f} nF ({names[state]})",
            f"{farads * supply * 1e12:.0f} pC",
            f"{ratio:.2f}",
            f"{droop * 1e3:.0f} mV",
        ]
        rst.write("".join(f"   {'*' if i == 0 else ' '} - {v}\n" for i, v in enumerate(values)))
