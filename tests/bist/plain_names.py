import re
import sys

# Icarus reads an escaped SDF name such as u_core\.u_lane\.x_reg as a path
# through instances u_core and u_lane, so the flat netlist's escaped names are
# replaced by plain ones in the netlist and in the SDF alike. The SDF also
# loses its timing checks, which Icarus does not apply, and its operating
# conditions, which give no typical value. Icarus cannot parse a COND with
# parentheses, so each cell keeps one path per pair of pins, with the largest
# delay over its conditions.
#
# Icarus annotates interconnect slowly and fails on some SRAM pins, so each
# wire delay is added instead to the load cell's paths from that pin, taking
# the larger of its rise and fall values. A wire into a pin that starts no
# path (a flop's D, an SRAM input) loses its delay, at most 0.125 ns for 99% of
# the wires.
#
# Each SRAM's A_CLK to A_DOUT bit paths move to a cell of their own, the read
# delay module that sram_models.py adds to the macro model, with scalar pins
# Icarus can match (A_DOUT_0 and up). That module times BIST reads from
# A_BIST_CLK with the same figures, because the kit's Liberty times DOUT from
# A_CLK only. The typical figures of every macro's paths are written out, so
# that run.sh can compare them with the delays seen in simulation.
netlist_in, sdf_in, netlist_out, sdf_out, names_out, delays_out = sys.argv[1:7]


def plain(name):
    return "esc_" + re.sub(r"[^A-Za-z0-9_]", lambda m: f"_{ord(m.group(0)):02x}_", name)


# NETLIST
text = open(netlist_in).read()
escaped = set(re.findall(r"\\(\S+)\s", text))
plain_names = {name: plain(name) for name in escaped}
if len(set(plain_names.values())) != len(plain_names):
    sys.exit("plain_names: two escaped names map to one plain name")
text = re.sub(r"\\(\S+)(\s)", lambda m: plain_names[m.group(1)] + m.group(2), text)
open(netlist_out, "w").write(text)
instances = set(re.findall(r"^\s*[A-Za-z_]\w*\s+([A-Za-z_]\w*)\s*\(", text, flags=re.M))
srams = set(re.findall(r"^\s*RM_IHPSG13_\w+\s+([A-Za-z_]\w*)\s*\(", text, flags=re.M))


def sdf_instance(name):
    name = re.sub(r"\\(.)", r"\1", name)
    return plain_names.get(name, name)


def sdf_pin(path):
    instance, pin = path.rsplit("/", 1) if "/" in path else ("", path)
    return (sdf_instance(instance) + "/" + pin) if instance else pin, sdf_instance(instance)


# SDF
sdf = open(sdf_in).read()
sdf = re.sub(r"\n  \(TIMINGCHECK\n.*?\n  \)(?=\n \))", "", sdf, flags=re.S)
if "TIMINGCHECK" in sdf:
    sys.exit("plain_names: a TIMINGCHECK block was not removed")
wire_delay = {}
dropped = 0
ports = 0
kept = []
for line in sdf.splitlines(keepends=True):
    interconnect = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$", line)
    instance = re.match(r"(\s*\(INSTANCE )(\S+)(\).*)", line, flags=re.S)
    if interconnect:
        source, load, values = interconnect.groups()
        source, source_instance = sdf_pin(source)
        load, load_instance = sdf_pin(load)
        delays = [float(value) for value in re.findall(r"[\d.]+(?=\))", values)]
        if not delays:
            sys.exit(f"plain_names: unread interconnect {line.strip()}")
        if any(name and name not in instances for name in (source_instance, load_instance)):
            dropped += 1
        elif not source_instance or not load_instance:
            if max(delays) > 0.0:
                sys.exit(f"plain_names: a delay on the port wire {source} to {load}")
            ports += 1
        else:
            wire_delay[load] = max(delays)
        continue
    if instance:
        head, name, rest = instance.groups()
        line = f"{head}{sdf_instance(name)}{rest}"
    kept.append(line)
sdf = "".join(kept)

# WIRE DELAYS INTO CELL PATHS
current = None
folded = set()
lines = []
for line in sdf.splitlines(keepends=True):
    instance = re.match(r"\s*\(INSTANCE (\S+)\)", line)
    if instance:
        current = instance.group(1)
    path = re.match(r"(\s*\(IOPATH (?:\((?:posedge|negedge) )?)(\S+?)(\)? \S+ )(.*)", line, flags=re.S)
    if path and current and f"{current}/{path.group(2)}" in wire_delay:
        pin = f"{current}/{path.group(2)}"
        extra = wire_delay[pin]
        folded.add(pin)
        values = re.sub(r"[\d.]+", lambda m: f"{float(m.group(0)) + extra:.4f}", path.group(4))
        line = path.group(1) + path.group(2) + path.group(3) + values
    lines.append(line)
sdf = "".join(lines)

# ONE PATH PER PIN PAIR
read_delays = {}


def merge(groups):
    values = [[float(v) for v in g.strip("()").split(":")] if g != "()" else None for g in groups]
    values = [v for v in values if v]
    if not values:
        return "()"
    return "(" + ":".join(f"{max(v[i] for v in values):.4f}" for i in range(len(values[0]))) + ")"


def one_path_per_pair(block):
    head = re.match(r'\n \(CELL\n  \(CELLTYPE "[^"]+"\)\n  \(INSTANCE \S+\)\n', block)
    if re.match(r'\n \(CELL\n  \(CELLTYPE "[^"]+"\)\n  \(INSTANCE\)\n', block) and "IOPATH" not in block:
        return ""
    if not head:
        sys.exit(f"plain_names: unread cell {block[:200]}")
    cell, name = re.search(r'\(CELLTYPE "([^"]+)"\)\n  \(INSTANCE (\S+)\)', block).groups()
    pairs = {}
    for source, target, groups in re.findall(r"\(IOPATH (\S+) (\S+) ((?:\([^()]*\)\s*)+)\)", block):
        pairs.setdefault((source, target), []).append(re.findall(r"\([^()]*\)", groups))
    paths = []
    reads = []
    for (source, target), lists in pairs.items():
        edges = [merge([values[i] for values in lists if i < len(values)]) for i in range(max(map(len, lists)))]
        bit = re.fullmatch(r"A_DOUT\[(\d+)\]", target)
        if name in srams and source == "A_CLK" and bit:
            reads.append(f"    (IOPATH A_CLK A_DOUT_{bit.group(1)} {' '.join(edges)})\n")
            read_delays.setdefault(name, {"cell": cell, "bits": set(), "typical": []})
            read_delays[name]["bits"].add(int(bit.group(1)))
            for edge in edges:
                values = edge.strip("()").split(":")
                if values != [""]:
                    read_delays[name]["typical"].append(float(values[len(values) // 2]))
        elif "[" in target or "[" in source:
            sys.exit(f"plain_names: bit select in the path {source} to {target} of {name}")
        else:
            paths.append(f"    (IOPATH {source} {target} {' '.join(edges)})\n")
    text = ""
    if paths:
        text += head.group(0) + "  (DELAY\n   (ABSOLUTE\n" + "".join(paths) + "   )\n  )\n )"
    if reads:
        text += (f'\n (CELL\n  (CELLTYPE "{cell}_read_delay")\n  (INSTANCE {name}/read_delay)\n'
                 "  (DELAY\n   (ABSOLUTE\n" + "".join(reads) + "   )\n  )\n )")
    return text


sdf = re.sub(r"\n \((?:VOLTAGE|PROCESS|TEMPERATURE) [^\n]*", "", sdf)
body = sdf.rstrip()
if not body.endswith(")"):
    sys.exit("plain_names: the SDF does not end with a parenthesis")
parts = re.split(r"(?=\n \(CELL\n)", body[:-1].rstrip())
sdf = parts[0] + "".join(one_path_per_pair(part.rstrip()) for part in parts[1:]) + "\n)\n"
if "COND" in sdf:
    sys.exit("plain_names: a COND was left in the SDF")

# SRAM READ PATHS
# Every bit of every macro in the netlist must have its path, because a bit
# without one would keep the kit's 1 ns.
for name in sorted(srams):
    if name not in read_delays:
        sys.exit(f"plain_names: no A_CLK to A_DOUT path for the SRAM {name} in the SDF")
    width = re.search(r"_\d+x(\d+)_", read_delays[name]["cell"])
    if not width:
        sys.exit(f"plain_names: no word width in the cell name {read_delays[name]['cell']}")
    if read_delays[name]["bits"] != set(range(int(width.group(1)))):
        sys.exit(f"plain_names: {len(read_delays[name]['bits'])} A_DOUT bits of {width.group(1)} have a path "
                 f"for the SRAM {name}")
    if not read_delays[name]["typical"]:
        sys.exit(f"plain_names: no delay on the read paths of the SRAM {name}")
open(sdf_out, "w").write(sdf)
with open(delays_out, "w") as out:
    for name in sorted(srams):
        typical = read_delays[name]["typical"]
        out.write(f"{name} {min(typical):.4f} {max(typical):.4f}\n")

with open(names_out, "w") as out:
    for name, new in sorted(plain_names.items()):
        out.write(f"{new} {name}\n")
print(f"plain_names: {len(plain_names)} escaped names, {len(folded)} of {len(wire_delay)} wire delays folded into "
      f"cell paths, {dropped} wires to cells left out and {ports} to ports dropped, "
      f"the read paths of {len(srams)} SRAMs moved to their read delay cells")
