#!/usr/bin/env bash
set -euo pipefail

# VERDICT ON ANY STOP
# A command that stops the script under set -e still leaves one verdict line.
verdict=""
trap 'line=$LINENO' ERR
trap 'status=$?; if [ $status -ne 0 ] && [ -z "$verdict" ]; then
  echo "POWER FAIL: run.sh stopped at line ${line:-?} with status $status"; fi' EXIT
fail() {
  verdict=fail
  echo "POWER FAIL: $*"
  exit 1
}

# ARGUMENTS
if [ $# -eq 2 ]; then
  netlist=$1
  spef=""
  work=$2
elif [ $# -eq 3 ]; then
  netlist=$1
  spef=$2
  work=$3
else
  echo "usage: tests/power/run.sh NETLIST [SPEF] WORKDIR"
  fail "bad arguments"
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref

# INPUTS
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no SPEF $spef"
for file in "$root/tb/trc_tb.sv" "$root/constraints/func.sdc" "$root/tests/cases/sustained/adc.hex" \
            "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
            "$kit/sg13g2_io/verilog/sg13g2_io.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "no $file"
done
for tool in verilator sta python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
mkdir -p "$work"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
[ -z "$spef" ] || spef=$(cd "$(dirname "$spef")" && pwd)/$(basename "$spef")
work=$(cd "$work" && pwd)

# SIMULATION MODELS
mkdir -p "$work/models"
python3 "$here/sim_models.py" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$work/models/sg13g2_stdcell.v" \
  || fail "cell models"
macros=$(grep -oE '^\s*RM_IHPSG13_\w+' "$netlist" | sort -u | tr -d ' \t' || true)
[ -n "$macros" ] || fail "no SRAM macro in $netlist"
macro_models=""
for macro in $macros; do
  [ -f "$kit/sg13g2_sram/verilog/$macro.v" ] || fail "no model of $macro"
  macro_models="$macro_models $kit/sg13g2_sram/verilog/$macro.v"
done
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $work/models/sg13g2_stdcell.v $kit/sg13g2_io/verilog/sg13g2_io.v
  $macro_models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
python3 "$here/sim_netlist.py" "$netlist" "$work/models/netlist.v" $models || fail "netlist for simulation"

# BUILD
# The model is rebuilt only when its sources or options change, because a
# build of the flat netlist takes about seven minutes. The pad models declare
# pad as inout, which Verilator reports as ASSIGNIN on an input of the chip,
# although nothing drives it.
sources="$here/trc_power_top.sv $root/tb/trc_tb.sv $work/models/netlist.v $models $here/trc_power_main.cpp"
options="--cc --exe --build --timing --trace-saif --trace-underscore --timescale 1ns/1ps
  -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-COMBDLY -DFUNCTIONAL -j 4 --build-jobs 4 --top-module trc_power_top"
build="$work/build"
mkdir -p "$build"
{ sha256sum $sources; echo $options; verilator --version; } > "$build/inputs.sha.new"
if [ -x "$build/obj/Vtrc_power_top" ] && cmp -s "$build/inputs.sha.new" "$build/inputs.sha"; then
  echo "build: model up to date"
else
  rm -rf "$build/obj" "$build/inputs.sha"
  echo "build: verilating $netlist"
  start=$(date +%s)
  verilator $options -Mdir "$build/obj" $sources > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; fail "model build"; }
  echo "build: $(( $(date +%s) - start )) s" | tee "$build/runtime.txt"
  mv "$build/inputs.sha.new" "$build/inputs.sha"
fi

# SIMULATIONS
# Both runs start from the project root, where the bench finds its cases.
cd "$root"
for test in sustained virus; do
  log="$work/$test.log"
  rm -f "$work/$test.saif"
  start=$(date +%s)
  status=0
  timeout 3600 "$build/obj/Vtrc_power_top" +test=$test +period_ns=7.3 +saif="$work/$test.saif" > "$log" 2>&1 \
    || status=$?
  seconds=$(( $(date +%s) - start ))
  echo "SIM $test $seconds s" | tee "$work/$test.runtime"
  [ $status -eq 0 ] || fail "$test simulation exited with $status"
  if grep -q "^BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    grep -m 5 "^ERROR\|%Error\|Assertion" "$log" || true
    fail "$test simulation"
  fi
  [ "$(grep -c '^BENCH PASS' "$log")" -eq 1 ] || fail "$test simulation has no BENCH PASS"
  [ "$(grep -c '^WINDOW open' "$log")" -eq 1 ] || fail "$test run opened its activity window other than once"
  opened=$(awk '/^WINDOW open/ { print $3 }' "$log")
  closed=$(awk '/^WINDOW closed/ { print $3 }' "$log")
  [ -s "$work/$test.saif" ] || fail "$test run wrote no activity"
  echo "window $test: from $opened ns to ${closed:-the end}" | tee -a "$work/$test.runtime"
done

# The virus window must start at the bench's own mark and run to the end.
mark=$(awk '/^FIGURE virus_load_start_ns/ { print $3 }' "$work/virus.log")
opened=$(awk '/^WINDOW open/ { print $3 }' "$work/virus.log")
[ -n "$mark" ] || fail "virus run printed no FIGURE virus_load_start_ns"
python3 -c "import sys; sys.exit(abs($mark - $opened) > 1.0)" || fail "virus window opens at $opened ns, the load at $mark ns"
! grep -q "^WINDOW closed [1-9]" "$work/virus.log" || fail "virus window closed before the end"
grep -q "^WINDOW closed [1-9]" "$work/sustained.log" || fail "sustained window never closed"

# POWER
exec bash "$here/analyze.sh" "$netlist" "$spef" "$work/sustained.saif" "$work/virus.saif" "$work"
