"""Writes the eco move check's self-test cases into the folder given: per case, the places of a routed and of an eco
database and the eco stage's report line. far_register carries the move of state bank 0's dout_q[3] register in the
eco stage of commit 59e8764."""
import os
import sys

UNITS = 1000
ROUTE = [
    ("u_core.u_state_bank_0.u_sram.dout_q[3]_reg", "sg13g2_sdfrbpq_1", 593.28, 786.24),
    ("u_core.u_state_bank_0.u_sram.dout_q[1]_reg", "sg13g2_sdfrbpq_1", 570.72, 786.24),
    ("wire17777", "sg13g2_buf_4", 588.00, 786.24),
    ("MACRO_DIODE_639", "sg13g2_antennanp", 591.84, 786.24),
    ("DECAP_118_515", "sg13g2_fill_1", 587.52, 786.24),
]
GOOD_LINE = ("largest legalization move: 2.40 um of a new or resized cell (eco_stage_0), 1.92 um of another cell "
             "(wire17777), 0 cells without room within reach")


def places(entries):
    lines = [f"units {UNITS}"]
    lines += [f"{name} {master} {round(x * UNITS)} {round(y * UNITS)}" for name, master, x, y in entries]
    return "\n".join(lines) + "\n"


def moved(changes):
    result = []
    for name, master, x, y in ROUTE:
        if name in changes:
            master, x, y = changes[name]
        result.append((name, master, x, y))
    return result


NEAR = {
    "u_core.u_state_bank_0.u_sram.dout_q[3]_reg": ("sg13g2_sdfrbpq_2", 593.28, 786.24),
    "wire17777": ("sg13g2_buf_4", 587.52, 786.24),
    "MACRO_DIODE_639": ("sg13g2_antennanp", 591.36, 786.24),
    # Decaps are not cells that the check follows, however far they go.
    "DECAP_118_515": ("sg13g2_fill_1", 900.00, 1000.00),
}
FAR = dict(NEAR)
FAR["u_core.u_state_bank_0.u_sram.dout_q[3]_reg"] = ("sg13g2_sdfrbpq_2", 714.72, 563.22)

CASES = {
    "near": (places(moved(NEAR)), GOOD_LINE),
    "far_register": (places(moved(FAR)), GOOD_LINE),
    "far_new_cell": (places(moved(NEAR)), GOOD_LINE.replace("2.40 um", "120.00 um")),
    "far_shift": (places(moved(NEAR)), GOOD_LINE.replace("1.92 um", "41.00 um")),
    "no_report_line": (places(moved(NEAR)), "legalizations with every cell free 0, route retries 0"),
    "unread_place": (places(moved(NEAR)).replace("wire17777 sg13g2_buf_4 587520", "wire17777 sg13g2_buf_4 5875x0"),
                     GOOD_LINE),
}


def main():
    out = sys.argv[1]
    for case, (eco_places, line) in CASES.items():
        folder = os.path.join(out, case)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "route.places"), "w") as handle:
            handle.write(places(ROUTE))
        with open(os.path.join(folder, "eco.places"), "w") as handle:
            handle.write(eco_places)
        with open(os.path.join(folder, "eco.rpt"), "w") as handle:
            handle.write("router markers 0, antenna nets 0\n" + line + "\n")


if __name__ == "__main__":
    main()
