#!/usr/bin/env bash
set -uo pipefail
gds=${1:?usage: run.sh GDS TOPCELL WORKDIR}
top=${2:?usage: run.sh GDS TOPCELL WORKDIR}
work=${3:?usage: run.sh GDS TOPCELL WORKDIR}
threads=${ANTENNA_THREADS:-4}
fail() { echo "ANTENNA FAIL $*"; exit 1; }

command -v klayout > /dev/null || fail "klayout not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no $decks/antenna.drc"
[ -f "$gds" ] || fail "no GDS $gds"
mkdir -p "$work" || fail "cannot create $work"
gds=$(realpath "$gds")
work=$(realpath "$work")
here=$(dirname "$(realpath "$0")")

# STRICT COPY OF THE KIT'S DECK
# The kit's deck counts any diffusion on a net from Metal1 on, so it passes an SRAM input whose driver only a higher
# metal reaches. In the copy no net counts as protected as a whole, and a driver's or diode's diffusion counts for a
# layer only once the metal up to that layer joins it to the gate.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict.drc" ||
  fail "cannot write $work/strict.drc"
# Each change must have taken: one diode flag, one diffusion layer in each layer's ratio and one condition in it.
grep -q "put('has_diode', 0)" "$work/strict.drc" || fail "the diode flag was not changed in $work/strict.drc"
grep -q '{ "d" => diode, var => eval(layer.to_s) }' "$work/strict.drc" ||
  fail "the diffusion was not added to the layer ratios in $work/strict.drc"
grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$work/strict.drc" ||
  fail "the layer ratios were not made conditional in $work/strict.drc"
grep -q "^  script_dir = '$decks'$" "$work/strict.drc" || fail "the rule folder was not set in $work/strict.drc"

# RUN ON THE GDS
rm -f "$work/antenna.lyrdb"
timeout 7200 klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" -rd threads="$threads" \
  -rd report="$work/antenna.lyrdb" > "$work/klayout.log" 2>&1 || fail "klayout failed, see $work/klayout.log"
python3 "$here/check.py" "$work/antenna.lyrdb" "$work/antenna.rpt"
