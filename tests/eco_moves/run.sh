#!/usr/bin/env bash
set -uo pipefail
route_odb=${1:?usage: run.sh ROUTE_ODB ECO_ODB ECO_REPORT WORKDIR}
eco_odb=${2:?usage: run.sh ROUTE_ODB ECO_ODB ECO_REPORT WORKDIR}
report=${3:?usage: run.sh ROUTE_ODB ECO_ODB ECO_REPORT WORKDIR}
work=${4:?usage: run.sh ROUTE_ODB ECO_ODB ECO_REPORT WORKDIR}
fail() { echo "ECO MOVES FAIL $*"; exit 1; }
# Four times the reach of the eco stage's first room search and of its largest shift (flow/room.tcl, ROOM_REACH 10 um).
limit=40

command -v openroad > /dev/null || fail "openroad not found"
for file in "$route_odb" "$eco_odb" "$report"; do
  [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$work" || fail "cannot create $work"
here=$(dirname "$(realpath "$0")")
for name in route eco; do
  odb=$route_odb
  [ "$name" = eco ] && odb=$eco_odb
  rm -f "$work/$name.places"
  PLACES_ODB=$odb PLACES_OUT=$work/$name.places timeout 900 openroad -no_init -exit "$here/places.tcl" \
    > "$work/$name.log" 2>&1 || fail "openroad failed on $odb, see $work/$name.log"
done
python3 "$here/check.py" "$work/route.places" "$work/eco.places" "$report" "$limit"
