#!/usr/bin/env bash
set -euo pipefail

# VERDICT ON ANY STOP
verdict=""
trap 'line=$LINENO' ERR
trap 'status=$?; if [ $status -ne 0 ] && [ -z "$verdict" ]; then
  echo "BIST FAIL: run.sh stopped at line ${line:-?} with status $status"; fi' EXIT
fail() {
  verdict=fail
  echo "BIST FAIL: $*"
  exit 1
}

# ARGUMENTS
# BIST_FAULT_SRAM, BIST_FAULT_ADDRESS and BIST_FAULT_BIT place the stuck-at-1
# cell of the fault run. The selftest sets BIST_RUNS to run only some of the
# runs and BIST_INJECT=0 to leave the fault out of the fault run.
if [ $# -ne 3 ]; then
  echo "usage: tests/bist/run.sh NETLIST SDF WORKDIR"
  fail "bad arguments"
fi
netlist=$1
sdf=$2
work=$3
fault_sram=${BIST_FAULT_SRAM:-5}
fault_address=${BIST_FAULT_ADDRESS:-44}
fault_bit=${BIST_FAULT_BIT:-17}
runs=${BIST_RUNS:-clean fault}
inject=${BIST_INJECT:-1}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref

# INPUTS
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$sdf" ] || fail "no SDF $sdf"
grep -q "^ *(DELAYFILE" "$sdf" || fail "$sdf is not an SDF file"
for file in "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
            "$kit/sg13g2_io/verilog/sg13g2_io.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "no $file"
done
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
mkdir -p "$work"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
sdf=$(cd "$(dirname "$sdf")" && pwd)/$(basename "$sdf")
work=$(cd "$work" && pwd)

# SRAM INSTANCES
# SRAM n of the register map is the state SRAM of channel n (0 to 7) or a
# profile SRAM (8 forward, 9 reverse). The faulty one is found by its bank's
# name, the only internal name this script uses.
macros=$(grep -oE '^\s*RM_IHPSG13_\w+' "$netlist" | sort -u | tr -d ' \t' || true)
[ -n "$macros" ] || fail "no SRAM macro in $netlist"
count=$(grep -cE '^\s*RM_IHPSG13_\w+\s' "$netlist" || true)
[ "$count" -eq 10 ] || fail "$count SRAM instances in $netlist, expected 10"
if [ "$fault_sram" -lt 8 ]; then
  bank="state_bank_$fault_sram"
else
  bank="profile_bank_$((fault_sram - 8))"
fi
instance=$(grep -oE "^\s*RM_IHPSG13_\w+\s+\S*${bank}\.\S*" "$netlist" | awk '{ print $2 }' || true)
[ "$(echo "$instance" | grep -c .)" -eq 1 ] || fail "no single SRAM instance of $bank in $netlist"
echo "fault: SRAM $fault_sram is $instance, word $fault_address bit $fault_bit stuck at 1"

# SIMULATION MODELS
# Bond pads have no model and touch only the chip ports, so they are left out.
# The macro models are copies of the kit's with one read path per DOUT bit,
# made here for every run.
macro_models=""
for macro in $macros; do
  [ -f "$kit/sg13g2_sram/verilog/$macro.v" ] || fail "no model of $macro"
  python3 "$here/sram_models.py" "$work/models" "$kit/sg13g2_sram/verilog/$macro.v" || fail "SRAM model $macro"
  macro_models="$macro_models $work/models/$macro.v"
done
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_io/verilog/sg13g2_io.v $macro_models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
python3 "$root/tests/power/sim_netlist.py" "$netlist" "$work/netlist.v" $models || fail "netlist for simulation"

# PLAIN NAMES
python3 "$here/plain_names.py" "$work/netlist.v" "$sdf" "$work/netlist_plain.v" "$work/timing.sdf" "$work/names.txt" \
  "$work/read_delays.txt" || fail "plain names"
macro_name=$instance
if [ "${instance:0:1}" = "\\" ]; then
  macro_name=$(awk -v name="${instance:1}" '$2 == name { print $1 }' "$work/names.txt")
fi
[ -n "$macro_name" ] || fail "no plain name for $instance"

# FAULT
# A stuck-at-1 cell: the bit is set again half a nanosecond after every clock
# edge of the macro, after the model's own write of that edge.
memory="trc_bist_tb.dut.${macro_name}.i_SRAM_1P_behavioral_bm_bist"
cat > "$work/trc_bist_fault.v" <<EOF
module trc_bist_fault;
  reg on = 1'b0;
  initial on = \$test\$plusargs("inject_fault");
  always @(posedge ${memory}.CLK_MUX)
    if (on) #0.5 ${memory}.memory[$fault_address][$fault_bit] = 1'b1;
endmodule
EOF

# READ DELAY PROBE
# Every change of a macro's A_DOUT is timed from the macro's last clock edge,
# and the shortest and longest times must lie within the SDF's figures.
srams=$(grep -oE '^\s*RM_IHPSG13_\w+\s+\w+' "$work/netlist_plain.v" | awk '{ print $2 }' || true)
[ "$(echo "$srams" | grep -c .)" -eq 10 ] || fail "no 10 SRAM instances in the plain netlist"
{
  echo '`timescale 1ns/1ps'
  echo 'module trc_bist_read_delay;'
  index=0
  for sram in $srams; do
    macro="trc_bist_tb.dut.$sram"
    cat <<EOF

  wire clock_$index = $macro.A_BIST_EN ? $macro.A_BIST_CLK : $macro.A_CLK;
  realtime edge_$index = 0.0, shortest_$index = 1.0e9, longest_$index = 0.0;
  int changes_$index = 0;

  always @(posedge clock_$index) edge_$index = \$realtime;

  always @($macro.A_DOUT) begin
    if (\$realtime - edge_$index < shortest_$index) shortest_$index = \$realtime - edge_$index;
    if (\$realtime - edge_$index > longest_$index) longest_$index = \$realtime - edge_$index;
    changes_$index++;
  end

  final \$display("READ_DELAY $sram %0d %0.4f %0.4f", changes_$index, shortest_$index, longest_$index);
EOF
    index=$((index + 1))
  done
  echo 'endmodule'
} > "$work/trc_bist_read_delay.v"

# BUILD
start=$(date +%s)
iverilog -g2012 -gspecify -o "$work/bist.vvp" -s trc_bist_tb -s trc_bist_fault -s trc_bist_read_delay \
  "$here/trc_bist_tb.sv" "$work/trc_bist_fault.v" "$work/trc_bist_read_delay.v" "$work/netlist_plain.v" $models \
  > "$work/build.log" 2>&1 \
  || { grep -v -i "warning\|sorry" "$work/build.log" | head -20 || true; fail "compile"; }
echo "build: $(( $(date +%s) - start )) s"

# RUNS
# The clean run must pass every macro. The fault run must report the faulty
# macro alone, with the faulty word as its first failing address. Both run at
# once, one thread each.
for run in $runs; do
  if [ $run = clean ]; then
    plusargs="+fault_sram=-1"
  else
    plusargs="+fault_sram=$fault_sram +fault_address=$fault_address"
    [ "$inject" = 0 ] || plusargs="+inject_fault $plusargs"
  fi
  ( start=$(date +%s); status=0
    timeout 10800 vvp -n "$work/bist.vvp" +sdf="$work/timing.sdf" $plusargs > "$work/$run.log" 2>&1 || status=$?
    echo "$status $(( $(date +%s) - start ))" > "$work/$run.status" ) &
done
wait
for run in $runs; do
  log="$work/$run.log"
  [ -f "$work/$run.status" ] || fail "$run run left no status"
  read -r status seconds < "$work/$run.status"
  cycles=$(awk '/^FIGURE sim_cycles/ { print $3 }' "$log")
  bist=$(awk '/^FIGURE bist_cycles_bound/ { print $3 }' "$log")
  echo "run $run: $seconds s for ${cycles:-?} clk cycles, BIST done within ${bist:-?} cycles of its start"
  grep "^MACRO" "$log" | sed "s/^/  $run /" || true
  [ "$status" -eq 0 ] || fail "$run run exited with $status"
  # The spare cells' outputs are open, so Icarus finds no path to annotate on them ("Unable to match ModPath"). Those
  # lines alone are left out, and every other SDF message still fails the run.
  if grep "SDF ERROR\|SDF WARNING\|VPI error\|^ERROR" "$log" | grep -v "Unable to match ModPath .* in trc_bist_tb\.dut\.spare_" | grep -q .; then
    grep "SDF ERROR\|SDF WARNING\|VPI error\|^ERROR" "$log" | grep -v "Unable to match ModPath .* in trc_bist_tb\.dut\.spare_" | head -10
    fail "$run run"
  fi
  [ "$(grep -c '^MACRO' "$log")" -eq 10 ] || fail "$run run reported $(grep -c '^MACRO' "$log") macros"
  [ "$(grep -c '^BENCH PASS' "$log")" -eq 1 ] || fail "$run run has no BENCH PASS"

  # SRAM READ DELAYS
  [ "$(grep -c '^READ_DELAY' "$log")" -eq 10 ] || fail "$run run timed $(grep -c '^READ_DELAY' "$log") SRAMs"
  while read -r sram low high; do
    read -r changes shortest longest < <(awk -v name="$sram" '$1 == "READ_DELAY" && $2 == name { print $3, $4, $5 }' "$log" || true)
    echo "  $run read delay $sram: $shortest to $longest ns over $changes changes, SDF $low to $high ns"
    awk -v changes="$changes" -v shortest="$shortest" -v longest="$longest" -v low="$low" -v high="$high" \
      'BEGIN { exit !(changes > 0 && shortest >= low - 0.002 && longest <= high + 0.002) }' \
      || fail "$run run: reads of $sram do not come with the SDF's delay"
  done < "$work/read_delays.txt"
done

verdict=pass
echo "BIST PASS"
