#!/usr/bin/env bash
set -uo pipefail
odb=${1:-build/trc_chip/cts/cts.odb}
work=${2:-build/trc_chip/ports_selftest}
fail() { echo "PORTS SELFTEST FAIL: $*"; exit 1; }

[ -f "$odb" ] || fail "no database $odb"
odb=$(realpath "$odb")
mkdir -p "$work" || fail "cannot create $work"
work=$(realpath "$work")
cd "$(dirname "$0")/../.." || fail "no repository root"

# BASELINE
# A group that already misses its target on this database gets its limit raised just above its own figure, so that
# the unmodified database passes and the bad inputs below are judged against the same limits.
bash tests/ports/run.sh "$odb" "" "$work/original" > "$work/original.log" 2>&1
limits=$(python3 - "$work/original.log" <<'PY'
import sys
settings = {}
for line in open(sys.argv[1]):
    words = line.split()
    if len(words) != 10 or words[0] not in ("adc", "det", "spi") or words[1] not in ("slow", "fast"):
        continue
    name = f"PORTS_SKEW_LIMIT_{words[0].upper()}"
    skew, limit = float(words[6]), float(words[7])
    settings[name] = max(settings.get(name, limit), skew + 0.05 if skew > limit else limit)
    if words[0] == "adc" and words[1] == "slow":
        latest, limit = float(words[5]), float(words[8])
        settings["PORTS_ADC_INSERTION_LIMIT"] = latest + 0.05 if latest > limit else limit
if len(settings) != 4:
    sys.exit("the unmodified database gave no figures for every group")
print(" ".join(f"{name}={value:.3f}" for name, value in sorted(settings.items())))
PY
) || { cat "$work/original.log"; fail "baseline run unusable"; }
export $limits
echo "limits: $limits"

if grep -q '^PORTS PASS$' "$work/original.log"; then
  cp "$work/original.log" "$work/passing.log"
else
  bash tests/ports/run.sh "$odb" "" "$work/passing" > "$work/passing.log" 2>&1
fi
grep -q '^PORTS PASS$' "$work/passing.log" || { cat "$work/passing.log"; fail "the unmodified database did not pass"; }
echo "unmodified database: PORTS PASS"

# DELAYED CAPTURE REGISTER
# One ADC capture register is clocked through an extra delay buffer, which must show as ADC skew or insertion delay.
MUTATE_IN=$odb MUTATE_OUT=$work/mutant.odb MUTATE_PORT='adc_data[5]' MUTATE_CELL=sg13g2_dlygate4sd3_1 \
  openroad -no_init -threads 1 -exit tests/ports/mutate.tcl > "$work/mutate.log" 2>&1 ||
  { tail -20 "$work/mutate.log"; fail "the mutant database could not be written"; }
grep 'clocked through' "$work/mutate.log"
bash tests/ports/run.sh "$work/mutant.odb" "" "$work/mutant" > "$work/mutant.log" 2>&1 &&
  fail "the database with a delayed capture register passed"
grep -q '^PORTS FAIL' "$work/mutant.log" || { cat "$work/mutant.log"; fail "no verdict on the mutant database"; }
grep -E '^  adc (skew|insertion)' "$work/mutant.log" || { cat "$work/mutant.log"; fail "the mutant failed, but not on the ADC group"; }
echo "delayed capture register: PORTS FAIL"

# TIGHTENED TARGET
PORTS_ADC_INSERTION_LIMIT=0 bash tests/ports/run.sh "$odb" "" "$work/tightened" > "$work/tightened.log" 2>&1 &&
  fail "an ADC insertion target of 0 passed"
grep -E '^  adc insertion' "$work/tightened.log" || { cat "$work/tightened.log"; fail "no ADC insertion failure"; }
echo "insertion target 0: PORTS FAIL"

echo "PORTS SELFTEST PASS: the unmodified database passed and both bad inputs failed"
