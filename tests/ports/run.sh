#!/usr/bin/env bash
set -uo pipefail

# TARGETS
# Every register of a port group works against one window at the pins, so the spread of their clock arrivals comes
# straight off that window.
skew_limit_adc=${PORTS_SKEW_LIMIT_ADC:-0.10}      # ns, every corner
skew_limit_det=${PORTS_SKEW_LIMIT_DET:-0.10}
skew_limit_spi=${PORTS_SKEW_LIMIT_SPI:-0.50}      # 18 ns budgets in a 40 ns period
# The ADC holds its data only 0.5 ns past the edge at its pad, and the tree's delay counts against that, so timing
# repair adds delay on the data side. 1.5 ns at the slow corner is about 0.7 ns at the fast one, which keeps that
# delay to a few cells.
adc_insertion_limit=${PORTS_ADC_INSERTION_LIMIT:-1.5}   # ns, slow corner

odb=${1:?usage: run.sh ODB SPEF WORKDIR (SPEF may be empty)}
spef=${2:-}
work=${3:?usage: run.sh ODB SPEF WORKDIR (SPEF may be empty)}
fail() { echo "PORTS FAIL $*"; exit 1; }

[ -f "$odb" ] || fail "no database $odb"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no SPEF $spef"
odb=$(realpath "$odb")
[ -z "$spef" ] || spef=$(realpath "$spef")
mkdir -p "$work" || fail "cannot create $work"
work=$(realpath "$work")
cd "$(dirname "$0")/../.." || fail "no repository root"
command -v openroad > /dev/null || fail "openroad not found"

# FLOW SETTINGS
setting() {
  make -s --no-print-directory "print-$1" 2> /dev/null | sed -n "s/^$1=//p"
}
for name in DERATE_EARLY DERATE_LATE SETUP_UNCERTAINTY WIRE_RC_TCL STATE_SRAM PROFILE_SRAM; do
  value=$(setting "$name")
  [ -n "$value" ] || fail "flow setting $name not found"
  export "$name=$value"
done
export SDC=constraints/func.sdc THREADS=1 PORTS_ODB=$odb PORTS_SPEF=$spef

# LIBRARIES
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
slow_libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  $kit/sg13g2_sram/lib/${STATE_SRAM}_slow_1p08V_125C.lib
  $kit/sg13g2_sram/lib/${PROFILE_SRAM}_slow_1p08V_125C.lib"
fast_libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  $kit/sg13g2_sram/lib/${STATE_SRAM}_fast_1p32V_m55C.lib
  $kit/sg13g2_sram/lib/${PROFILE_SRAM}_fast_1p32V_m55C.lib"
for lib in $slow_libs $fast_libs; do
  [ -f "$lib" ] || fail "no Liberty $lib"
done

# SESSIONS
# One corner per session, because with both corners in one session the generated clocks take the slow corner's
# latency up to their source pins at the fast corner too.
rm -f "$work"/ports_*.txt "$work"/ports_*.log
declare -A sessions
for corner in slow fast; do
  libs=${corner}_libs
  PORTS_CORNER=$corner PORTS_LIBS=${!libs} PORTS_OUT=$work/ports_$corner.txt \
    timeout 1800 openroad -no_init -threads 1 -exit tests/ports/ports.tcl > "$work/ports_$corner.log" 2>&1 &
  sessions[$corner]=$!
done
declare -A statuses
for corner in slow fast; do
  wait "${sessions[$corner]}"
  statuses[$corner]=$?
done
for corner in slow fast; do
  if [ "${statuses[$corner]}" -ne 0 ] || grep -q '^\[ERROR' "$work/ports_$corner.log" ||
     grep -Eq '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matched no|no match)' "$work/ports_$corner.log"; then
    tail -20 "$work/ports_$corner.log"
    fail "openroad session at the $corner corner ended with status ${statuses[$corner]} ($work/ports_$corner.log)"
  fi
done

# VERDICT
echo "database: $odb"
python3 tests/ports/verdict.py "$work/ports_slow.txt" "$work/ports_fast.txt" \
  "$skew_limit_adc" "$skew_limit_det" "$skew_limit_spi" "$adc_insertion_limit" | tee "$work/ports.rpt"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -q '^PORTS PASS$' "$work/ports.rpt"; then
  grep -q '^PORTS FAIL' "$work/ports.rpt" || echo "PORTS FAIL verdict script ended with status $status"
  exit 1
fi
