import sys

source, target, scope = sys.argv[1], sys.argv[2], sys.argv[3].split("/")


# SCOPES
# Only the chip and its cells are kept, with the chip as the top scope. The
# scopes inside the cell models go, because the SAIF reader of OpenSTA cannot
# parse the names that Verilator gives unnamed primitives ($unnamedudp...).
def kept(path):
    return path[:len(scope)] == scope and len(path) <= len(scope) + 1


header = []
body = []
stack = []
duration = 0
found = 0
instances = 0
nets = 0

with open(source) as lines:
    for line in lines:
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        path = [entry[1] for entry in stack if entry[0] == "INSTANCE"]
        if text.startswith("(INSTANCE "):
            name = text.split()[1]
            stack.append(("INSTANCE", name))
            path.append(name)
            if path == scope:
                found += 1
            if kept(path):
                body.append(line)
                instances += 1
            continue
        if text in ("(SAIFILE", "(NET"):
            stack.append((text[1:], None))
        elif text == ")":
            if not stack:
                sys.exit(f"saif_filter: {source} closes more scopes than it opens")
            stack.pop()
        elif not stack or stack[-1][0] != "NET":
            if text.startswith("(DURATION "):
                duration = int(text.split()[1].rstrip(")"))
            if len(stack) == 1:
                header.append(line)
            continue
        elif kept(path):
            nets += 1
        if kept(path):
            body.append(line)

if stack:
    sys.exit(f"saif_filter: {source} ends inside a scope")
if found != 1 or duration <= 0 or nets == 0:
    sys.exit(f"saif_filter: {source} has {found} scopes {'/'.join(scope)}, duration {duration}, {nets} nets")

with open(target, "w") as out:
    out.write("(SAIFILE\n")
    out.writelines(header)
    out.writelines(body)
    out.write(")\n")
print(f"saif_filter: {instances} scopes and {nets} nets under {'/'.join(scope)} in {duration} time units")
