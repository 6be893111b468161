# Gate-level netlist reader for the own checks

import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")

# Output pins of the kit's cells and of the SRAM macros
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")
FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
LEVELS = ("ptw_slice", "chitral_ptw")
STAGES = ("final", "route", "groute", "cts", "place", "floorplan", "synth")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        return expand_name(name, self.ranges)


def clean(token):
    return token[1:] if token.startswith("\\") else token


def expand_name(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def parse_expression(tokens, ranges):
    """Bits of a connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if token == "," and depth == 0:
                bits += parse_expression(part, ranges)
                part = []
            else:
                part.append(token)
        bits += parse_expression(part, ranges)
        return bits
    if "'" in tokens[0]:
        width_text, value_text = tokens[0].split("'", 1)
        base = value_text.lstrip("sS")[0].lower()
        digits = value_text.lstrip("sS")[1:].replace("_", "")
        width = int(width_text)
        if base == "b":
            text = digits
        elif base == "h":
            text = "".join(format(int(c, 16), "04b") if c not in "xXzZ?" else c * 4 for c in digits)
        elif base == "d":
            text = format(int(digits), "b")
        else:
            text = "".join(format(int(c, 8), "03b") for c in digits)
        text = text.rjust(width, "0")[-width:]
        return [f"1'b{c.lower()}" for c in text]
    name = clean(tokens[0])
    if len(tokens) == 1:
        return expand_name(name, ranges)
    if tokens[1] == "[":
        if len(tokens) >= 6 and tokens[3] == ":":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [f"{name}[{tokens[2]}]"]
    raise NetlistError(f"unparsed connection {' '.join(tokens)}")


def read(path):
    """Modules of a structural netlist, by name."""
    if not os.path.isfile(path):
        raise NetlistError(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            if module is None:
                raise NetlistError("endmodule outside a module")
            modules[module.name] = module
            module = None
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        module = take_statement(statement, module, path)
        statement = []
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def take_statement(statement, module, path):
    head = statement[0]
    if head == "module":
        module = Module(clean(statement[1]))
        module.ports = [clean(t) for t in statement[2:] if t not in "(),"]
        return module
    if module is None:
        if head in ("`timescale",) or head.startswith("`"):
            return module
        raise NetlistError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
    if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
        rest = statement[1:]
        span = None
        if rest and rest[0] == "[":
            span = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            name = clean(token)
            if span is not None:
                module.ranges[name] = span
            if head in ("input", "output", "inout"):
                module.direction[name] = head
        return module
    if head == "assign":
        equal = statement.index("=")
        left = parse_expression(statement[1:equal], module.ranges)
        right = parse_expression(statement[equal + 1:], module.ranges)
        if len(left) != len(right):
            raise NetlistError(f"{path}: assign widths differ: {' '.join(statement)}")
        module.assigns += list(zip(left, right))
        return module
    master = clean(head)
    position = 1
    if statement[position] == "#":
        raise NetlistError(f"{path}: parameterized instance of {master}")
    instance = Instance(clean(statement[position]), master)
    body = statement[position + 1:]
    if not body or body[0] != "(" or body[-1] != ")":
        raise NetlistError(f"{path}: unparsed statement {' '.join(statement[:8])}")
    index = 1
    while index < len(body) - 1:
        if body[index] == ",":
            index += 1
            continue
        if body[index] != ".":
            raise NetlistError(f"{path}: {instance.name}: connection by order is not read")
        pin = clean(body[index + 1])
        if body[index + 2] != "(":
            raise NetlistError(f"{path}: {instance.name}: unparsed pin {pin}")
        depth = 0
        end = index + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        instance.pins[pin] = parse_expression(body[index + 3:end], module.ranges)
        index = end + 1
    module.instances.append(instance)
    return module


def top_module(modules, name):
    if name not in modules:
        raise NetlistError(f"module {name} not in the netlist (found {', '.join(sorted(modules))})")
    return modules[name]


def latest(build, level, stages=STAGES):
    """Netlist of the latest stage that the flow has finished for a level."""
    for stage in stages:
        folder = os.path.join(build, level, stage)
        path = os.path.join(folder, f"{level}.v")
        # A stage's stamp is written only after it ends well, so skip a stage still running
        if os.path.isfile(path) and os.path.isfile(os.path.join(folder, ".sha")):
            return path
    raise NetlistError(f"no finished netlist of {level} under {build} ({', '.join(stages)})")


class Connectivity:
    """Drivers and loads of every net bit, with assign aliases joined."""

    def __init__(self, module, output_pins_of=None):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.driver = {}
        self.loads = {}
        for instance in module.instances:
            outputs = output_pins_of(instance.master) if output_pins_of else None
            for pin, bits in instance.pins.items():
                is_output = pin in OUTPUT_PINS if outputs is None else pin in outputs
                width = len(bits)
                for position, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    net = self.find(bit)
                    if is_output:
                        self.driver[net] = (instance, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))
        for port in module.ports:
            for bit in module.port_bits(port):
                net = self.find(bit)
                if module.direction.get(port) == "input":
                    self.driver.setdefault(net, (None, bit))
                else:
                    self.loads.setdefault(net, []).append((None, bit))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        a, b = self.find(left), self.find(right)
        if a != b:
            # Keep a port or constant name as the representative
            if a.startswith("1'b") or a in self.parent:
                a, b = b, a
            self.parent[b] = a

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        return self.find(bits[0])


def vt_of(master):
    match = VT.search(master)
    return match.group(1) if match else None


def fail_run(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(2)


def cell_models(work, own=None):
    """One file of the kit's cell models for every Vt flavour, with empty models of the physical cells.

    Modules that the own model file defines are left out of the kit's."""
    replaced = set()
    if own:
        with open(own) as handle:
            replaced = set(re.findall(r"^`PTW_\w+\((\w+)\)", handle.read(), flags=re.M))
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    sources = sorted(name for name in os.listdir(kit) if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not sources:
        raise NetlistError(f"no cell models in {kit}")
    modules = {}
    primitives = {}
    for name in sources:
        with open(os.path.join(kit, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, flags=re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, "cells.v")
    names = set()
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for name, text in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                continue
            base = name[:-len("R")]
            for vt in ("R", "L", "SL"):
                names.add(base + vt)
                if base + vt not in replaced:
                    out.write(text.replace(name, base + vt, 1) + "\n\n")
        # Physical cells have no function
        for cell in ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
            for vt in ("R", "L", "SL"):
                if f"{cell}_ASAP7_75t_{vt}" not in names:
                    out.write(f"module {cell}_ASAP7_75t_{vt};\nendmodule\n")
                    names.add(f"{cell}_ASAP7_75t_{vt}")
    return path, names
