#!/usr/bin/env bash
set -uo pipefail
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: tests/scan/selftest.sh NETLIST WORKDIR [SCAN_REPORT | N0,N1,N2,N3,N4,N5]"
  exit 2
fi
netlist=$1
work=$2
expected=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"

# GOOD NETLIST
if ! bash "$here/run.sh" "$netlist" "$work/good" ${expected:+"$expected"} > "$work/good.log" 2>&1; then
  cat "$work/good.log"
  echo "SCAN SELFTEST FAIL: the netlist under test did not pass"
  exit 1
fi
tail -n 1 "$work/good.log"

# BROKEN NETLISTS
# The cut ties the scan input of the middle register of chain 2 low. The swap exchanges the scan inputs of the
# middle registers of chains 1 and 4, which keeps every chain length, so only the shifted patterns can tell.
python3 - "$netlist" "$work/good/chains.txt" "$work" <<'PY' || { echo "SCAN SELFTEST FAIL: no broken netlist"; exit 1; }
import re
import sys

netlist_path, chains_path, work = sys.argv[1:]
text = open(netlist_path).read()
registers = {}
for line in open(chains_path):
    fields = line.split()
    if len(fields) == 5 and fields[3] in ("rising", "falling"):
        registers.setdefault(int(fields[1]), []).append(fields[4])


def scan_input(text, register):
    statement = re.search(r"\s\\?%s\s*\(.*?\)\s*;" % re.escape(register), text, re.S)
    if not statement:
        sys.exit("register %s not in the netlist" % register)
    pin = re.search(r"\.SCD\(([^()]*)\)", statement.group(0))
    return statement, pin


def with_scan_input(text, register, net):
    statement, pin = scan_input(text, register)
    start = statement.start() + pin.start(1)
    return text[:start] + net + text[statement.start() + pin.end(1):]


middle = {chain: names[len(names) // 2] for chain, names in registers.items()}
cut = with_scan_input(text, middle[2], "1'b0")
open(work + "/cut.v", "w").write(cut)

first = scan_input(text, middle[1])[1].group(1)
second = scan_input(text, middle[4])[1].group(1)
swapped = with_scan_input(with_scan_input(text, middle[1], second), middle[4], first)
open(work + "/swap.v", "w").write(swapped)
print("cut at %s, swap at %s and %s" % (middle[2], middle[1], middle[4]))

# The stray netlist renames one spare flop so that its name no longer starts with spare_. Its scan pins stay tied,
# so it is a scan flop in no chain, which the check must report: the spare exclusion goes by that prefix alone.
stray = re.search(r"(\s\\?)spare_(\w+_flop\d)(\s*\()", text)
if not stray:
    sys.exit("no spare flop in the netlist")
open(work + "/stray.v", "w").write(text[:stray.start()] + stray.group(1) + "stray_" + stray.group(2) + stray.group(3)
                                    + text[stray.end():])
print("stray: spare_%s renamed stray_%s" % (stray.group(2), stray.group(2)))
PY

bash "$here/run.sh" "$work/cut.v" "$work/cut" ${expected:+"$expected"} > "$work/cut.log" 2>&1 &
cut_job=$!
bash "$here/run.sh" "$work/swap.v" "$work/swap" ${expected:+"$expected"} > "$work/swap.log" 2>&1 &
swap_job=$!
bash "$here/run.sh" "$work/stray.v" "$work/stray" ${expected:+"$expected"} > "$work/stray.log" 2>&1 &
stray_job=$!
wait $cut_job
cut_status=$?
wait $swap_job
swap_status=$?
wait $stray_job
stray_status=$?

# VERDICT
# Each broken netlist must fail, on its own chains only, with wrong bits seen in the simulation.
result=0
check() {
  local name=$1 status=$2 chains=$3
  local log=$work/$name.log
  grep "^chain\|^SCAN" "$log"
  if [ "$status" -eq 0 ] || ! tail -n 1 "$log" | grep -q "^SCAN FAIL"; then
    echo "$name: run.sh passed"
    result=1
  fi
  for chain in 0 1 2 3 4 5; do
    if [[ " $chains " == *" $chain "* ]]; then
      grep -q "^chain $chain: FAIL.*bits wrong\|^chain $chain: FAIL.*marker never" "$log" \
        || { echo "$name: chain $chain shows no simulation failure"; result=1; }
    else
      grep -q "^chain $chain: pass" "$log" || { echo "$name: chain $chain should pass"; result=1; }
    fi
  done
}
check cut $cut_status "2"
check swap $swap_status "1 4"
# The stray netlist keeps every chain whole, so it must fail on the flop outside the chains alone.
check_stray() {
  local log=$work/stray.log
  grep "^SCAN" "$log"
  if [ "$stray_status" -eq 0 ] || ! tail -n 1 "$log" | grep -q "^SCAN FAIL.*scan flops in no chain, for example stray_"; then
    echo "stray: run.sh did not report the renamed spare flop outside the chains"
    result=1
  fi
  for chain in 0 1 2 3 4 5; do
    grep -q "^chain $chain: pass" "$log" || { echo "stray: chain $chain should pass"; result=1; }
  done
}
check_stray

if [ $result -ne 0 ]; then
  echo "SCAN SELFTEST FAIL"
  exit 1
fi
echo "SCAN SELFTEST PASS: the netlist passed, the cut and the swapped netlists failed, the renamed spare flop was reported"
