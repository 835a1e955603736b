#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

CHAINS = 6
FLUSH_MARGIN = 64
GAP = 8
TRANSITION_CYCLES = 128
RANDOM_CYCLES = 256


# NETLIST
def read_port_directions(model_files):
    outputs = {}
    for path in model_files:
        text = open(path).read()
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule\b", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;)]",
                                           module.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            outputs[module.group(1)] = names
    return outputs


def plain(name):
    return name.lstrip("\\").strip()


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        start = re.search(r"\bmodule\s+trc_chip\b", text)
        if not start:
            raise ValueError("no module trc_chip in " + path)
        end = text.find("endmodule", start.end())
        body = text[start.end():end]
        body = body[body.index(";") + 1:]
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.aliases = {}
        unknown = set()
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", body, re.M | re.S):
            master, name, connections = match.groups()
            if master in ("input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", connections):
                pins[pin.group(1)] = pin.group(2).strip()
            self.masters[name] = master
            self.pins[name] = pins
            if master not in outputs:
                unknown.add(master)
                continue
            for pin, net in pins.items():
                if pin in outputs[master] and net:
                    self.drivers[net] = (name, pin)
        for match in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
            self.aliases[match.group(1).strip()] = match.group(2).strip()
        self.unknown = sorted(unknown)

    def driver(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return self.drivers.get(net), net


def is_buffer(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def is_inverter(master):
    return master.startswith("sg13g2_inv_")


def constant(net):
    match = re.fullmatch(r"1'b([01])", net)
    return int(match.group(1)) if match else None


# Value of a static test-mode net, followed through buffers and inverters to a pad or a tie cell.
def static_value(netlist, net):
    inversions = 0
    for _ in range(1000):
        if constant(net) is not None:
            return constant(net) ^ inversions
        driver, net = netlist.driver(net)
        if driver is None:
            return None
        inst, pin = driver
        master = netlist.masters[inst]
        if is_buffer(master):
            net = netlist.pins[inst]["A"]
        elif is_inverter(master):
            inversions += 1
            net = netlist.pins[inst]["A"]
        elif master == "sg13g2_tiehi":
            return 1 ^ inversions
        elif master == "sg13g2_tielo":
            return inversions
        elif inst == "u_pad_test_mode":
            return 1 ^ inversions
        else:
            return None
    return None


# Follows a clock pin back to the clk pad as test mode sets the clock muxes. Returns the number of inversions, or
# raises with the place where the walk stopped.
def clock_inversions(netlist, net):
    inversions = 0
    for _ in range(1000):
        driver, net = netlist.driver(net)
        if driver is None:
            raise ValueError("clock net %s has no driver" % plain(net))
        inst, pin = driver
        master = netlist.masters[inst]
        pins = netlist.pins[inst]
        if is_buffer(master):
            net = pins["A"]
        elif is_inverter(master):
            inversions += 1
            net = pins["A"]
        elif master.startswith(("sg13g2_slgcp_", "sg13g2_lgcp_")):
            net = pins["CLK"]
        elif master.startswith("sg13g2_mux2_"):
            select = static_value(netlist, pins["S"])
            if select is None:
                raise ValueError("clock mux %s has a select that test mode does not set" % plain(inst))
            net = pins["A1" if select else "A0"]
        elif inst == "u_pad_clk":
            return inversions
        else:
            raise ValueError("clock comes from %s (%s), not from the clk pad" % (plain(inst), master))
    raise ValueError("clock walk does not end")


def is_latch(master):
    return re.match(r"sg13g2_dl[lh]", master) is not None


# Walks a chain back from its output pad. Elements come out in shift order, from scan_in to scan_out.
def trace_chain(netlist, chain):
    pad = "u_pad_scan_out_%d" % chain
    if pad not in netlist.pins:
        raise ValueError("no pad " + pad)
    net = netlist.pins[pad].get("c2p", "")
    elements = []
    inversions = 0
    seen = set()
    while True:
        if not net:
            raise ValueError("has an open input after %d elements" % len(elements))
        if constant(net) is not None:
            raise ValueError("leads back to a constant after %d elements" % len(elements))
        driver, net = netlist.driver(net)
        if driver is None:
            raise ValueError("net %s has no driver after %d elements" % (plain(net), len(elements)))
        inst, pin = driver
        if inst in seen:
            raise ValueError("runs in a loop through %s" % plain(inst))
        seen.add(inst)
        master = netlist.masters[inst]
        pins = netlist.pins[inst]
        if "SCD" in pins:
            if pin == "Q_N":
                inversions += 1
            elements.append(("register", inst, pins["CLK"], False))
            net = pins["SCD"]
        elif is_latch(master):
            gate = "GATE_N" if "GATE_N" in pins else "GATE"
            elements.append(("latch", inst, pins[gate], gate == "GATE_N"))
            net = pins["D"]
        elif is_buffer(master):
            net = pins["A"]
        elif is_inverter(master):
            inversions += 1
            net = pins["A"]
        elif inst == "u_pad_scan_in_%d" % chain:
            break
        else:
            raise ValueError("leads back to %s (%s) after %d elements" % (plain(inst), master, len(elements)))
    if inversions % 2:
        raise ValueError("has %d inversions" % inversions)
    return list(reversed(elements))


# Shift cycles from scan_in to scan_out, counted in half periods: rising edges at even times, falling edges at odd
# times, a bit driven on scan_in after rising edge 0. The output is strobed late in the cycle.
def shift_cycles(netlist, elements):
    time = 0
    falling = 0
    details = []
    for kind, inst, clock, active_low in elements:
        inversions = clock_inversions(netlist, clock)
        if kind == "register":
            edge = inversions % 2
            falling += edge
            time += 1
            if time % 2 != edge:
                time += 1
            details.append("%s %s" % ("falling" if edge else "rising", plain(inst)))
        else:
            open_when_low = (inversions + active_low) % 2 == 1
            if (time % 2 == 1) != open_when_low:
                time += 1
            details.append("latch %s open while clk is %s" % (plain(inst), "low" if open_when_low else "high"))
    return time // 2, falling, details


def read_expected(source):
    if source is None:
        return None
    if re.fullmatch(r"\d+(,\d+)*", source):
        values = [int(value) for value in source.split(",")]
        if len(values) != CHAINS:
            raise ValueError("%d lengths given for %d chains" % (len(values), CHAINS))
        return values
    if not os.path.isfile(source):
        raise ValueError("no report file " + source)
    found = {}
    for line in open(source):
        match = re.match(r"\s*(?:scan )?chain (\d+): (\d+) registers", line)
        if match:
            found[int(match.group(1))] = int(match.group(2))
    missing = [chain for chain in range(CHAINS) if chain not in found]
    if missing:
        raise ValueError("report %s gives no register count for chain %s" % (source, missing))
    return [found[chain] for chain in range(CHAINS)]


# STIMULUS
# Zeros flush the chain, a single one marks its length, a run of ones fills it, and a 0011 run gives every register
# both transitions. A random word of its own tells each chain from the others, should two be crossed.
def chain_stream(chain, flush):
    bits = [0] * flush + [1] + [0] * GAP + [1] * flush + [0] * GAP
    bits += [(cycle + chain) // 2 % 2 for cycle in range(TRANSITION_CYCLES)]
    state = 0xACE1 ^ (chain * 0x1F3D) or 1
    for _ in range(RANDOM_CYCLES):
        bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    bits += [0] * (flush + FLUSH_MARGIN)
    return bits


def prepare(args):
    models = args.models.split(",")
    netlist = Netlist(args.netlist, read_port_directions(models))
    plan = {"chains": [], "errors": []}
    if netlist.unknown:
        plan["errors"].append("cells without a model: " + " ".join(netlist.unknown[:8]))
    try:
        expected = read_expected(args.expected)
    except ValueError as error:
        expected = None
        plan["errors"].append(str(error))

    pads = 0
    while "u_pad_scan_out_%d" % pads in netlist.pins:
        pads += 1
    if pads != CHAINS:
        plan["errors"].append("%d scan output pads, %d expected" % (pads, CHAINS))

    listing = []
    traced = set()
    for chain in range(CHAINS):
        entry = {"chain": chain, "trace_error": None, "registers": None, "latches": None, "falling": None,
                 "cycles": None, "report": expected[chain] if expected else None}
        try:
            elements = trace_chain(netlist, chain)
            cycles, falling, details = shift_cycles(netlist, elements)
            entry.update(registers=sum(1 for element in elements if element[0] == "register"),
                         latches=sum(1 for element in elements if element[0] == "latch"),
                         falling=falling, cycles=cycles)
            traced.update(element[1] for element in elements if element[0] == "register")
            listing += ["chain %d %d %s" % (chain, index, line) for index, line in enumerate(details)]
        except ValueError as error:
            entry["trace_error"] = str(error)
        plan["chains"].append(entry)

    # Spare flops are left off the chains by design: their scan pins and clock are tied low until an ECO uses one.
    scan_flops = [inst for inst, pins in netlist.pins.items() if "SCD" in pins and not plain(inst).startswith("spare_")]
    outside = sorted(set(scan_flops) - traced)
    plan["scan_flops"] = len(scan_flops)
    plan["outside"] = [plain(inst) for inst in outside[:5]]
    plan["outside_count"] = len(outside)

    known = [value for entry in plan["chains"] for value in (entry["cycles"], entry["report"]) if value]
    flush = max(known + [0]) + FLUSH_MARGIN
    plan["flush"] = flush
    streams = [chain_stream(chain, flush) for chain in range(CHAINS)]
    plan["streams"] = ["".join(map(str, stream)) for stream in streams]
    with open(os.path.join(args.work, "stimulus.txt"), "w") as stimulus:
        for cycle in range(len(streams[0])):
            stimulus.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    with open(os.path.join(args.work, "chains.txt"), "w") as chains:
        chains.write("\n".join(listing) + "\n")
    with open(os.path.join(args.work, "plan.json"), "w") as handle:
        json.dump(plan, handle)
    return 0


# CHECK
def check(args):
    plan = json.load(open(os.path.join(args.work, "plan.json")))
    flush = plan["flush"]
    failures = list(plan["errors"])
    response_path = os.path.join(args.work, "response.txt")
    lines = open(response_path).read().split() if os.path.isfile(response_path) else []
    cycles = len(plan["streams"][0])
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        failures.append("simulation gave %d of %d response lines" % (len(lines), cycles))
        lines = []

    failed_chains = []
    for entry in plan["chains"]:
        chain = entry["chain"]
        stream = plan["streams"][chain]
        problems = []
        if entry["trace_error"]:
            problems.append("netlist trace " + entry["trace_error"])
        if entry["report"] is not None and entry["registers"] is not None and entry["report"] != entry["registers"]:
            problems.append("netlist has %d registers, report %d" % (entry["registers"], entry["report"]))

        outputs = [line[CHAINS - 1 - chain] for line in lines]
        marker = next((cycle for cycle in range(flush, len(outputs)) if outputs[cycle] == "1"), None)
        length = None if marker is None else marker - flush
        unknown = sum(1 for cycle in range(flush, len(outputs)) if outputs[cycle] not in "01")
        wrong = compared = 0
        first_wrong = None
        if not outputs:
            problems.append("no response")
        elif length is None:
            problems.append("marker never came out")
        else:
            for cycle in range(length, len(outputs)):
                compared += 1
                if outputs[cycle] != stream[cycle - length]:
                    wrong += 1
                    first_wrong = cycle if first_wrong is None else first_wrong
            if entry["cycles"] is not None and length != entry["cycles"]:
                problems.append("shift length %d, netlist %d" % (length, entry["cycles"]))
            if wrong:
                problems.append("%d of %d bits wrong, first in cycle %d" % (wrong, compared, first_wrong))
        if unknown:
            problems.append("%d unknown bits after the flush" % unknown)

        facts = []
        if length is not None:
            facts.append("%d shift cycles" % length)
        if entry["registers"] is not None:
            facts.append("%d registers (%d on the falling edge), %d lockup latches"
                         % (entry["registers"], entry["falling"], entry["latches"]))
        if entry["report"] is not None:
            facts.append("report %d registers" % entry["report"])
        if not problems:
            facts.append("%d bits compared" % compared)
        verdict = "FAIL " + "; ".join(problems) + "; " if problems else "pass, "
        print("chain %d: %s%s" % (chain, verdict, ", ".join(facts)))
        if problems:
            failed_chains.append(str(chain))

    if plan["outside_count"] and not any(entry["trace_error"] for entry in plan["chains"]):
        failures.append("%d of %d scan flops in no chain, for example %s"
                        % (plan["outside_count"], plan["scan_flops"], plan["outside"][0]))
    if failed_chains:
        failures.append("chains " + " ".join(failed_chains))
    if failures:
        print("SCAN FAIL " + "; ".join(failures))
        return 1
    print("SCAN PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("netlist")
    prepare_parser.add_argument("work")
    prepare_parser.add_argument("models")
    prepare_parser.add_argument("expected", nargs="?")
    check_parser = commands.add_parser("check")
    check_parser.add_argument("work")
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else check(args)


if __name__ == "__main__":
    sys.exit(main())
