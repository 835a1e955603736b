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
# the wires. The SRAM's A_BIST_CLK gets the A_CLK to A_DOUT delays, because
# the kit's Liberty times DOUT from A_CLK only and the model would otherwise
# answer a BIST read after 1 ns.
netlist_in, sdf_in, netlist_out, sdf_out, names_out = sys.argv[1:6]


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
    pairs = {}
    for source, target, groups in re.findall(r"\(IOPATH (\S+) (\S+) ((?:\([^()]*\)\s*)+)\)", block):
        pairs.setdefault((source, target), []).append(re.findall(r"\([^()]*\)", groups))
    # Icarus takes no bit select in an IOPATH, and the SRAM model has one path
    # to the whole DOUT bus, so the bits' paths become one path to the bus.
    buses = {}
    for (source, target), lists in pairs.items():
        bus = re.sub(r"\[\d+\]$", "", target)
        buses.setdefault((source, bus), []).extend(lists)
    paths = []
    for (source, target), lists in buses.items():
        edges = [merge([values[i] for values in lists if i < len(values)]) for i in range(max(map(len, lists)))]
        paths.append(f"    (IOPATH {source} {target} {' '.join(edges)})\n")
    return head.group(0) + "  (DELAY\n   (ABSOLUTE\n" + "".join(paths) + "   )\n  )\n )"


sdf = re.sub(r"\n \((?:VOLTAGE|PROCESS|TEMPERATURE) [^\n]*", "", sdf)
body = sdf.rstrip()
if not body.endswith(")"):
    sys.exit("plain_names: the SDF does not end with a parenthesis")
parts = re.split(r"(?=\n \(CELL\n)", body[:-1].rstrip())
sdf = parts[0] + "".join(one_path_per_pair(part.rstrip()) for part in parts[1:]) + "\n)\n"
if "COND" in sdf:
    sys.exit("plain_names: a COND was left in the SDF")

# BIST PORT
paths = 0


def bist_port(match):
    global paths
    lines = re.findall(r"\n    \(IOPATH A_CLK (A_DOUT) (.*?)\)(?=\n)", match.group(0) + "\n")
    paths += len(lines)
    added = "".join(f"\n    (IOPATH A_BIST_CLK {pin} {values})" for pin, values in lines)
    return match.group(0) + added


sdf = re.sub(r'\(CELLTYPE "RM_IHPSG13_\w+"\)\n  \(INSTANCE \w+\)\n  \(DELAY\n   \(ABSOLUTE(?:\n    \(IOPATH [^\n]*)+',
             bist_port, sdf)
if paths != 10:
    sys.exit(f"plain_names: {paths} SRAM read paths in the SDF, expected 10")
open(sdf_out, "w").write(sdf)

with open(names_out, "w") as out:
    for name, new in sorted(plain_names.items()):
        out.write(f"{new} {name}\n")
print(f"plain_names: {len(plain_names)} escaped names, {len(folded)} of {len(wire_delay)} wire delays folded into "
      f"cell paths, {dropped} wires to cells left out and {ports} to ports dropped, "
      f"the read path of {paths} SRAMs given to A_BIST_CLK")
