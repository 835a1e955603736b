#!/usr/bin/env bash
set -uo pipefail
odb=${1:?usage: selftest.sh ODB WORKDIR}
work=${2:?usage: selftest.sh ODB WORKDIR}
fail() { echo "CONSTRAINTS SELFTEST FAIL: $*"; exit 1; }

mkdir -p "$work" || fail "cannot create $work"
work=$(realpath "$work")
odb=$(realpath "$odb")
cd "$(dirname "$0")/../.." || fail "no repository root"

# UNMODIFIED CONSTRAINTS
bash tests/constraints/run.sh "$odb" constraints "$work/original" > "$work/original.log" 2>&1 ||
  { cat "$work/original.log"; fail "the unmodified constraints did not pass"; }
echo "unmodified constraints: CONSTRAINTS PASS"

# DAMAGED COPIES
# Each copy of func.sdc loses one setting, and bist.sdc, which sources it, follows.
damage() {
  local name=$1 expected=$2
  shift 2
  rm -rf "$work/$name"
  mkdir -p "$work/$name/sdc"
  cp constraints/func.sdc constraints/bist.sdc "$work/$name/sdc/" || fail "cannot copy the constraints"
  sed -i "$@" "$work/$name/sdc/func.sdc"
  cmp -s constraints/func.sdc "$work/$name/sdc/func.sdc" && fail "$name: the damage did not apply"
  bash tests/constraints/run.sh "$odb" "$work/$name/sdc" "$work/$name" > "$work/$name.log" 2>&1 &&
    { cat "$work/$name.log"; fail "$name: the damaged constraints passed"; }
  grep -q "^CONSTRAINTS FAIL .*$expected" "$work/$name.log" ||
    { cat "$work/$name.log"; fail "$name: no failure naming '$expected'"; }
  echo "$name: $(grep -m1 '^CONSTRAINTS FAIL' "$work/$name.log")"
}

damage scan_en_free "scan_en is not held at 0" -e '/^  set_case_analysis 0 \[get_ports scan_en\]$/d'
damage environment "reads differently without SIGNOFF_MODE" \
  -e 's/^set_case_analysis 0 \[get_ports test_mode\]$/if {[info exists ::env(SIGNOFF_MODE)]} { & }/'
damage scan_out_unbudgeted "output port scan_out\[0\] has no maximum delay" \
  -e '/^  set_output_delay -clock clk -max 10.0 \$scan_outputs$/d'

echo "CONSTRAINTS SELFTEST PASS"
