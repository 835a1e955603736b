import re
import sys

source, target, models = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()

# MODELS
modeled = set()
for model in models:
    modeled.update(re.findall(r"^\s*(?:module|primitive)\s+(\w+)", open(model).read(), flags=re.M))

# STATEMENTS
# A semicolon inside an escaped name does not end a statement.
statements = re.findall(r"(?:\\\S+\s|[^;\\])*;|(?:\\\S+\s|[^;\\])+$", text)
if "".join(statements) != text:
    sys.exit(f"sim_netlist: cannot split {source} into statements")
ports = set()
for statement in statements:
    declaration = re.match(r"\s*(?:input|output|inout)\b(?:\s*\[[^]]*\])?\s*(.*);", statement, flags=re.S)
    if declaration:
        ports.update(name.strip() for name in declaration.group(1).split(","))
if not ports:
    sys.exit(f"sim_netlist: no ports in {source}")

# INSTANCES
# A cell without a simulation model is left out when it shares no net with the
# modelled cells other than a chip port, as a bond pad does, because it cannot
# act on the core. Anywhere else it stops the run. Connections are read by net
# name, and a bit select stands for its whole bus.
net_pattern = r"\.\w+\s*\(\s*(\\\S+\s|[A-Za-z_]\w*)?\s*(?:\[\d+\])?\s*\)"
instances = []
used = set()
for index, statement in enumerate(statements):
    instance = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*)\)\s*;$", statement, flags=re.S)
    if not instance or instance.group(1) in ("module", "wire", "assign"):
        continue
    cell, name, connections = instance.groups()
    if cell in modeled:
        used.update(net.strip() for net in re.findall(r"\(\s*(\\\S+\s|[A-Za-z_]\w*)", connections))
    else:
        instances.append((index, cell, name.strip(), connections))

kept = list(statements)
dropped = {}
for index, cell, name, connections in instances:
    nets = [net.strip() for net in re.findall(net_pattern, connections) if net]
    if len(re.findall(net_pattern, connections)) != connections.count("(") \
            or any(net in used and net not in ports for net in nets):
        sys.exit(f"sim_netlist: {cell} {name} has no model and is wired into the chip")
    dropped[cell] = dropped.get(cell, 0) + 1
    kept[index] = statements[index][:len(statements[index]) - len(statements[index].lstrip())]

with open(target, "w") as out:
    out.writelines(kept)
summary = ", ".join(f"{count} {cell}" for cell, count in sorted(dropped.items())) or "none"
print(f"sim_netlist: instances without a model left out: {summary}")
