#!/usr/bin/env bash
set -euo pipefail

# ARGUMENTS
if [ $# -eq 2 ]; then
  netlist=$1
  spef=""
  work=$2
elif [ $# -eq 3 ]; then
  netlist=$1
  spef=$2
  work=$3
else
  echo "usage: tests/power/selftest.sh NETLIST [SPEF] WORKDIR"
  exit 1
fi
here=$(cd "$(dirname "$0")" && pwd)
cases="$work/selftest"
rm -rf "$cases"
mkdir -p "$cases"
fail() {
  echo "POWER SELFTEST FAIL: $*"
  exit 1
}

# Every run must print exactly one verdict line, and its status must agree.
verdict_of() {
  local log=$1
  local status=$2
  local lines
  lines=$(grep -cE "^POWER (PASS$|FAIL: )" "$log" || true)
  [ "$lines" -eq 1 ] || fail "$log has $lines verdict lines"
  if grep -q "^POWER PASS$" "$log"; then
    [ "$status" -eq 0 ] || fail "$log passes with status $status"
    verdict=pass
  else
    [ "$status" -ne 0 ] || fail "$log fails with status 0"
    verdict=fail
  fi
}

# DESIGN INPUT
# The check runs in WORKDIR, so a model built there by run.sh is reused. Its
# verdict is reported as it is, because the design may miss the ratio.
status=0
bash "$here/run.sh" "$netlist" ${spef:+"$spef"} "$work" > "$cases/design.log" 2>&1 || status=$?
verdict_of "$cases/design.log" $status
design=$verdict
grep -E "^(parasitics|sustained|virus|ratio|slews) |^POWER" "$cases/design.log"
sustained="$work/sustained.saif"
virus="$work/virus.saif"
report="$work/power.log"
[ -f "$sustained" ] && [ -f "$virus" ] && [ -f "$report" ] || fail "the design run left no activity or report"

# ALTERED INPUTS
python3 - "$virus" "$report" "$cases" <<'PY'
import re
import sys

virus, report, cases = sys.argv[1:]
lines = open(virus).readlines()

# three of every four cell scopes dropped
sparse = []
depth = 0
dut_depth = None
skip_below = None
cells = 0
dropped = 0
for line in lines:
    text = line.strip()
    if text.startswith("(INSTANCE "):
        if text.split()[1] == "dut":
            dut_depth = depth + 1
        elif dut_depth is not None and depth == dut_depth and skip_below is None:
            cells += 1
            if cells % 4:
                skip_below = depth
                dropped += 1
    if skip_below is None:
        sparse.append(line)
    depth += line.count("(") - line.count(")")
    if skip_below is not None and depth <= skip_below:
        skip_below = None
open(f"{cases}/sparse.saif", "w").writelines(sparse)

# every toggle count four times as high, which must pass although the clock
# pins keep the activity of their SDC clock
busy = [re.sub(r"\(TC (\d+)\)", lambda match: f"(TC {4 * int(match.group(1))})", line) for line in lines]
open(f"{cases}/busy.saif", "w").writelines(busy)

# cut in the middle
open(f"{cases}/cut.saif", "w").writelines(lines[: len(lines) // 2])

# a report whose virus line is cut short, one with activity on half the virus
# pins, and one without its unit table
text = open(report).read()
line = re.search(r"^STDCELL virus .*$", text, re.M).group(0)
open(f"{cases}/short_line.log", "w").write(text.replace(line, line[: len(line) - 12]))
annotated = re.search(r"^ANNOTATED virus (\d+) (\d+)$", text, re.M)
half = f"ANNOTATED virus {int(annotated.group(2)) // 2} {annotated.group(2)}"
open(f"{cases}/half_annotated.log", "w").write(text.replace(annotated.group(0), half))
open(f"{cases}/no_units.log", "w").write(re.sub(r"^unit .*?^UNITS END\n", "", text, flags=re.M | re.S))
print(f"selftest: sparse copy keeps {cells - dropped} of {cells} cell scopes")
PY

# A netlist with a standard cell renamed to a cell without any view.
python3 - "$netlist" "$cases/unknown_cell.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
text, count = re.subn(r"^(\s*)sg13g2_inv_1(\s)", r"\1trc_unknown_cell\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit("selftest: no sg13g2_inv_1 to rename")
open(sys.argv[2], "w").write(text)
PY

expect() {
  local label=$1
  local wanted=$2
  local pattern=$3
  shift 3
  local status=0
  "$@" > "$cases/$label.out" 2>&1 || status=$?
  verdict_of "$cases/$label.out" $status
  [ "$verdict" = "$wanted" ] || { tail -3 "$cases/$label.out"; fail "$label: expected $wanted, got $verdict"; }
  grep -qE "$pattern" "$cases/$label.out" || { tail -3 "$cases/$label.out"; fail "$label: $wanted for another reason"; }
  echo "$label: $(grep -E '^POWER (PASS|FAIL)' "$cases/$label.out")"
}

analyze() {
  bash "$here/analyze.sh" "$netlist" "$spef" "$@"
}

# CASES
expect same_activity fail "virus draws 1\.000 times" analyze "$sustained" "$sustained" "$cases/same"
expect busy_virus pass "^POWER PASS$" analyze "$sustained" "$cases/busy.saif" "$cases/busy"
expect swapped fail "virus draws .* below 1\.3" analyze "$cases/busy.saif" "$sustained" "$cases/swapped"
# The tables step runs ahead of the verdict and stops a sparse SAIF at the first clock gate that lost its scope, so
# the 90% coverage limit is held by half_annotated below.
expect sparse_activity fail "has propagated activity in the virus run|virus activity covers .* below 90%" analyze \
  "$sustained" "$cases/sparse.saif" "$cases/sparse"
expect cut_activity fail "virus activity unreadable" analyze "$sustained" "$cases/cut.saif" "$cases/cut"
expect missing_activity fail "no virus activity" analyze "$sustained" "$cases/none.saif" "$cases/missing"
expect short_report_line fail "no single parsed set of virus figures" python3 "$here/verdict.py" "$cases/short_line.log"
expect half_annotated fail "virus activity covers 50\.0% of the pins, below 90%" python3 "$here/verdict.py" \
  "$cases/half_annotated.log"
expect no_unit_table fail "no unit table" python3 "$here/verdict.py" "$cases/no_units.log"
expect missing_report fail "no report" python3 "$here/verdict.py" "$cases/none.log"
expect missing_spef fail "no SPEF" bash "$here/analyze.sh" "$netlist" "$cases/none.spef" "$sustained" "$virus" \
  "$cases/spef"
expect no_sta fail "no sta on PATH" env PATH=/usr/bin:/bin bash "$here/analyze.sh" "$netlist" "$spef" "$sustained" \
  "$virus" "$cases/no_sta"
expect unknown_cell fail "sta exited|errors in" bash "$here/analyze.sh" "$cases/unknown_cell.v" "" "$sustained" "$virus" \
  "$cases/unknown"
grep -q "has no Liberty view and drives or loads" "$cases/unknown/power.log" || fail "unknown_cell failed for another reason"
expect unknown_cell_simulation fail "netlist for simulation" bash "$here/run.sh" "$cases/unknown_cell.v" "$cases/run"
expect bad_arguments fail "bad arguments" bash "$here/run.sh" "$netlist"

# Tables that cannot account for the power: the design run's tables with the
# strongest clock cell of the virus run moved to the combinational group, and
# the same without the virus table.
mkdir -p "$cases/regrouped" "$cases/no_table"
cp "$report" "$cases/regrouped/power.log"
cp "$report" "$cases/no_table/power.log"
cp "$work/sustained.instances.tsv" "$cases/regrouped/"
cp "$work/sustained.instances.tsv" "$cases/no_table/"
python3 - "$work/virus.instances.tsv" "$cases/regrouped/virus.instances.tsv" <<'PY'
import sys

lines = open(sys.argv[1]).readlines()
rows = [line.rstrip("\n").split("\t") for line in lines[1:]]
clock = [index for index, row in enumerate(rows) if row[2] == "clock"]
if not clock:
    sys.exit("selftest: no clock cell in the virus table")
strongest = max(clock, key=lambda index: float(rows[index][-1]))
rows[strongest][2] = "combinational"
with open(sys.argv[2], "w") as out:
    out.write(lines[0])
    out.writelines("\t".join(row) + "\n" for row in rows)
PY
expect regrouped_table fail "virus Clock group adds up to" python3 "$here/tables.py" "$cases/regrouped"
expect missing_table fail "no instance table" python3 "$here/tables.py" "$cases/no_table"

# A SPEF that lost every tenth net.
if [ -n "$spef" ]; then
  python3 - "$spef" "$cases/thin.spef" <<'PY'
import sys

nets = 0
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    skip = False
    for line in source:
        if line.startswith("*D_NET "):
            nets += 1
            skip = nets % 10 == 0
        if not skip:
            target.write(line)
        if line.startswith("*END"):
            skip = False
PY
  expect thin_spef fail "standard-cell drivers with loads have no parasitics" bash "$here/analyze.sh" "$netlist" \
    "$cases/thin.spef" "$sustained" "$virus" "$cases/thin"
fi

echo "design input: $design"
echo "POWER SELFTEST PASS"
