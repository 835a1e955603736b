"""Moves of the eco stage: every cell of the routed database against its place in the eco stage's database, and the
largest legalization move that the stage reports for its new and resized cells."""
import re
import sys

LINE = re.compile(r"^largest legalization move: ([\d.]+) um of a new or resized cell \((\S+)\), ([\d.]+) um of another "
                  r"cell \((\S+)\), (\d+) cells without room within reach$")


def fail(message):
    print(f"ECO MOVES FAIL {message}")
    sys.exit(1)


def places(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not re.fullmatch(r"units \d+", lines[0]):
        fail(f"{path}: no units line")
    units = int(lines[0].split()[1])
    result = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 4 or not re.fullmatch(r"-?\d+", fields[2]) or not re.fullmatch(r"-?\d+", fields[3]):
            fail(f"{path}:{number}: unread line: {line}")
        result[fields[0]] = (fields[1], int(fields[2]) / units, int(fields[3]) / units)
    if not result:
        fail(f"{path}: no instances")
    return result


def filler(name, master):
    return name.startswith("DECAP_") or re.match(r"sg13g2_(fill|decap)_", master) is not None


def main():
    if len(sys.argv) != 5:
        fail("usage: check.py ROUTE_PLACES ECO_PLACES ECO_REPORT LIMIT_UM")
    route, eco, report, limit = places(sys.argv[1]), places(sys.argv[2]), sys.argv[3], float(sys.argv[4])
    failed = []

    moves = []
    for name, (master, x, y) in route.items():
        if filler(name, master) or name not in eco:
            continue
        new_master, new_x, new_y = eco[name]
        move = abs(new_x - x) + abs(new_y - y)
        if move > 0:
            moves.append((move, name, master, new_master))
    moves.sort(reverse=True)
    print(f"cells of the routed database moved by the eco stage: {len(moves)}")
    for move, name, master, new_master in moves[:5]:
        print(f"  {move:.2f} um {name} ({master} -> {new_master})")
    over = [entry for entry in moves if entry[0] > limit]
    if over:
        failed.append(f"{len(over)} cells of the routed database moved more than {limit:g} um, "
                      f"the largest {over[0][0]:.2f} um ({over[0][1]})")

    try:
        with open(report) as handle:
            lines = [LINE.match(line.strip()) for line in handle if line.startswith("largest legalization move")]
    except OSError as error:
        fail(f"cannot read {report}: {error}")
    if len(lines) != 1 or lines[0] is None:
        failed.append(f"{report}: no single readable 'largest legalization move' line")
    else:
        changed, changed_name, other, other_name, unplaced = lines[0].groups()
        print(f"largest legalization move in {report}: {float(changed):.2f} um of a new or resized cell "
              f"({changed_name}), {float(other):.2f} um of another cell ({other_name}), {unplaced} cells without room "
              f"within reach")
        if float(changed) > limit:
            failed.append(f"a new or resized cell moved {float(changed):.2f} um in a legalization ({changed_name})")
        if float(other) > limit:
            failed.append(f"a cell moved {float(other):.2f} um in a legalization ({other_name})")

    if failed:
        fail("; ".join(failed))
    print(f"ECO MOVES PASS (at most {limit:g} um)")


if __name__ == "__main__":
    main()
