import math
import sys

GROUPS = ["adc", "det", "spi"]
CORNERS = ["slow", "fast"]


def read_figures(path, corner, problems):
    registers = {group: [] for group in GROUPS}
    parasitics = None
    try:
        lines = open(path).read().splitlines()
    except OSError:
        problems.append(f"no figures for the {corner} corner ({path})")
        return registers, parasitics
    if not lines or lines[0] != f"corner {corner}":
        problems.append(f"{path} does not start with 'corner {corner}'")
    for line in lines[1:]:
        words = line.split()
        if words[:1] == ["parasitics"]:
            parasitics = " ".join(words[1:])
        elif words[:1] == ["missing"] and len(words) >= 3:
            problems.append(f"{words[1]} {corner}: {' '.join(words[2:])}")
        elif words[:1] == ["register"] and len(words) == 6 and words[1] in registers:
            try:
                latency = float(words[5])
            except ValueError:
                latency = math.nan
            if not math.isfinite(latency):
                problems.append(f"unparsed latency in '{line}'")
                continue
            registers[words[1]].append((latency, words[3], words[4]))
        else:
            problems.append(f"unparsed line in {path}: '{line}'")
    if parasitics is None:
        problems.append(f"{path} does not say which parasitics were used")
    return registers, parasitics


def main():
    slow_path, fast_path = sys.argv[1:3]
    skew_limits = dict(zip(GROUPS, (float(value) for value in sys.argv[3:6])))
    insertion_limit = float(sys.argv[6])

    problems = []
    figures = {}
    parasitics = set()
    for corner, path in zip(CORNERS, (slow_path, fast_path)):
        figures[corner], used = read_figures(path, corner, problems)
        if used:
            parasitics.add(used)
    print(f"parasitics: {', '.join(sorted(parasitics)) or 'unknown'}")

    # TABLE
    header = f"{'group':<6} {'corner':<7} {'regs':>4}  {'clocks':<16} {'earliest':>8} {'latest':>8} {'skew':>7} " \
             f"{'skew max':>8} {'ins. max':>8}  result"
    print(header)
    print("-" * len(header))
    for group in GROUPS:
        counts = {len(figures[corner][group]) for corner in CORNERS}
        if len(counts) > 1:
            problems.append(f"{group}: register count differs between the corners")
        for corner in CORNERS:
            registers = sorted(figures[corner][group])
            if not registers:
                problems.append(f"{group} {corner}: no registers")
                print(f"{group:<6} {corner:<7} {0:>4}  {'-':<16} {'-':>8} {'-':>8} {'-':>7} "
                      f"{skew_limits[group]:>8.3f} {'-':>8}  FAIL")
                continue
            earliest, latest = registers[0], registers[-1]
            skew = latest[0] - earliest[0]
            clocks = ",".join(sorted({clock for _, _, clock in registers}))
            failed = []
            if skew > skew_limits[group]:
                failed.append(f"{group} skew {skew:.3f} ns at {corner} over {skew_limits[group]:.3f} "
                              f"({earliest[1]} {earliest[0]:.3f} to {latest[1]} {latest[0]:.3f})")
            limit_text = "-"
            if group == "adc" and corner == "slow":
                limit_text = f"{insertion_limit:.3f}"
                if latest[0] > insertion_limit:
                    failed.append(f"adc insertion {latest[0]:.3f} ns at slow over {insertion_limit:.3f} ({latest[1]})")
            problems.extend(failed)
            print(f"{group:<6} {corner:<7} {len(registers):>4}  {clocks:<16} {earliest[0]:>8.3f} {latest[0]:>8.3f} "
                  f"{skew:>7.3f} {skew_limits[group]:>8.3f} {limit_text:>8}  {'FAIL' if failed else 'pass'}")

    # VERDICT
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"PORTS FAIL {len(problems)} problem(s): {problems[0]}")
        return 1
    print("PORTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
