#!/usr/bin/env bash
set -uo pipefail
odb=${1:-build/trc_chip/final/trc_chip.odb}
work=${2:-build/trc_chip/floorplan_selftest}
fail() { echo "FLOORPLAN SELFTEST FAIL: $*"; exit 1; }

[ -f "$odb" ] || fail "no database $odb"
odb=$(realpath "$odb")
mkdir -p "$work" || fail "cannot create $work"
work=$(realpath "$work")
cd "$(dirname "$0")/../.." || fail "no repository root"

# A routed database must pass as it is, and fail the named item once damaged: a wire where none may go, a cell
# unplaced, an SRAM turned, two pads swapped, a flop without scan, a spare flop renamed out of the spares.
make -s check CHECK_ODB="$odb" > "$work/original.log" 2>&1 || { tail -20 "$work/original.log"; fail "the unmodified database fails"; }
grep -q '^PASS signal_wires' "$work/original.log" || fail "the unmodified database has no routed nets"

for damage in keepout top_layer unplaced macro_turned pads_swapped plain_flop spare_renamed; do
  case $damage in
    keepout) item=keepout;;
    top_layer) item=signal_wires;;
    unplaced) item=placed;;
    macro_turned) item=macros;;
    pads_swapped) item=pad_order;;
    plain_flop) item=scan_flops;;
    spare_renamed) item=scan_chains;;
  esac
  DAMAGE=$damage DAMAGE_IN="$odb" DAMAGE_OUT="$work/$damage.odb" openroad -no_init -exit tests/floorplan/damage.tcl \
    > "$work/$damage.damage.log" 2>&1 || fail "could not write the $damage database"
  if make -s check CHECK_ODB="$work/$damage.odb" > "$work/$damage.log" 2>&1; then
    fail "the $damage database passed the check"
  fi
  grep -q "^FAIL $item" "$work/$damage.log" || { tail -20 "$work/$damage.log"; fail "$damage failed, but not on $item"; }
  echo "$damage: fails $item as it should"
done
echo "FLOORPLAN SELFTEST PASS"
