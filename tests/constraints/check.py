import re
import sys

# The constraints as written back by the timer, and the scan ports of the design.
written, ports, mode_name = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(written).read()
port_lines = [line.split() for line in open(ports) if line.strip()]
errors = []

if not port_lines:
    errors.append("the design has no scan ports")
for fields in port_lines:
    if len(fields) != 2 or fields[0] not in ("input", "output"):
        errors.append("unparsed port line: %s" % " ".join(fields))

# TEST PINS
for pin in ("test_mode", "scan_en"):
    pattern = r"^set_case_analysis 0 \[get_ports \{?%s\}?\]$" % re.escape(pin)
    if not re.search(pattern, text, re.M):
        errors.append("%s: %s is not held at 0" % (mode_name, pin))

# SCAN PORT BUDGETS
delays = {}
for line in text.splitlines():
    match = re.match(r"^set_(input|output)_delay (\S+) .*-max .*\[get_ports (?:\{([^}]+)\}|(\S+))\]$", line)
    if match:
        for port in (match.group(3) or match.group(4)).split():
            delays[(match.group(1), port)] = float(match.group(2))
for fields in port_lines:
    if len(fields) == 2 and (fields[0], fields[1]) not in delays:
        errors.append("%s: %s port %s has no maximum delay" % (mode_name, fields[0], fields[1]))

for error in errors:
    print("CONSTRAINTS FAIL " + error)
if not errors:
    print("%s: test_mode and scan_en held at 0, %d scan ports budgeted" % (mode_name, len(port_lines)))
sys.exit(1 if errors else 0)
