#!/usr/bin/env bash
set -uo pipefail
netlist=${1:-build/trc_chip/synth/trc_chip.v}
work=${2:-build/trc_chip/gating_selftest}
mkdir -p "$work" || exit 1
fail() { echo "GATING SELFTEST FAIL $*"; exit 1; }

# Two gates, one behind a buffer, clock three of five flops
cat > "$work/small.v" <<'NET'
module small (clk, en, d, q);
  sg13g2_slgcp_1 \u_a.u_gate  (.CLK(clk), .GATE(en), .SCE(1'b0), .GCLK(gated_a));
  sg13g2_slgcp_1 \u_b.u_gate  (.CLK(clk), .GATE(en), .SCE(1'b0), .GCLK(gated_b));
  sg13g2_buf_4 buffer (.A(gated_b), .X(gated_b_buffered));
  sg13g2_dfrbpq_1 \q[0]_reg  (.CLK(gated_a), .D(d), .Q(q[0]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \q[1]_reg  (.CLK(gated_a), .D(d), .Q(q[1]), .RESET_B(1'b1));
  sg13g2_sdfrbpq_1 \q[2]_reg  (.CLK(gated_b_buffered), .D(d), .Q(q[2]), .RESET_B(1'b1), .SCD(d), .SCE(1'b0));
  sg13g2_dfrbpq_1 \q[3]_reg  (.CLK(clk), .D(d), .Q(q[3]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \q[4]_reg  (.CLK(clk), .D(d), .Q(q[4]), .RESET_B(1'b1));
endmodule
NET
bash tests/gating/share.sh "$work/small.v" > "$work/small.log" 2>&1 || fail "the small netlist failed ($work/small.log)"
grep -q "^gates 2, flops 5, behind a gate 3 (60.0%)$" "$work/small.log" || fail "wrong count for the small netlist"
grep -Eq "^u_b\.u_gate +1$" "$work/small.log" || fail "the flop behind the buffer was not counted"

# A gate whose output reaches no flop must fail
[ -f "$netlist" ] || fail "no netlist $netlist"
python3 - "$netlist" "$work/idle.v" <<'PY' || fail "could not write the broken netlist"
import re
import sys
text = open(sys.argv[1]).read()
cell = re.search(r"sg13g2_slgcp_1\s+\\u_core\.u_output\.u_gate\.u_gate\s*\((.*?)\);", text, re.S)
if not cell:
    sys.exit("no gate u_core.u_output.u_gate in the netlist")
broken = re.sub(r"\.GCLK\([^)]*\)", ".GCLK(unconnected_gclk)", cell.group(0))
open(sys.argv[2], "w").write(text.replace(cell.group(0), broken))
PY
if bash tests/gating/share.sh "$work/idle.v" > "$work/idle.log" 2>&1; then
  fail "a netlist with a gate that clocks nothing passed"
fi
grep -q "^GATING FAIL 1 gates clock no flop" "$work/idle.log" || fail "no verdict for the idle gate"

# A netlist without flops must fail
printf 'module empty (a);\nendmodule\n' > "$work/empty.v"
if bash tests/gating/share.sh "$work/empty.v" > "$work/empty.log" 2>&1; then
  fail "a netlist without flops passed"
fi
echo "GATING SELFTEST PASS"
