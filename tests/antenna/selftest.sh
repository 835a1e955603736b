#!/usr/bin/env bash
set -uo pipefail
work=${1:?usage: selftest.sh WORKDIR}
fail() { echo "ANTENNA SELFTEST FAIL: $*"; exit 1; }

mkdir -p "$work" || fail "cannot create $work"
work=$(realpath "$work")
cd "$(dirname "$0")/../.." || fail "no repository root"
python=${PYTHON_EXE:-python3}
"$python" tests/cases/antenna/make_cases.py "$work" || fail "cannot write the layouts"

# LONG WIRE
bash tests/antenna/run.sh "$work/wire.gds" antenna_case "$work/wire" > "$work/wire.log" 2>&1 &&
  { cat "$work/wire.log"; fail "a gate under a 300 um Metal2 wire passed"; }
grep -q '^Ant.b_Metal2: gate at (1.00, 0.50) um, ratio 455.4 (sum_m1_m2), fails$' "$work/wire.log" ||
  { cat "$work/wire.log"; fail "no failing Metal2 ratio of 455.4 at the gate"; }
echo "wire: $(grep -m1 '^ANTENNA FAIL' "$work/wire.log")"

# RATIO THAT MAY STAND
bash tests/antenna/run.sh "$work/wire_standing.gds" antenna_case "$work/wire_standing" > "$work/wire_standing.log" 2>&1 ||
  { cat "$work/wire_standing.log"; fail "a Metal2 ratio of 204.9 failed"; }
grep -q '^Ant.b_Metal2: gate at (1.00, 0.50) um, ratio 204.9 (sum_m1_m2), stands$' "$work/wire_standing.log" ||
  { cat "$work/wire_standing.log"; fail "the Metal2 ratio of 204.9 is not listed as standing"; }
echo "wire_standing: $(head -1 "$work/wire_standing.log"), $(tail -1 "$work/wire_standing.log")"

# DIODE ON THE GATE'S METAL1
bash tests/antenna/run.sh "$work/wire_diode.gds" antenna_case "$work/wire_diode" > "$work/wire_diode.log" 2>&1 ||
  { cat "$work/wire_diode.log"; fail "the long wire with a diode on its Metal1 failed"; }
echo "wire_diode: $(tail -1 "$work/wire_diode.log")"
echo "ANTENNA SELFTEST PASS"
