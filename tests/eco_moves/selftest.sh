#!/usr/bin/env bash
set -uo pipefail
work=${1:?usage: selftest.sh WORKDIR}
fail() { echo "ECO MOVES SELFTEST FAIL: $*"; exit 1; }

mkdir -p "$work" || fail "cannot create $work"
work=$(realpath "$work")
cd "$(dirname "$0")/../.." || fail "no repository root"
python3 tests/cases/eco_moves/make_cases.py "$work" || fail "cannot write the cases"

# Each case: expected verdict, then the words that the verdict must contain.
expect() {
  local case=$1 verdict=$2 words=$3
  python3 tests/eco_moves/check.py "$work/$case/route.places" "$work/$case/eco.places" "$work/$case/eco.rpt" 40 \
    > "$work/$case.log" 2>&1
  local status=$?
  if [ "$verdict" = pass ]; then
    [ $status -eq 0 ] || { cat "$work/$case.log"; fail "$case failed"; }
  else
    [ $status -ne 0 ] || { cat "$work/$case.log"; fail "$case passed"; }
  fi
  grep -q "$words" "$work/$case.log" || { cat "$work/$case.log"; fail "$case: no '$words'"; }
  echo "$case: $(tail -1 "$work/$case.log")"
}
expect near pass 'ECO MOVES PASS'
expect far_register fail '344.46 um (u_core.u_state_bank_0.u_sram.dout_q\[3\]_reg)'
expect far_new_cell fail 'a new or resized cell moved 120.00 um'
expect far_shift fail 'a cell moved 41.00 um in a legalization'
expect no_report_line fail "no single readable 'largest legalization move' line"
expect unread_place fail 'unread line'
echo "ECO MOVES SELFTEST PASS"
