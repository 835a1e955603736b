#!/usr/bin/env bash
set -uo pipefail

build=${BUILD:-build/trc_chip}
design=${DESIGN:-trc_chip}
out=$build/own
netlist=$build/views/$design.v
spef=$build/views/${design}_slow.spef
odb=$build/final/$design.odb
mkdir -p "$out"

# Each check runs whatever the others gave, and the verdicts are summed at the end.
declare -A verdict
names=()
run_check() {
  local name=$1
  shift
  names+=("$name")
  echo "== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    verdict[$name]=pass
  else
    verdict[$name]=FAIL
  fi
  tail -3 "$out/$name.log"
}

# With the argument selftests only the self-tests run, on what an earlier make signoff left in the build.
parts=${1:-all}
case $parts in
  all|selftests) ;;
  *) echo "usage: flow/signoff.sh [selftests]"; exit 2;;
esac

# A check started in the background, whose verdict is collected with collect
start_check() {
  local name=$1
  shift
  echo "== $name (in the background): $*"
  "$@" > "$out/$name.log" 2>&1 &
  pids[$name]=$!
}
collect() {
  local name=$1
  names+=("$name")
  echo "== $name: waiting for the background run"
  if wait "${pids[$name]}"; then
    verdict[$name]=pass
  else
    verdict[$name]=FAIL
  fi
  tail -3 "$out/$name.log"
}
declare -A pids

if [ "$parts" = all ]; then
  # SIGN-OFF COMMAND AND STRICT ANTENNA CHECK
  # Both take most of an hour, so they run beside the own checks that need neither. The figures are written to
  # runs/signoff.csv only by make signoff-record, so that a sign-off leaves the checkout as it was.
  start_check signoff signoff run signoff/$design.toml --out "$build/signoff"
  start_check antenna bash tests/antenna/run.sh "$build/final/$design.gds" "$design" "$out/antenna"

  # OWN CHECKS
  run_check scan bash tests/scan/run.sh "$netlist" "$out/scan" "$build/final/finish.rpt"
  run_check xprop bash tests/xprop/run.sh "$netlist" "$out/xprop"
  run_check power bash tests/power/run.sh "$netlist" "$spef" "$out/power"
  run_check ports bash tests/ports/run.sh "$odb" "$spef" "$out/ports"
  run_check latency bash tests/latency/run.sh "$out/latency"
  run_check constraints bash tests/constraints/run.sh "$odb" "$build/views" "$out/constraints"
  run_check topmetal bash tests/topmetal/run.sh "$build/final/$design.gds" "$design" "$out/topmetal"
  run_check eco_moves bash tests/eco_moves/run.sh "$build/route/route.odb" "$build/eco/eco.odb" "$build/eco/eco.rpt" \
    "$out/eco_moves"
  run_check utilization make -s check CHECK_ODB="$odb"
  # BIST through the SPI port on the routed netlist, once with the slow and once with the fast corner's SDF.
  run_check bist bash tests/bist/run.sh "$netlist" "$build/views/${design}_slow.sdf" "$out/bist"
  run_check bist_fast bash tests/bist/run.sh "$netlist" "$build/views/${design}_fast.sdf" "$out/bist_fast"
  run_check gating bash tests/gating/share.sh "$netlist"

  collect signoff
  verdict[signoff]=$(grep -o 'SIGNOFF [A-Z]*' "$out/signoff.log" | tail -1)
  [ "${verdict[signoff]}" != "SIGNOFF PASS" ] || verdict[signoff]=pass
  collect antenna

  # CHECKS ON THE SIGN-OFF'S RESULTS
  run_check ir_record openroad -python -no_init -no_splash -exit tests/ir/record.py "$build/signoff" "$odb" \
    "$out/ir_record"
  # Decap left in the final layout against the charge of one cycle at the virus power (a report, no bar)
  run_check decap_report make -s decap-report
fi

# SELF-TESTS
# The self-tests that need the routed layout, its views or the sign-off's folder. Those of latency, gating, xprop and
# eco_moves run in make ci.
run_check selftest_scan bash tests/scan/selftest.sh "$netlist" "$out/selftest_scan" "$build/final/finish.rpt"
run_check selftest_power bash tests/power/selftest.sh "$netlist" "$spef" "$out/selftest_power"
run_check selftest_ports bash tests/ports/selftest.sh "$odb" "$out/selftest_ports"
run_check selftest_floorplan bash tests/floorplan/selftest.sh "$odb" "$out/selftest_floorplan"
run_check selftest_ir bash tests/ir/selftest.sh "$build/signoff" "$odb" "$out/selftest_ir"
run_check selftest_topmetal bash tests/topmetal/selftest.sh "$out/selftest_topmetal"
run_check selftest_antenna bash tests/antenna/selftest.sh "$out/selftest_antenna"
run_check selftest_bist bash tests/bist/selftest.sh "$netlist" "$build/views/${design}_slow.sdf" "$out/selftest_bist"

# SUMMARY
status=0
for name in "${names[@]}"; do
  printf '%-20s %s\n' "$name" "${verdict[$name]}"
  [ "${verdict[$name]}" = pass ] || status=1
done
exit $status
