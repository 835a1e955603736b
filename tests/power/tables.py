import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import units  # noqa: E402

WORKLOADS = ("sustained", "virus")
GROUPS = [("clock", "Clock", "clock network"), ("sequential", "Sequential", "sequential"),
          ("combinational", "Combinational", "combinational"), ("macro", "Macro", "macro"), ("pad", "Pad", "pad")]
# Share of the workload's total by which a sum may differ from report_power. The instance powers add up to within a
# few microwatts of its figures (0.003% on the netlist of commit 84ab7fa), while one clock-tree buffer draws about
# 20 uW (0.015%).
TOLERANCE = 1e-4


def fail(reason):
    print(f"POWER FAIL: {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("work")
parser.add_argument("--rst", action="store_true", help="print list-tables for a run record")
options = parser.parse_args()
work = options.work

try:
    log = open(os.path.join(work, "power.log")).read()
except OSError as error:
    fail(f"no report {work}/power.log ({error.strerror})")

# REPORT_POWER GROUPS
number = r"(-?\d+\.\d+e[-+]\d+|-?\d+\.\d+)"
reported = {}
for workload in WORKLOADS:
    block = re.search(rf"^ANNOTATED {workload} .*?\n(Group .*?^Total .*?)$", log, re.M | re.S)
    if not block:
        fail(f"no report_power table for the {workload} run in {work}/power.log")
    rows = {}
    for line in block.group(1).splitlines():
        match = re.match(rf"^(\w+)\s+{number}\s+{number}\s+{number}\s+{number}\s+", line)
        if match:
            rows[match.group(1)] = float(match.group(5))
    for _, name, _ in GROUPS + [(None, "Total", None)]:
        if name not in rows:
            fail(f"no {name} row in the {workload} report_power table")
    reported[workload] = rows

# INSTANCES
power = {workload: {} for workload in WORKLOADS}
group_power = {workload: {key: 0.0 for key, _, _ in GROUPS} for workload in WORKLOADS}
order = units.order()
for workload in WORKLOADS:
    path = os.path.join(work, f"{workload}.instances.tsv")
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        fail(f"no instance table {path} ({error.strerror})")
    if not rows:
        fail(f"{path} lists no instance")
    for row in rows:
        try:
            total = float(row["total_w"])
        except (KeyError, TypeError, ValueError):
            fail(f"unparsed line in {path}: {row}")
        if row["group"] not in group_power[workload]:
            fail(f"unknown power group {row['group']} in {path}")
        unit = units.unit_of_instance(row["instance"], row["group"], row["owner"], row["clock_input"] == "1")
        if unit not in order:
            fail(f"unit {unit} of {row['instance']} is not in the table")
        power[workload][unit] = power[workload].get(unit, 0.0) + total
        group_power[workload][row["group"]] += total

# CHECKS
# Every group must add up to the figure of report_power, and the units to its total.
for workload in WORKLOADS:
    for key, name, _ in GROUPS:
        ours = group_power[workload][key]
        theirs = reported[workload][name]
        if abs(ours - theirs) > TOLERANCE * reported[workload]["Total"]:
            fail(f"the {workload} {name} group adds up to {ours * 1e3:.4f} mW, report_power gives {theirs * 1e3:.4f} mW")
    ours = sum(power[workload].values())
    theirs = reported[workload]["Total"]
    if abs(ours - theirs) > TOLERANCE * theirs:
        fail(f"the {workload} units add up to {ours * 1e3:.4f} mW, report_power gives {theirs * 1e3:.4f} mW")

# CLOCK GATES
gates = {}
for workload, gate, enable, enable_origin, test, test_origin, registers in re.findall(
        r"^GATE (\w+) (\S+) enable_duty (\S+) enable_origin (\S+) test_duty (\S+) test_origin (\S+) registers (\d+)$",
        log, re.M):
    if enable_origin != "saif":
        fail(f"the enable of {gate} has {enable_origin} activity in the {workload} run, not the SAIF's")
    gates.setdefault(gate, {"registers": int(registers)})[workload] = (float(enable), float(test))
gated = re.findall(r"^GATED register_clock_pins (\d+) of (\d+)$", log, re.M)
declared = re.findall(r"^CLASSES \d+ clock_gates (\d+)$", log, re.M)
if len(gated) != 1 or len(declared) != 1:
    fail(f"no single count of gated register clock pins in {work}/power.log")
behind, registers = map(int, gated[0])
if len(gates) != int(declared[0]) or any(set(WORKLOADS) - set(entry) for entry in gates.values()):
    fail(f"{declared[0]} clock gates, {len(gates)} of them with an enable rate in both runs")


# TABLES
def ratio(virus, sustained):
    return f"{virus / sustained:.3f}" if sustained > 0 else "-"


unit_rows = [[unit, f"{power['sustained'].get(unit, 0.0) * 1e3:.3f}", f"{power['virus'].get(unit, 0.0) * 1e3:.3f}",
              ratio(power["virus"].get(unit, 0.0), power["sustained"].get(unit, 0.0))]
             for unit in order if unit in power["sustained"] or unit in power["virus"]]
unit_rows.append(["total", f"{reported['sustained']['Total'] * 1e3:.3f}", f"{reported['virus']['Total'] * 1e3:.3f}",
                  ratio(reported["virus"]["Total"], reported["sustained"]["Total"])])
group_rows = [[label, f"{reported['sustained'][name] * 1e3:.3f}", f"{reported['virus'][name] * 1e3:.3f}",
               ratio(reported["virus"][name], reported["sustained"][name])] for _, name, label in GROUPS]
group_rows.append(unit_rows[-1])
gate_rows = [[gate, str(entry["registers"]), f"{entry['sustained'][0]:.4f}", f"{entry['virus'][0]:.4f}",
              f"{max(entry['sustained'][1], entry['virus'][1]):.4f}"] for gate, entry in sorted(gates.items())]
share = f"{behind} of {registers} register clock pins ({100.0 * behind / registers:.1f}%) are behind a clock gate"

unit_header = ["Unit", "Sustained (mW)", "Virus (mW)", "Virus / sustained"]
group_header = ["Group", "Sustained (mW)", "Virus (mW)", "Virus / sustained"]
gate_header = ["Clock gate", "Registers behind it", "Enable rate, sustained", "Enable rate, virus",
               "Test enable rate"]


def plain(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                       for column, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    return "\n".join(lines) + "\n"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


with open(os.path.join(work, "units.txt"), "w") as out:
    out.write(plain(unit_header, unit_rows))
with open(os.path.join(work, "groups.txt"), "w") as out:
    out.write(plain(group_header, group_rows))
with open(os.path.join(work, "gates.txt"), "w") as out:
    out.write(plain(gate_header, gate_rows) + share + "\n")

if options.rst:
    print(list_table(unit_header, unit_rows))
    print(list_table(group_header, group_rows))
    print(list_table(gate_header, gate_rows))
    print(share + ".")
else:
    print(plain(unit_header, unit_rows))
    print(plain(group_header, group_rows))
    print(plain(gate_header, gate_rows))
    print(share)
    print(f"tables: units and groups match report_power, in {work}/units.txt, groups.txt and gates.txt")
