#!/usr/bin/env bash
set -euo pipefail

# VERDICT ON ANY STOP
# A command that stops the script under set -e still leaves one verdict line.
verdict=""
trap 'line=$LINENO' ERR
trap 'status=$?; if [ $status -ne 0 ] && [ -z "$verdict" ]; then
  echo "POWER FAIL: analyze.sh stopped at line ${line:-?} with status $status"; fi' EXIT
fail() {
  verdict=fail
  echo "POWER FAIL: $*"
  exit 1
}

# ARGUMENTS
if [ $# -ne 5 ]; then
  echo "usage: tests/power/analyze.sh NETLIST SPEF|'' SUSTAINED_SAIF VIRUS_SAIF WORKDIR"
  fail "bad arguments"
fi
netlist=$1
spef=$2
sustained=$3
virus=$4
work=$5
here=$(cd "$(dirname "$0")" && pwd)

# INPUTS
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no SPEF $spef"
[ -f "$sustained" ] || fail "no sustained activity $sustained"
[ -f "$virus" ] || fail "no virus activity $virus"
for tool in sta python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
mkdir -p "$work"

# ACTIVITIES
python3 "$here/saif_filter.py" "$sustained" "$work/sustained.dut.saif" TOP/trc_power_top/bench/dut \
  || fail "sustained activity unreadable"
python3 "$here/saif_filter.py" "$virus" "$work/virus.dut.saif" TOP/trc_power_top/bench/dut \
  || fail "virus activity unreadable"

# ANALYSIS
report="$work/power.log"
rm -f "$report"
macros=$(grep -oE '^\s*RM_IHPSG13_\w+' "$netlist" | tr -d ' \t' | sort -u | tr '\n' ' ' || true)
[ -n "$macros" ] || fail "no SRAM macro in $netlist"
start=$(date +%s)
status=0
POWER_ROOT=$(cd "$here/../.." && pwd) POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_MACROS=$macros \
  POWER_SUSTAINED="$work/sustained.dut.saif" POWER_VIRUS="$work/virus.dut.saif" POWER_TABLES=$work \
  timeout 3600 sta -no_init -no_splash -threads 1 -exit "$here/power.tcl" > "$report" 2>&1 || status=$?
echo "sta: $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || { tail -5 "$report"; fail "sta exited with $status"; }

# MESSAGES
# Every warning stops the check, except the black boxes that power.tcl has
# cleared as physical-only cells.
if grep -E "^Error|^\[ERROR" "$report"; then
  fail "errors in $report"
fi
if grep -E "^Warning|^\[WARNING" "$report" | grep -vE "^Warning 198: .* module \w+ not found\. Creating black box for"; then
  fail "warnings in $report"
fi

# TABLES
# Power by unit and by group, and the clock gates' enable rates. A table that
# does not add up to report_power stops the check.
status=0
python3 "$here/tables.py" "$work" > "$work/tables.txt" 2>&1 || status=$?
if [ $status -ne 0 ]; then
  reason=$(sed -n 's/^POWER FAIL: //p' "$work/tables.txt" | tail -1)
  tail -3 "$work/tables.txt" | grep -v "^POWER FAIL" || true
  fail "power tables: ${reason:-tables.py ended with status $status}"
fi
grep -v "^tables:" "$work/tables.txt"

# VERDICT
status=0
python3 "$here/verdict.py" "$report" > "$work/verdict.txt" 2>&1 || status=$?
cat "$work/verdict.txt"
last=$(tail -1 "$work/verdict.txt")
if [ $status -eq 0 ] && [ "$last" = "POWER PASS" ]; then
  verdict=pass
  exit 0
fi
if [ $status -ne 0 ] && [[ $last == "POWER FAIL: "* ]]; then
  verdict=fail
  exit 1
fi
fail "verdict.py ended with status $status and no verdict"
