#!/usr/bin/env bash
set -uo pipefail
gds=${1:?usage: run.sh GDS TOPCELL WORKDIR}
top=${2:?usage: run.sh GDS TOPCELL WORKDIR}
work=${3:?usage: run.sh GDS TOPCELL WORKDIR}
fail() { echo "TOPMETAL FAIL $*"; exit 1; }

command -v klayout > /dev/null || fail "klayout not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
[ -f "$rules" ] || fail "no rule table $rules"
[ -f "$gds" ] || fail "no GDS $gds"
mkdir -p "$work" || fail "cannot create $work"
here=$(dirname "$(realpath "$0")")

rm -f "$work/wide_space.lyrdb"
timeout 3600 klayout -b -r "$here/wide_space.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" -rd rules="$rules" \
  -rd report="$(realpath "$work")/wide_space.lyrdb" > "$work/klayout.log" 2>&1 ||
  fail "klayout failed, see $work/klayout.log"
grep '^TM2.bR\|^TopMetal2' "$work/klayout.log"
count=$(sed -n 's/^TM2.bR markers \([0-9]*\)$/\1/p' "$work/klayout.log")
[ -n "$count" ] || fail "no marker count in $work/klayout.log"
[ -f "$work/wide_space.lyrdb" ] || fail "no report database $work/wide_space.lyrdb"
python3 - "$work/wide_space.lyrdb" "$count" <<'PY' || exit 1
import sys
import xml.etree.ElementTree as ElementTree
path, count = sys.argv[1], int(sys.argv[2])
root = ElementTree.parse(path).getroot()
items = root.find("items")
if items is None:
    print(f"TOPMETAL FAIL {path} has no items")
    sys.exit(1)
markers = []
for item in items.iter("item"):
    for value in item.iter("value"):
        text = (value.text or "").strip()
        if text.startswith("edge-pair:"):
            numbers = [float(n) for n in text.split(":", 1)[1].replace("(", "").replace(")", "").replace("/", ";")
                       .replace("|", ";").replace(",", ";").split(";") if n.strip()]
            xs, ys = numbers[0::2], numbers[1::2]
            markers.append(f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})")
if len(markers) != count:
    print(f"TOPMETAL FAIL {len(markers)} edge pairs read from {path}, where KLayout counted {count}")
    sys.exit(1)
for marker in markers:
    print(f"TM2.bR at {marker} um")
if markers:
    print(f"TOPMETAL FAIL {len(markers)} TM2.bR markers")
    sys.exit(1)
print("TOPMETAL PASS")
PY
