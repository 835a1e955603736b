#!/usr/bin/env bash
set -uo pipefail
netlist=${1:-build/trc_chip/synth/trc_chip.v}
fail() { echo "GATING FAIL $*"; exit 1; }

[ -f "$netlist" ] || fail "no netlist $netlist"

# A flop counts as gated when the first cell on its clock net, past buffers and inverters, is a clock gate.
# A gate that clocks no flop fails the check, since it serves nothing.
python3 - "$netlist" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)

def net_name(text):
    return " ".join(text.split())

driver = {}
flops = {}
gates = []
for cell, name, body in instance.findall(text):
    pins = {port: net_name(net) for port, net in pin.findall(body)}
    name = name.lstrip("\\")
    # Spare cells have their clocks tied low and their outputs open until an ECO uses them, so the spare clock
    # gates clock no flop and the spare flops are behind no gate.
    if name.startswith("spare_"):
        continue
    if re.match(r"sg13g2_s?lgcp_", cell):
        if "GCLK" not in pins or "CLK" not in pins:
            sys.exit(f"GATING FAIL clock gate {name} without CLK or GCLK")
        driver[pins["GCLK"]] = ("gate", name, None)
        gates.append(name)
    elif re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", cell):
        output = pins.get("X", pins.get("Y"))
        # The clock tree's dummy loads leave their outputs open.
        if output in (None, "") and "A" in pins and name.startswith("clkload"):
            continue
        if output is None or "A" not in pins:
            sys.exit(f"GATING FAIL buffer {name} without A or an output")
        driver[output] = ("buffer", name, pins["A"])
    elif re.match(r"sg13g2_s?df", cell):
        if not pins.get("CLK"):
            sys.exit(f"GATING FAIL flop {name} has no clock")
        flops[name] = pins["CLK"]

if not flops:
    sys.exit("GATING FAIL no flops in the netlist")

behind = {gate: 0 for gate in gates}
for name, net in flops.items():
    seen = set()
    while net in driver and net not in seen:
        seen.add(net)
        kind, source, upstream = driver[net]
        if kind == "gate":
            behind[source] += 1
            break
        net = upstream

print(f"{'gate':<72} {'flops':>6}")
for gate in sorted(behind):
    print(f"{gate:<72} {behind[gate]:>6}")
gated = sum(behind.values())
share = 100.0 * gated / len(flops)
print(f"gates {len(gates)}, flops {len(flops)}, behind a gate {gated} ({share:.1f}%)")
idle = [gate for gate, count in behind.items() if count == 0]
if idle:
    sys.exit(f"GATING FAIL {len(idle)} gates clock no flop, for example {idle[0]}")
print("GATING PASS")
PY
