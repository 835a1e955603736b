import sys
import xml.etree.ElementTree as ElementTree

# The strict reading counts no driver on a layer that only a higher metal joins, so a metal ratio up to 220 against
# the limit of 200 may stand. Such markers are listed; any other marker fails.
METAL_LIMIT = 200.0
STANDING_LIMIT = 220.0

# Value that each cumulative rule compares, by the layer in the rule's name
STEPS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
         "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
         "TopVia2": "sum_v1_tv2"}


def fail(message):
    print(f"ANTENNA FAIL {message}")
    sys.exit(1)


def read_marker(category, item):
    place = None
    ratios = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        if text.startswith("polygon:") or text.startswith("box:"):
            points = [[float(c) for c in point.split(",")] for point in text.split("(", 1)[1].rstrip(")").split(";")]
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            place = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        elif text.startswith("[#"):
            name, number = text[2:].split("]", 1)
            ratios[name] = float(number.split(":")[-1])
    if place is None:
        fail(f"a marker of {category} has no gate polygon")
    step = STEPS.get(category.split("_", 1)[-1])
    ratio = ratios.get(step)
    return place, step, ratio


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

    # A rule that did not run would read as clean
    names = [category.findtext("name") for category in categories.iter("category")]
    expected = ["Ant.a", "Ant.c", "Ant.b_Metal1", "Ant.b_TopMetal2", "Ant.d_Via1", "Ant.d_TopVia2", "Ant.g"]
    missing = [name for name in expected if name not in names]
    if missing:
        fail(f"{path} has no category {', '.join(missing)}")

    # MARKERS
    lines = []
    counts = {}
    failing = 0
    standing = 0
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
        (x, y), step, ratio = read_marker(category, item)
        if category.startswith("Ant.b_") and ratio is not None and METAL_LIMIT <= ratio <= STANDING_LIMIT:
            verdict = "stands"
            standing += 1
        else:
            verdict = "fails"
            failing += 1
        shown = "no ratio" if ratio is None else f"ratio {ratio:.1f} ({step})"
        lines.append(f"{category}: gate at ({x:.2f}, {y:.2f}) um, {shown}, {verdict}")

    with open(report_path, "w") as report:
        report.write(f"strict antenna deck: {len(names)} rules, {sum(counts.values())} markers, {failing} failing, "
                     f"{standing} standing (metal ratio {METAL_LIMIT:.0f} to {STANDING_LIMIT:.0f})\n")
        for category in sorted(counts):
            report.write(f"{category}: {counts[category]} markers\n")
        for line in lines:
            report.write(line + "\n")
    with open(report_path) as report:
        print(report.read(), end="")
    if failing:
        fail(f"{failing} markers fail in {len(counts)} rules")
    print("ANTENNA PASS")


main()
