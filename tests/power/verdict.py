import re
import sys

report = sys.argv[1]
minimum_ratio = 1.3
minimum_annotated = 0.90


def fail(reason):
    print(f"POWER FAIL: {reason}")
    sys.exit(1)


try:
    text = open(report).read()
except OSError as error:
    fail(f"no report {report} ({error.strerror})")

# UNITS
units = re.search(r"^unit +sustained_mw +virus_mw\n(.*?)^UNITS END$", text, re.M | re.S)
if not units:
    fail(f"no unit table in {report}")
for line in units.group(1).splitlines():
    if not re.fullmatch(r"\S+ +\d+\.\d{3} +\d+\.\d{3}", line):
        fail(f"unparsed unit line in {report}: {line}")
print(units.group(0).rsplit("\n", 1)[0])

# PARASITICS
parasitics = re.findall(r"^PARASITICS unannotated_drivers (\d+) standard_cell_drivers_missing (\d+)$", text, re.M)
spef = re.search(r"^SPEF (yes|no)$", text, re.M)
if not spef or len(parasitics) != (spef.group(1) == "yes"):
    fail(f"no parsed parasitic summary in {report}")
if parasitics:
    unannotated, missing = parasitics[0]
    print(f"parasitics {unannotated} drivers without parasitics, {missing} of them standard cells with loads")
    if int(missing) > 0:
        fail(f"{missing} standard-cell drivers with loads have no parasitics")

# WORKLOADS
figures = {}
for name in ("sustained", "virus"):
    annotated = re.findall(rf"^ANNOTATED {name} (\d+) (\d+)$", text, re.M)
    power = re.findall(rf"^STDCELL {name} internal_mw (\d+\.\d{{4}}) switching_mw (\d+\.\d{{4}}) "
                       rf"leakage_mw (\d+\.\d{{4}}) total_mw (\d+\.\d{{4}})$", text, re.M)
    if len(annotated) != 1 or len(power) != 1:
        fail(f"no single parsed set of {name} figures in {report}")
    pins, counted = map(int, annotated[0])
    fraction = pins / counted if counted else 0.0
    internal, switching, leakage, total = map(float, power[0])
    print(f"{name:9s}  standard cells {total:8.3f} mW (internal {internal:.3f}, switching {switching:.3f}, "
          f"leakage {leakage:.4f}), activity on {pins} of {counted} pins ({100 * fraction:.1f}%)")
    if fraction < minimum_annotated:
        fail(f"the {name} activity covers {100 * fraction:.1f}% of the pins, below {100 * minimum_annotated:.0f}%")
    if total <= 0.0:
        fail(f"the {name} standard-cell power is {total} mW")
    figures[name] = total

ratio = figures["virus"] / figures["sustained"]
print(f"ratio      virus / sustained {ratio:.3f}")

# SLEWS
slews = re.findall(r"^SLEW worst_ns (\d+\.\d{3}) limit_ns (\d+\.\d{4}) over_limit (\d+) pin (\S+)$", text, re.M)
if len(slews) != 1:
    fail(f"no single parsed slew line in {report}")
worst, limit, over, pin = slews[0]
print(f"slews      worst {worst} ns at {pin}, {over} pins above the {limit} ns of the power tables")
if int(over) > 0:
    fail(f"{over} standard-cell pins have slews above {limit} ns (worst {worst} ns at {pin}), "
         f"where internal power is extrapolated")

# VERDICT
if ratio < minimum_ratio:
    fail(f"the virus draws {ratio:.3f} times the sustained standard-cell power, below {minimum_ratio}")
print("POWER PASS")
