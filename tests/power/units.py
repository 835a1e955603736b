import re

# UNITS BY MODULE PATH
# First match wins, so the collars come before their banks.
PATTERNS = [
    ("capture", r"u_core\.u_capture\."),
    ("sample FIFO", r"u_core\.u_sample_fifo\."),
    ("dispatch", r"u_core\.u_dispatch\."),
    ("lane {0}", r"u_core\.g_lane\[(\d+)\]\."),
    ("velocity loop", r"u_core\.u_velocity_loop\."),
    ("tach model", r"u_core\.u_tach_model\."),
    ("turnaround", r"u_core\.u_turnaround\."),
    ("deskew and release FIFOs", r"u_core\.u_deskew\."),
    ("output", r"u_core\.u_output\."),
    ("SPI", r"u_core\.u_spi_slave\."),
    ("registers", r"u_core\.u_registers\."),
    ("BIST and collars", r"u_core\.(u_mbist\.|u_(state|profile)_bank_\d+\.u_collar\.)"),
    ("state banks", r"u_core\.u_state_bank_\d+\."),
    ("profile banks", r"u_core\.u_profile_bank_\d+\."),
]
PATTERNS = [(label, re.compile(pattern)) for label, pattern in PATTERNS]

CLOCK_TREE = "clock tree buffers"
PADS = "pads"
MACROS = "SRAM macros"
OTHER = "other"

# Clock-tree cells inserted by the flow
CLOCK_INSERTED = re.compile(r"(clkbuf_|clkload)")


def unit_of_path(path):
    for label, pattern in PATTERNS:
        match = pattern.match(path)
        if match:
            return label.format(*match.groups())
    return None


def order():
    lanes = [f"lane {lane}" for lane in range(4)]
    named = []
    for label, _ in PATTERNS:
        named.extend(lanes if "{0}" in label else [label])
    return named + [CLOCK_TREE, PADS, MACROS, OTHER]


def unit_of_instance(name, group=None, owner=None, clock_input=False):
    """Unit of one instance, from its power group and the path of its owner."""
    if group == "macro":
        return MACROS
    if group == "pad":
        return PADS
    inserted = not name.startswith("u_core.") and not name.startswith("u_pad_")
    if inserted and (group == "clock" or clock_input or (group is None and CLOCK_INSERTED.match(name))):
        return CLOCK_TREE
    return unit_of_path(owner if owner else name) or OTHER
