#!/usr/bin/env bash
set -uo pipefail
odb=${1:?usage: run.sh ODB SDC_FOLDER WORKDIR}
sdc_folder=${2:?usage: run.sh ODB SDC_FOLDER WORKDIR}
work=${3:?usage: run.sh ODB SDC_FOLDER WORKDIR}
fail() { echo "CONSTRAINTS FAIL $*"; exit 1; }

command -v openroad > /dev/null || fail "openroad not found"
[ -f "$odb" ] || fail "no database $odb"
mkdir -p "$work" || fail "cannot create $work"
odb=$(realpath "$odb")
work=$(realpath "$work")
cd "$(dirname "$0")/../.." || fail "no repository root"

# Each mode's file is read twice: as a timing tool reads it with no environment variable, and as the sign-off reads
# it, with SIGNOFF_MODE set. Both must give the same constraints, with the test pins held and the scan ports budgeted.
status=0
for mode in func bist; do
  sdc=$sdc_folder/$mode.sdc
  [ -f "$sdc" ] || fail "no $sdc"
  for reading in plain signoff; do
    if [ $reading = plain ]; then
      setting=(-u SIGNOFF_MODE)
    else
      setting=(SIGNOFF_MODE=$mode)
    fi
    env "${setting[@]}" CHECK_ODB="$odb" CHECK_SDC="$(realpath "$sdc")" CHECK_OUT="$work/$mode.$reading" \
      timeout 600 openroad -no_init -no_splash -exit tests/constraints/read_mode.tcl > "$work/$mode.$reading.log" 2>&1 ||
      fail "$mode: reading $sdc failed ($work/$mode.$reading.log)"
    grep -q '^\[ERROR' "$work/$mode.$reading.log" && fail "$mode: errors in $work/$mode.$reading.log"
    [ -s "$work/$mode.$reading.sdc" ] || fail "$mode: no constraints written ($work/$mode.$reading.log)"
  done
  python3 tests/constraints/check.py "$work/$mode.plain.sdc" "$work/$mode.plain.ports" "$mode" || status=1
  if ! cmp -s "$work/$mode.plain.sdc" "$work/$mode.signoff.sdc"; then
    echo "CONSTRAINTS FAIL $mode: $sdc reads differently without SIGNOFF_MODE"
    diff "$work/$mode.plain.sdc" "$work/$mode.signoff.sdc" | head -10
    status=1
  fi
done

[ $status -eq 0 ] && echo "CONSTRAINTS PASS"
exit $status
