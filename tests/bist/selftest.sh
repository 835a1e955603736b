#!/usr/bin/env bash
set -uo pipefail

# Each case gives run.sh a bad input and must end in BIST FAIL.
if [ $# -ne 3 ]; then
  echo "usage: tests/bist/selftest.sh NETLIST SDF WORKDIR"
  exit 1
fi
netlist=$1
sdf=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"
failures=0

expect_fail() {
  local name=$1
  shift
  local log="$work/$name.log"
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && [ "$(tail -1 "$log" | cut -c1-10)" = "BIST FAIL:" ]; then
    echo "selftest $name: fails as it must ($(tail -1 "$log"))"
  else
    echo "selftest $name: status $status, last line: $(tail -1 "$log")"
    failures=$((failures + 1))
  fi
}

# CASES
printf '(CELL)\n' > "$work/not_sdf.sdf"
grep -v "(IOPATH A_CLK A_DOUT" "$sdf" > "$work/no_read_path.sdf"
expect_fail missing_sdf bash "$here/run.sh" "$netlist" "$work/none.sdf" "$work/missing_sdf"
expect_fail not_sdf bash "$here/run.sh" "$netlist" "$work/not_sdf.sdf" "$work/not_sdf"
expect_fail no_read_path bash "$here/run.sh" "$netlist" "$work/no_read_path.sdf" "$work/no_read_path"
expect_fail no_macro env BIST_FAULT_SRAM=12 bash "$here/run.sh" "$netlist" "$sdf" "$work/no_macro"
expect_fail fault_missed env BIST_RUNS=fault BIST_INJECT=0 bash "$here/run.sh" "$netlist" "$sdf" "$work/fault_missed"

if [ $failures -eq 0 ]; then
  echo "SELFTEST PASS"
else
  echo "SELFTEST FAIL: $failures cases did not fail"
  exit 1
fi
