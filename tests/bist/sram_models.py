import os
import re
import sys

# Icarus cannot annotate the kit model's one path from the clock to the whole
# A_DOUT bus, and its SDF reader takes no bit select. Each macro model is
# therefore copied with its DOUT paths taken out and its core's output passed
# through a read delay module of its own, with one path per bit to a scalar
# port (A_DOUT_0 and up). plain_names.py moves the SDF's bit paths onto that
# module. The default of 1 ns is the kit's, so a path the SDF missed stays
# visible.
#
# The module has one clock, the one the core uses (A_BIST_CLK while A_BIST_EN
# is high), because Icarus matches an SDF path by the name of its input net,
# and with A_CLK and A_BIST_CLK on one net it finds only one of the two names.
target, models = sys.argv[1], sys.argv[2:]
os.makedirs(target, exist_ok=True)

for model in models:
    text = open(model).read()
    name = re.search(r"^module\s+(RM_IHPSG13_\w+)\s*\(", text, flags=re.M)
    width = re.search(r"^\s*output\s+\[(\d+):0\]\s+A_DOUT\s*;", text, flags=re.M)
    if not name or not width:
        sys.exit(f"sram_models: no module or A_DOUT bus in {model}")
    name = name.group(1)
    width = int(width.group(1)) + 1

    # CORE OUTPUT
    text, count = re.subn(r"\.A_DOUT\(A_DOUT\)", ".A_DOUT(core_dout)", text)
    if count != 2:
        sys.exit(f"sram_models: {count} core connections to A_DOUT in {model}, expected 2")
    text = re.sub(r"^\s*output\s+\[\d+:0\]\s+A_DOUT\s*;\n",
                  lambda match: match.group(0) + f"    wire [{width - 1}:0] core_dout;\n", text, count=1, flags=re.M)

    # KIT PATHS
    text, count = re.subn(r"^\s*\(posedge A_(?:BIST_)?CLK \*> \(A_DOUT : A_(?:BIST_)?DIN\)\)\s*=\s*\([^)]*\);\n",
                          "", text, flags=re.M)
    if count != 2 or "A_DOUT :" in text:
        sys.exit(f"sram_models: {count} DOUT paths removed from {model}, expected 2")

    # READ DELAY
    bits = "".join(f",\n        .A_DOUT_{bit}(A_DOUT[{bit}])" for bit in range(width))
    instance = (f"\n    wire read_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;\n\n"
                f"    {name}_read_delay read_delay (\n        .A_CLK(read_clock),\n"
                f"        .D(core_dout){bits}\n    );\n\nendmodule")
    text, count = re.subn(r"^endmodule", lambda match: instance, text, flags=re.M)
    if count != 1:
        sys.exit(f"sram_models: {count} modules in {model}, expected 1")
    ports = "".join(f", A_DOUT_{bit}" for bit in range(width))
    outputs = ", ".join(f"A_DOUT_{bit}" for bit in range(width))
    assigns = "".join(f"    assign A_DOUT_{bit} = D[{bit}];\n" for bit in range(width))
    paths = "".join(f"        (posedge A_CLK => (A_DOUT_{bit} : D[{bit}])) = (1.0, 1.0);\n" for bit in range(width))
    text += (f"\n`timescale 1ns/1ps\nmodule {name}_read_delay (A_CLK, D{ports});\n"
             f"    input A_CLK;\n    input [{width - 1}:0] D;\n    output {outputs};\n\n"
             f"{assigns}\n    specify\n{paths}    endspecify\n\nendmodule\n")

    with open(os.path.join(target, os.path.basename(model)), "w") as out:
        out.write(text)
    print(f"sram_models: {name} with {width} read paths")
