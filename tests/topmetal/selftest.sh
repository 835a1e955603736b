#!/usr/bin/env bash
set -uo pipefail
work=${1:?usage: selftest.sh WORKDIR}
fail() { echo "TOPMETAL SELFTEST FAIL: $*"; exit 1; }

mkdir -p "$work" || fail "cannot create $work"
work=$(realpath "$work")
cd "$(dirname "$0")/../.." || fail "no repository root"
python=${PYTHON_EXE:-python3}
"$python" tests/cases/topmetal/make_cases.py "$work" || fail "cannot write the layouts"

# TWO 7 UM LINES 2 UM APART OVER 100 UM
bash tests/topmetal/run.sh "$work/close.gds" topmetal_case "$work/close" > "$work/close.log" 2>&1 &&
  { cat "$work/close.log"; fail "two wide lines 2 um apart passed"; }
grep -q '^TM2.bR at (50.00, 8.00) um$' "$work/close.log" || { cat "$work/close.log"; fail "no marker between the lines"; }
echo "close: $(grep -m1 '^TOPMETAL FAIL' "$work/close.log")"

# THE SAME 5 UM APART
bash tests/topmetal/run.sh "$work/apart.gds" topmetal_case "$work/apart" > "$work/apart.log" 2>&1 ||
  { cat "$work/apart.log"; fail "two wide lines 5 um apart failed"; }
echo "apart: $(tail -1 "$work/apart.log")"
echo "TOPMETAL SELFTEST PASS"
