#!/usr/bin/env bash
set -uo pipefail
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: tests/scan/run.sh NETLIST WORKDIR [SCAN_REPORT | N0,N1,N2,N3,N4,N5]"
  echo "SCAN FAIL usage"
  exit 2
fi
netlist=$1
work=$2
expected=${3:-}
here=$(cd "$(dirname "$0")" && pwd)

# INPUTS
fail() {
  echo "SCAN FAIL $*"
  exit 1
}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
[ -f "$netlist" ] || fail "no netlist $netlist"
if [ -n "$expected" ] && [[ ! $expected =~ ^[0-9,]+$ ]] && [ ! -f "$expected" ]; then
  fail "no report $expected"
fi
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/{cells.v,scan.vvp,compile.log,sim.log,plan.json,stimulus.txt,response.txt,chains.txt}

models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_io/verilog/sg13g2_io.v")
for macro in $(grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u); do
  models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
if [ ${#models[@]} -gt 2 ]; then
  models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
fi
for model in "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "${models[@]}"; do
  [ -f "$model" ] || fail "no cell model $model"
done

# CELL MODELS
# The kit's flip-flops and latches switch in zero time, so a register behind more clock buffers than its neighbour
# in the chain captures the neighbour's new value. A work copy of the standard cells gets a 0.1 ns delay on the
# storage element of every flip-flop and latch (never on the clock gate), and every such cell must take it.
sed -E 's/^(\s*)(ihp_(dff|latch)\w*) \(int_fwire_IQ,/\1\2 #0.1 (int_fwire_IQ,/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/cells.v"
storage=$(grep -c 'int_fwire_IQ, notifier' "$work/cells.v")
delayed=$(grep -c '#0.1 (int_fwire_IQ, notifier' "$work/cells.v")
[ "$storage" -gt 0 ] && [ "$storage" -eq "$delayed" ] || fail "delayed $delayed of $storage storage elements in the cell models"
models+=("$work/cells.v")

# CHAIN TRACE AND STIMULUS
model_list=$(IFS=,; echo "${models[*]}")
python3 "$here/scan_chains.py" prepare "$netlist" "$work" "$model_list" ${expected:+"$expected"} || fail "chain trace or stimulus"

# SIMULATION
iverilog -g2012 -o "$work/scan.vvp" -s trc_scan_tb "$here/trc_scan_tb.v" "$netlist" "${models[@]}" \
  > "$work/compile.log" 2>&1
status=$?
grep -v "warning\|sorry: ifnone" "$work/compile.log" | head -20
[ $status -eq 0 ] && [ -f "$work/scan.vvp" ] || fail "compile, see $work/compile.log"

start=$SECONDS
vvp -n "$work/scan.vvp" +stimulus="$work/stimulus.txt" +response="$work/response.txt" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "simulation stopped with status $status, see $work/sim.log"
echo "simulated in $((SECONDS - start)) s"

# CHECK
python3 "$here/scan_chains.py" check "$work"
