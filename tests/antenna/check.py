"""Reads the report database of the strict antenna deck and fails on any marker.

usage: check.py LYRDB REPORT

Each rule of the deck is a category; each marker is an item with the gate's polygon and, for the ratio rules, the
ratios as values. The report lists the count of every rule that fired and each marker's place and values.
"""
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"ANTENNA FAIL {message}")
    sys.exit(1)


# The value that each cumulative rule compares with its limit, by the layer in the rule's name
STEPS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
         "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
         "TopVia2": "sum_v1_tv2"}


def describe(category, item):
    """The gate's place and the ratio that the marker's rule compares."""
    place = ""
    ratios = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        if text.startswith("polygon:") or text.startswith("box:"):
            points = [tuple(float(c) for c in point.split(",")) for point in text.split("(", 1)[1].rstrip(")").split(";")]
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            place = f"gate at ({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f}) um"
        elif text.startswith("[#"):
            name, number = text[2:].split("]", 1)
            ratios[name] = float(number.split(":")[-1])
    step = STEPS.get(category.split("_", 1)[-1])
    if step in ratios:
        return f"{place}, ratio {ratios[step]:.1f} ({step})"
    return f"{place}, values {ratios}"


def main():
    if len(sys.argv) != 3:
        fail("usage: check.py LYRDB REPORT")
    path, report_path = sys.argv[1:]
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if root.tag != "report-database" or categories is None or items is None:
        fail(f"{path} is not a report database with categories and items")
    names = [category.findtext("name") for category in categories.iter("category")]
    # The deck's ratio rules must all have run, or a missing one would read as clean.
    expected = ["Ant.a", "Ant.c", "Ant.b_Metal1", "Ant.b_TopMetal2", "Ant.d_Via1", "Ant.d_TopVia2", "Ant.g"]
    missing = [name for name in expected if name not in names]
    if missing:
        fail(f"{path} has no category {', '.join(missing)}")
    lines = []
    counts = {}
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
        lines.append(f"{category}: {describe(category, item)}")
    with open(report_path, "w") as report:
        report.write(f"strict antenna deck: {len(names)} rules, {sum(counts.values())} markers\n")
        for category in sorted(counts):
            report.write(f"{category}: {counts[category]} markers\n")
        for line in lines:
            report.write(line + "\n")
    with open(report_path) as report:
        print(report.read(), end="")
    if counts:
        fail(f"{sum(counts.values())} markers in {len(counts)} rules")
    print("ANTENNA PASS")


main()
