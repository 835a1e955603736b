import re
import sys

# Writes the kit's standard-cell models in a form that Verilator simulates
# correctly and fast. The cells keep their gates and pins, and three things
# change:
# - The specify blocks go, whose delays are all zero. Verilator ignores them,
#   and with them the $recrem checks that drive delayed_RESET_B, so those
#   flops would never leave reset. Every delayed_ net is tied to its pin.
# - The flop, latch and multiplexer primitives used by the cells are replaced
#   by modules of the same ports. Verilator updates a primitive's output in the
#   active region, so a flop behind a deeper clock tree, a clock mux or a clock
#   gate took the new value of its driver, and the table evaluation is much
#   slower than a non-blocking flop. The modules follow the tables for 0 and
#   1, and ignore the notifier.
# - A cell that still uses a sequential primitive gets a 10 ps delay on its
#   outputs, which keeps the old value for the flops behind it.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# TIMING CHECKS
text, blocks = re.subn(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)


def tie(match):
    names = [name.strip() for name in match.group(1).split(",")]
    return "\n\t".join(f"wire {name} = {name[len('delayed_'):]};" for name in names)


text, groups = re.subn(r"\bwire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", tie, text)

# PRIMITIVES
replacements = {
    "ihp_dff_r": """module ihp_dff_r_nba (output reg q, input v, clk, d, r, xcr);
  always @(posedge clk or posedge r)
    if (r) q <= 1'b0;
    else q <= d;
endmodule
""",
    "ihp_latch": """module ihp_latch_nba (output reg q, input v, clk, d);
  always @*
    if (clk) q <= d;
endmodule
""",
    "ihp_latch_r": """module ihp_latch_r_nba (output reg q, input v, clk, d, r);
  always @*
    if (r) q <= 1'b0;
    else if (clk) q <= d;
endmodule
""",
    "ihp_mux2": """module ihp_mux2_nba (output z, input a, b, s);
  assign z = s ? b : a;
endmodule
""",
    "ihp_mux4": """module ihp_mux4_nba (output z, input a, b, c, d, s0, s1);
  assign z = s1 ? (s0 ? d : c) : (s0 ? b : a);
endmodule
""",
}
count = 0


def instance(match):
    global count
    count += 1
    return f"{match.group(1)}_nba i_primitive_{count} ("


text, primitives = re.subn(rf"\b({'|'.join(replacements)})\s*\(", instance, text)

# OUTPUT DELAYS
modules = re.findall(r"^module\b.*?\bendmodule\b", text, flags=re.S | re.M)
outputs = 0
for module in modules:
    if re.search(r"^\s*ihp_(dff|latch)\w*\s*\(", module, flags=re.M):
        delayed, number = re.subn(r"\bbuf\s*\((\w+),\s*(int_fwire_IQN?)\)", r"buf #(0.01) (\1, \2)", module)
        text = text.replace(module, delayed)
        outputs += number

# CHECKS
modules = re.findall(r"^module\b.*?\bendmodule\b", text, flags=re.S | re.M)
for module in modules:
    name = module.split()[1]
    used = set(re.findall(r"\bdelayed_\w+", module))
    tied = set(re.findall(r"\bwire (delayed_\w+) = \w+;", module))
    if used - tied:
        sys.exit(f"sim_models: {', '.join(sorted(used - tied))} not tied in {name}")
    sequential = re.search(r"^\s*ihp_(dff|latch)\w*\s*\(", module, flags=re.M)
    ports = set(re.findall(r"\w+", " ".join(re.findall(r"^\s*output\s+([^;]+);", module, flags=re.M))))
    delayed = set(re.findall(r"buf #\(0\.01\) \((\w+),", module))
    if sequential and ports != delayed:
        sys.exit(f"sim_models: outputs {', '.join(sorted(ports - delayed))} of {name} have no delay")
if not modules or blocks == 0 or groups == 0 or primitives == 0:
    sys.exit(f"sim_models: unexpected model text in {source}")

with open(target, "w") as out:
    out.write(text)
    out.write("\n// PRIMITIVES\n")
    out.writelines(replacements.values())
print(f"sim_models: {blocks} specify blocks removed, {groups} groups of delayed nets tied to their pins, "
      f"{primitives} primitives replaced, {outputs} outputs delayed by 10 ps")
