#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: tests/ir/selftest.sh SIGNOFF_DIR DATABASE WORKDIR"
  exit 1
fi
signoff=$(cd "$1" && pwd)
database=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)
cases="$work/selftest"
rm -rf "$cases"
mkdir -p "$cases"
fail() {
  echo "IR SELFTEST FAIL: $*"
  exit 1
}

record() {
  openroad -python -no_init -no_splash -exit "$here/record.py" "$@"
}

# Every run must end on exactly one verdict line that agrees with its status.
expect() {
  local label=$1
  local wanted=$2
  local pattern=$3
  shift 3
  local status=0
  record "$@" > "$cases/$label.out" 2>&1 || status=$?
  local failed passed
  failed=$(grep -c "^IR RECORD FAIL: " "$cases/$label.out" || true)
  passed=$(grep -c "^IR RECORD written to " "$cases/$label.out" || true)
  if [ "$wanted" = pass ]; then
    [ $status -eq 0 ] && [ "$passed" -eq 1 ] && [ "$failed" -eq 0 ] || { tail -3 "$cases/$label.out"; fail "$label did not pass"; }
  else
    [ $status -ne 0 ] && [ "$failed" -eq 1 ] && [ "$passed" -eq 0 ] || { tail -3 "$cases/$label.out"; fail "$label did not fail"; }
  fi
  grep -qE "$pattern" "$cases/$label.out" || { tail -3 "$cases/$label.out"; fail "$label: $wanted for another reason"; }
  echo "$label: $(grep -E '^IR RECORD' "$cases/$label.out")"
}

# ALTERED INPUTS
# Each case is a sign-off folder of links to the real one with one file changed.
altered() {
  local name=$1
  mkdir -p "$cases/$name/ir" "$cases/$name/power"
  for file in "$signoff"/ir/*; do
    ln -s "$file" "$cases/$name/ir/"
  done
  for file in "$signoff"/power/*; do
    ln -s "$file" "$cases/$name/power/"
  done
  echo "$cases/$name"
}

no_current=$(altered no_current)
rm "$no_current/ir/VSS.current.csv"

half_current=$(altered half_current)
rm "$half_current/ir/VDD.current.csv"
awk 'NR == 1 || NR % 2 == 0' "$signoff/ir/VDD.current.csv" > "$half_current/ir/VDD.current.csv"

no_log_line=$(altered no_log_line)
rm "$no_log_line/ir/VSS.log"
grep -v "^Worstcase IR drop" "$signoff/ir/VSS.log" > "$no_log_line/ir/VSS.log"

# CASES
expect design pass "^IR RECORD written" "$signoff" "$database" "$cases/design"
expect missing_current fail "no .*VSS.current.csv" "$no_current" "$database" "$cases/no_current_out"
expect missing_database fail "no database" "$signoff" "$cases/none.odb" "$cases/no_database_out"
expect half_the_segments fail "VDD sources carry|cut between the pads" "$half_current" "$database" "$cases/half_out"
expect no_worst_drop fail "no 'Worstcase IR drop' line in VSS.log" "$no_log_line" "$database" "$cases/no_log_out"
expect bad_arguments fail "bad arguments" "$signoff"

for net in VDD VSS; do
  size=$(stat -c %s "$cases/design/${net}_drop.png")
  [ "$size" -le 300000 ] || fail "${net}_drop.png is $size bytes"
done
echo "IR SELFTEST PASS"
