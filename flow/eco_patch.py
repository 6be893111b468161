#!/usr/bin/env python3
# Functional patch between two synthesized netlists

import argparse
import gzip
import hashlib
import re
import zlib
import sys
from collections import defaultdict

import numpy

parser = argparse.ArgumentParser(description="compare the start and the new synthesized netlist cone by cone, and "
                                             "write the cells and connections that turn the start layout into the new logic")
parser.add_argument("--start", required=True, help="netlist synthesized from the start RTL")
parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the start layout")
parser.add_argument("--lef", action="append", required=True, help="LEF files that give the pin directions")
parser.add_argument("--liberty", action="append", required=True, help="Liberty files that give the cell functions")
parser.add_argument("--patterns", type=int, default=4096, help="random patterns for the functional compare")
parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
parser.add_argument("--out", required=True, help="Tcl data file of the patch")
parser.add_argument("--report", required=True)
args = parser.parse_args()
sys.setrecursionlimit(1000000)


def fail(message):
    print(f"ERROR eco_patch: {message}", file=sys.stderr, flush=True)
    sys.exit(2)


# Pin directions of every cell and macro
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


directions = read_directions(args.lef)


# Output functions of the kit's cells, as Python expressions over the input pins
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", text))
                    functions[cell][pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


functions = read_functions(args.liberty)
WORDS = max(1, args.patterns // 64)
ZERO = numpy.zeros(WORDS, dtype=numpy.uint64)
ONE = ~ZERO


def random_vector(key):
    """Values of a boundary net, the same in both netlists for the same name."""
    generator = numpy.random.default_rng(zlib.crc32(key.encode()))
    return generator.integers(0, 2 ** 63, size=WORDS, dtype=numpy.uint64) * numpy.uint64(2) + \
        generator.integers(0, 2, size=WORDS, dtype=numpy.uint64)


# Flat netlist: ports, and instances with their pin connections
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\)[,]?$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    ports = {}
    cells = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip()
            if current is not None:
                if line.strip() == ");":
                    current = None
                    continue
                match = CONNECTION.match(line)
                if not match:
                    fail(f"{path}: unread line in an instance: {line!r}")
                net = match.group(2).strip()
                if net.startswith("{") and net.endswith("}"):
                    bits = [plain(bit.strip()) for bit in net[1:-1].split(",")]
                    indices = sorted(int(pin[len(match.group(1)) + 1:-1]) for pin in directions[cells[current][0]]
                                     if re.fullmatch(re.escape(match.group(1)) + r"\[\d+\]", pin))
                    if len(indices) != len(bits):
                        fail(f"{path}: {len(bits)} bits on {match.group(1)} of {current}, its LEF has {len(indices)}")
                    for index, bit in zip(indices, reversed(bits)):
                        cells[current][1][f"{match.group(1)}[{index}]"] = bit
                elif net:
                    cells[current][1][match.group(1)] = plain(net)
                continue
            stripped = line.strip()
            match = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*);$", stripped)
            if match:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{match.group(5)}[{bit}]"] = match.group(1)
                else:
                    ports[match.group(5)] = match.group(1)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                if match.group(1) not in directions:
                    fail(f"{path}: cell {match.group(1)} has no LEF")
                current = plain(match.group(2))
                cells[current] = (match.group(1), {})
    return ports, cells


def function_of(master):
    """Cell function without drive strength and threshold flavour."""
    name = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    return re.sub(r"(x\d+(p\d+)?|xp\d+)$", "", name)


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")
SYMMETRIC = re.compile(r"^(AND|NAND|OR|NOR|XOR|XNOR)\d$")


class Netlist:
    def __init__(self, path, label):
        self.label = label
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{label}: pin {pin} of {master} is not in its LEF")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {register_name(name): name for name, (master, _) in self.cells.items()
                          if function_of(master).startswith(("DFF", "SDF"))}
        self.signature_of = {}
        self.net_of = {}
        self.vector_of = {}

    def kind(self, name):
        return function_of(self.cells[name][0])

    def signature(self, net):
        """Canonical text of the logic that drives a net, down to registers, clock gates, macros and ports."""
        if net in self.signature_of:
            return self.signature_of[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.signature_of:
                stack.pop()
                continue
            missing = [source for source in self.inputs_needed(top) if source not in self.signature_of]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            text = self.compose(top)
            self.signature_of[top] = text
            self.net_of.setdefault(text, []).append(top)
        return self.signature_of[net]

    def inputs_needed(self, net):
        if net not in self.driver:
            return []
        name, pin = self.driver[net]
        master, pins = self.cells[name]
        kind = self.kind(name)
        if self.is_macro(master) or kind.startswith(("DFF", "SDF", "TIE")):
            return []
        if kind.startswith("ICG"):
            return [pins[p] for p in ("CLK", "ENA")]
        return [n for p, n in pins.items() if directions[master].get(p) == "INPUT"]

    def vector(self, net):
        """Values of a net over the random patterns, from registers, macros and ports by name."""
        if net in self.vector_of:
            return self.vector_of[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.vector_of:
                stack.pop()
                continue
            missing = [source for source in self.inputs_needed(top)
                       if source not in self.vector_of and not self.is_clock_gate(top)]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            self.vector_of[top] = self.evaluate(top)
        return self.vector_of[net]

    def is_clock_gate(self, net):
        return net in self.driver and self.kind(self.driver[net][0]).startswith("ICG")

    def evaluate(self, net):
        if net not in self.driver:
            return random_vector(f"port {net}" if self.ports.get(net) == "input" else f"undriven {net}")
        name, pin = self.driver[net]
        master, pins = self.cells[name]
        kind = self.kind(name)
        if self.is_macro(master):
            return random_vector(f"macro {name}/{pin}")
        if kind.startswith(("DFF", "SDF")):
            return random_vector(f"register {register_name(name)}")
        if kind.startswith("ICG"):
            return random_vector(f"clock {self.clock_signature(net)}")
        if master not in functions or pin not in functions[master]:
            fail(f"{self.label}: no function for {master}/{pin}")
        values = {"ZERO": ZERO, "ONE": ONE}
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) == "INPUT":
                values[input_pin] = self.vector_of[input_net]
        return eval(functions[master][pin], {}, values)

    def digest(self, net):
        return hashlib.sha1(self.vector(net).tobytes()).hexdigest()

    def clock_signature(self, net):
        """Source and enables of a clock net, through buffers, inverters and clock gates."""
        text = ""
        while net in self.driver:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            kind = self.kind(name)
            if kind.startswith("ICG"):
                text += f"gate {self.digest(pins['ENA'])} "
                net = pins["CLK"]
            elif kind in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                net = pins["A"]
            elif kind == "INV":
                text += "inverted "
                net = pins["A"]
            else:
                return text + f"cell {kind}"
        return text + f"port {net}"

    def is_macro(self, master):
        return not master.endswith(("_R", "_L", "_SL"))

    def compose(self, net):
        if net not in self.driver:
            if self.ports.get(net) == "input":
                return f"port {net}"
            return f"undriven {net}"
        name, pin = self.driver[net]
        master, pins = self.cells[name]
        kind = self.kind(name)
        if self.is_macro(master):
            return f"macro {name}/{pin}"
        if kind.startswith(("DFF", "SDF")):
            return f"register {register_name(name)}"
        if kind.startswith("TIE"):
            return f"constant {kind}"
        if kind.startswith("ICG"):
            clock = self.signature_of[pins["CLK"]]
            enable = self.signature_of[pins["ENA"]]
            return f"gate({clock}|{enable})"
        if sum(1 for p in pins if directions[master].get(p) == "OUTPUT") != 1:
            kind = f"{kind}.{pin}"
        inputs = [(p, self.signature_of[n]) for p, n in sorted(pins.items()) if directions[master].get(p) == "INPUT"]
        if kind in ("BUF", "HB1", "HB2", "HB3", "HB4") and len(inputs) == 1:
            return inputs[0][1]
        if kind == "INV" and len(inputs) == 1:
            inner = inputs[0][1]
            if inner.startswith("INV(") and inner.endswith(")"):
                return inner[4:-1]
            return f"INV({inner})"
        if SYMMETRIC.match(kind):
            return f"{kind}(" + ",".join(sorted(text for _, text in inputs)) + ")"
        return f"{kind}(" + ",".join(f"{p}={text}" for p, text in inputs) + ")"


start = Netlist(args.start, "start")
new = Netlist(args.new, "new")

# Nets and instances of the routed start layout
layout_nets = set()
layout_insts = set()
with open(args.layout) as handle:
    section = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) > 1:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif words[0] == "-" and section in ("NETS", "COMPONENTS"):
            name = words[1].replace("\\", "")
            (layout_nets if section == "NETS" else layout_insts).add(name)
if not layout_nets or not layout_insts:
    fail(f"{args.layout}: no nets or components read")


# Compare points of the new netlist: register data and clock pins, clock-gate pins, macro inputs and outputs
def compare_points(netlist):
    points = {}
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind.startswith(("DFF", "SDF")):
            for pin in ("D", "CLK"):
                points[f"register {register_name(name)} {pin}"] = pins.get(pin)
        elif netlist.is_macro(master):
            for pin, net in pins.items():
                if directions[master].get(pin) == "INPUT":
                    points[f"macro {name} {pin}"] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[f"output {port}"] = port
    return points


start_points = compare_points(start)
new_points = compare_points(new)
for netlist in (start, new):
    for net in list(netlist.driver):
        netlist.signature(net)
    for port in netlist.ports:
        netlist.signature(port)

# A point has changed when its function over the random patterns differs, or for a clock pin its source and
# gating; points that agree on every pattern are left as they are and proved later by the equivalence check
def point_value(netlist, point, net):
    if net is None:
        return "open"
    if point.endswith(" CLK"):
        return netlist.clock_signature(net)
    return netlist.digest(net)


changed = []
structural = 0
for point, net in sorted(new_points.items()):
    old_net = start_points.get(point)
    if old_net is None or point_value(new, point, net) != point_value(start, point, old_net):
        changed.append(point)
    elif new.signature(net) != start.signature(old_net):
        structural += 1
print(f"eco_patch: {structural} points agree in function but not in structure", flush=True)
removed_registers = sorted(set(start.registers) - set(new.registers))
added_registers = sorted(set(new.registers) - set(start.registers))
print(f"eco_patch: {len(new_points)} compare points, {len(changed)} changed, "
      f"{len(added_registers)} registers added, {len(removed_registers)} removed", flush=True)


# Build the patch: for each changed point, the net with the new signature is an existing start net that the
# layout still holds, else a new cell whose inputs are found the same way
new_cells = {}
new_nets = {}
made = {}
counter = [0]


# Gated clocks of the start layout by source and enable function, since the logic of an unchanged enable
# may have been synthesized differently
start_clocks = {}
for net, (name, pin) in start.driver.items():
    if start.kind(name).startswith("ICG") and net in layout_nets:
        start_clocks.setdefault(start.clock_signature(net), net)


def existing_net(text):
    """A net of the start layout that carries the signature, or None."""
    if text.startswith("register "):
        register = text.split(" ", 1)[1]
        if register in start.registers and start.registers[register] in layout_insts:
            return ("register", start.registers[register])
    if text.startswith("port "):
        return ("port", text.split(" ", 1)[1])
    if text.startswith("macro "):
        instance, pin = text.split(" ", 1)[1].rsplit("/", 1)
        if instance in layout_insts:
            return ("pin", instance, pin)
    for net in start.net_of.get(text, []):
        if net in layout_nets and net in start.driver:
            return ("net", net)
    return None


def net_for(text, net):
    """Name, in the patch, of a net with the signature; net is the new netlist's net that has it."""
    if text in made:
        return made[text]
    found = existing_net(text)
    if found is not None:
        made[text] = found
        return found
    if net not in new.driver:
        fail(f"no start net carries {text[:120]} and the new netlist does not drive it")
    if new.is_clock_gate(net) and new.clock_signature(net) in start_clocks:
        found = ("net", start_clocks[new.clock_signature(net)])
        made[text] = found
        return found
    name, pin = new.driver[net]
    master, pins = new.cells[name]
    kind = new.kind(name)
    if kind.startswith(("DFF", "SDF")):
        cell = name
    else:
        counter[0] += 1
        cell = f"{args.prefix}{counter[0]}"
    result = ("new", f"{args.prefix}net_{len(new_nets) + 1}")
    new_nets[result[1]] = text
    made[text] = result
    connections = {}
    new_cells[cell] = (master, connections, name)
    connections[pin] = result
    if kind.startswith(("DFF", "SDF")):
        return result
    for input_pin, input_net in pins.items():
        if directions[master].get(input_pin) != "INPUT":
            continue
        if kind.startswith("ICG") and input_pin == "SE":
            connections[input_pin] = ("port", "scan_en")
            continue
        connections[input_pin] = net_for(new.signature(input_net), input_net)
    return result


reconnect = []
for point in changed:
    net = new_points[point]
    words = point.split(" ")
    if net is None:
        fail(f"{point} is open in the new netlist")
    target = net_for(new.signature(net), net)
    if words[0] == "register":
        register = new.registers[words[1]]
        if words[1] in added_registers:
            new_cells.setdefault(register, (new.cells[register][0], {}, register))
            new_cells[register][1][words[2]] = target
        else:
            reconnect.append((start.registers[words[1]], words[2], target))
    elif words[0] == "macro":
        reconnect.append((words[1], words[2], target))
    else:
        reconnect.append(("port", words[1], target))

# Added registers that no changed point reached still need their data and clock
for register in added_registers:
    name = new.registers[register]
    master, pins = new.cells[name]
    entry = new_cells.setdefault(name, (master, {}, name))
    for pin in ("D", "CLK"):
        if pin not in entry[1]:
            entry[1][pin] = net_for(new.signature(pins[pin]), pins[pin])


def net_text(reference):
    kind = reference[0]
    if kind == "new":
        return f"new {reference[1]}"
    if kind == "register":
        return f"register {{{reference[1]}}}"
    if kind == "port":
        return f"port {{{reference[1]}}}"
    if kind == "pin":
        return f"pin {{{reference[1]}}} {reference[2]}"
    return f"net {{{reference[1]}}}"


with open(args.out, "w") as handle:
    handle.write("# Generated by flow/eco_patch.py from the start and new synthesized netlists; rewritten by each run\n")
    for name in sorted(new_nets):
        handle.write(f"eco_net {name}\n")
    for cell in sorted(new_cells, key=lambda c: (not c.startswith(args.prefix), c)):
        master, connections, source = new_cells[cell]
        pins = " ".join(f"{pin} {{{net_text(reference)}}}" for pin, reference in sorted(connections.items()))
        handle.write(f"eco_cell {{{cell}}} {master} {{{pins}}}\n")
    for instance, pin, reference in reconnect:
        handle.write(f"eco_connect {{{instance}}} {pin} {{{net_text(reference)}}}\n")
    for register in removed_registers:
        handle.write(f"eco_remove {{{start.registers[register]}}}\n")

with open(args.report, "w") as handle:
    handle.write(f"compare_points {len(new_points)}\n")
    handle.write(f"changed_points {len(changed)}\n")
    handle.write(f"registers_added {len(added_registers)}\n")
    handle.write(f"registers_removed {len(removed_registers)}\n")
    handle.write(f"cells_new {len(new_cells)}\n")
    handle.write(f"nets_new {len(new_nets)}\n")
    handle.write(f"pins_reconnected {len(reconnect)}\n")
    for point in changed:
        handle.write(f"changed {point}\n")
    for register in removed_registers:
        handle.write(f"removed {register}\n")
print(f"eco_patch: {len(new_cells)} new cells, {len(new_nets)} new nets, {len(reconnect)} pins reconnected, "
      f"patch {args.out}", flush=True)
