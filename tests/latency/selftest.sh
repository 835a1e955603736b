#!/usr/bin/env bash
set -uo pipefail
work=${1:-build/trc_chip/latency_selftest}
fail() { echo "LATENCY SELFTEST FAIL: $*"; exit 1; }

mkdir -p "$work" || fail "cannot create $work"
work=$(realpath "$work")
cd "$(dirname "$0")/../.." || fail "no repository root"

# UNMODIFIED RTL
bash tests/latency/run.sh "$work/original" > "$work/original.log" 2>&1
grep -q '^LATENCY PASS$' "$work/original.log" || { cat "$work/original.log"; fail "the unmodified RTL did not pass"; }
grep '^tach edge\|^timing error' "$work/original.log"
echo "unmodified RTL: LATENCY PASS"

# EXTRA RESEED STAGE
# The partial products wait one more cycle before the product stage, so the seed and every lane arrive a cycle late.
rm -rf "$work/rtl"
cp -r rtl "$work/rtl" || fail "cannot copy the RTL"
sed -i \
  -e 's/^\(\s*\)logic\(\s*\)partial_valid;/&\n\1logic\2partial_delay;/' \
  -e "s/^\(\s*\)partial_valid <= 1'b0;/&\n\1partial_delay <= 1'b0;/" \
  -e 's/^\(\s*\)partial_valid <= data_ready;/\1partial_delay <= data_ready;\n\1partial_valid <= partial_delay;/' \
  "$work/rtl/trc_tach_model.sv"
[ "$(grep -c partial_delay "$work/rtl/trc_tach_model.sv")" -eq 5 ] || fail "the extra stage did not apply to trc_tach_model.sv"
bash tests/latency/run.sh "$work/mutant" "$work/rtl" > "$work/mutant.log" 2>&1 &&
  { cat "$work/mutant.log"; fail "the RTL with an extra reseed stage passed"; }
grep -q '^LATENCY FAIL' "$work/mutant.log" || { cat "$work/mutant.log"; fail "no verdict on the mutant"; }

# The RTL's own assertions stop the run at the late reseed, so the bench is run once more without them to show that
# its own count finds the extra cycle.
[ -x "$work/mutant/obj/sim" ] || fail "no mutant bench was built"
"$work/mutant/obj/sim" +verilator+noassert > "$work/mutant_counted.log" 2>&1
grep '^tach edge\|^timing error' "$work/mutant_counted.log"
grep -q '^LATENCY FAIL' "$work/mutant_counted.log" && grep -q 'reseed latency 10 over 9' "$work/mutant_counted.log" ||
  { cat "$work/mutant_counted.log"; fail "the bench's own count did not find the extra reseed cycle"; }
echo "extra reseed stage: LATENCY FAIL"

echo "LATENCY SELFTEST PASS: the unmodified RTL passed and the extra reseed stage failed"
