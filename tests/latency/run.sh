#!/usr/bin/env bash
set -uo pipefail
work=${1:?usage: run.sh WORKDIR [RTL_FOLDER]}
rtl=${2:-}
fail() { echo "LATENCY FAIL $*"; exit 1; }

mkdir -p "$work" || fail "cannot create $work"
work=$(realpath "$work")
[ -z "$rtl" ] || rtl=$(realpath "$rtl")
cd "$(dirname "$0")/../.." || fail "no repository root"
command -v verilator > /dev/null || fail "verilator not found"

# SOURCES
# A second argument replaces the rtl folder, so that a modified copy of the RTL can be measured.
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json unreadable"
[ -n "$files" ] || fail "no RTL files in design.json"
if [ -n "$rtl" ]; then
  files=$(echo "$files" | sed "s|rtl/|$rtl/|g")
fi
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$models/RM_IHPSG13_1P_256x64_c2_bm_bist.v $models/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $files $models; do
  [ -f "$file" ] || fail "no source $file"
done

# BUILD
rm -rf "$work/obj" "$work/sim.log"
verilator --binary --timing -j 2 --top-module trc_latency_tb -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$work/obj" -o sim tests/latency/trc_latency_cells.sv $models $files tests/latency/trc_latency_tb.sv \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "bench build ($work/build.log)"; }

# RUN
timeout 600 "$work/obj/sim" > "$work/sim.log" 2>&1
status=$?
grep -v '^- ' "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q '^LATENCY PASS$' "$work/sim.log"; then
  if grep -q 'Assertion failed' "$work/sim.log"; then
    echo "LATENCY FAIL an RTL assertion stopped the simulation: $(grep -m1 'Assertion failed' "$work/sim.log")"
  elif ! grep -q '^LATENCY FAIL' "$work/sim.log"; then
    echo "LATENCY FAIL simulation ended with status $status and no verdict"
  fi
  exit 1
fi
