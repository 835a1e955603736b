#!/usr/bin/env bash
# Self-test of the strict antenna check: a gate under a long Metal2 wire must fail on the Metal2 ratio, and the same
# layout with a diode on its Metal1 must pass. The layouts are written by tests/cases/antenna/make_cases.py.
set -uo pipefail
work=${1:?usage: selftest.sh WORKDIR}
fail() { echo "ANTENNA SELFTEST FAIL: $*"; exit 1; }

mkdir -p "$work" || fail "cannot create $work"
work=$(realpath "$work")
cd "$(dirname "$0")/../.." || fail "no repository root"
python=${PYTHON_EXE:-python3}
"$python" tests/cases/antenna/make_cases.py "$work" || fail "cannot write the layouts"

bash tests/antenna/run.sh "$work/wire.gds" antenna_case "$work/wire" > "$work/wire.log" 2>&1 &&
  { cat "$work/wire.log"; fail "a gate under a 300 um Metal2 wire passed"; }
grep -q '^Ant.b_Metal2: gate at (1.00, 0.50) um, ratio 455.4 (sum_m1_m2)$' "$work/wire.log" ||
  { cat "$work/wire.log"; fail "no Metal2 ratio of 455.4 at the gate"; }
echo "wire: $(grep -m1 '^ANTENNA FAIL' "$work/wire.log")"

bash tests/antenna/run.sh "$work/wire_diode.gds" antenna_case "$work/wire_diode" > "$work/wire_diode.log" 2>&1 ||
  { cat "$work/wire_diode.log"; fail "the same wire with a diode on its Metal1 failed"; }
echo "wire_diode: $(tail -1 "$work/wire_diode.log")"
echo "ANTENNA SELFTEST PASS"
