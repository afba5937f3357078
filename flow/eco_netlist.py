"""Flat gate netlists with cell functions from Liberty, simulated bit-parallel for the ECO."""

import gzip
import hashlib
import random
import re
from collections import defaultdict
from pathlib import Path

CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}


# ---------------------------------------------------------------------------
# Liberty

GROUP = re.compile(r"^(cell|pin|bus|ff|latch)\s*\(([^)]*)\)")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False
        self.clock_gate = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            pin = None
            direction = None
            for line in stream:
                text = line.strip()
                group = GROUP.match(text)
                word = group.group(1) if group else None
                if word == "cell":
                    cell = Cell(group.group(2).strip().strip('"'))
                    cells.setdefault(cell.name, cell)
                    pin = None
                elif cell is None:
                    continue
                elif word in ("pin", "bus"):
                    pin = group.group(2).strip().strip('"')
                    direction = None
                elif word in ("ff", "latch"):
                    cell.sequential = True
                elif text.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
                elif pin and text.startswith("direction"):
                    direction = text.split(":")[1].strip(" ;")
                    if direction == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.setdefault(pin, None)
                elif pin and text.startswith("clock :") and "true" in text:
                    cell.clocks.add(pin)
                elif pin and direction == "output" and text.startswith("function"):
                    cell.outputs[pin] = text.split(":", 1)[1].strip(' ;"')
    return cells


class FunctionParser:
    """Liberty function to a Python expression over pin values and the mask M."""

    TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")

    def __init__(self, text):
        self.items = []
        for match in self.TOKEN.finditer(text):
            if match.group(1):
                self.items.append(("pin", match.group(1)))
            elif match.group(2):
                self.items.append(("constant", match.group(2)))
            elif match.group(3) and match.group(3).strip():
                self.items.append(("operator", match.group(3)))
        self.position = 0
        self.pins = []

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self):
        item = self.items[self.position]
        self.position += 1
        return item

    def parse(self):
        code = self.either()
        if self.position != len(self.items):
            raise ValueError(f"unparsed function tail {self.items[self.position:]}")
        return code

    def either(self):
        terms = [self.exclusive()]
        while self.peek() == ("operator", "+") or self.peek() == ("operator", "|"):
            self.take()
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def exclusive(self):
        terms = [self.both()]
        while self.peek() == ("operator", "^"):
            self.take()
            terms.append(self.both())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def both(self):
        terms = [self.unary()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("operator", "*"), ("operator", "&")):
                self.take()
                terms.append(self.unary())
            elif kind in ("pin", "constant") or (kind, value) in (("operator", "("), ("operator", "!")):
                terms.append(self.unary())
            else:
                break
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def unary(self):
        kind, value = self.take()
        if (kind, value) == ("operator", "!"):
            return f"(~{self.unary()} & M)"
        if (kind, value) == ("operator", "("):
            inner = self.either()
            if self.take() != ("operator", ")"):
                raise ValueError("unbalanced parenthesis")
            return self.postfix(inner)
        if kind == "constant":
            return self.postfix("M" if value == "1" else "0")
        if kind == "pin":
            if value not in self.pins:
                self.pins.append(value)
            return self.postfix(f"v[{value!r}]")
        raise ValueError(f"unexpected {value!r}")

    def postfix(self, code):
        if self.peek() == ("operator", "'"):
            self.take()
            return f"(~{code} & M)"
        return code


def compile_function(text):
    parser = FunctionParser(text)
    code = parser.parse()
    return eval(f"lambda v, M: {code}"), parser.pins


# ---------------------------------------------------------------------------
# Verilog

INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*?)\)\s*;", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*?);", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def bit_names(expression):
    """Bit names of one connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits.extend(bit_names(part))
        return bits
    if expression in CONSTANTS:
        return [expression]
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
    if not match:
        raise ValueError(f"unreadable connection {expression!r}")
    name = match.group(1).lstrip("\\")
    if match.group(2) is None:
        return [name]
    high = int(match.group(2))
    low = int(match.group(3)) if match.group(3) is not None else high
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


class Design:
    def __init__(self, path, top, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.instances = {}
        self.buses = {}
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
        if not start:
            raise ValueError(f"{path}: module {top} not found")
        body = text[start.end():text.index("endmodule", start.end())]
        body = body[body.index(";") + 1:]
        for match in DECLARATION.finditer(body):
            kind = match.group(1)
            for name in match.group(4).split(","):
                name = name.strip().lstrip("\\")
                if not name:
                    continue
                if match.group(2) is not None:
                    high, low = int(match.group(2)), int(match.group(3))
                    self.buses[name] = (high, low)
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                if kind != "wire":
                    for bit in bits:
                        self.ports[bit] = kind
        body = DECLARATION.sub(" ", body)
        if re.search(r"\bassign\b", body):
            raise ValueError(f"{path}: assign statements are not read")
        for match in INSTANCE.finditer(body):
            master = match.group(1).lstrip("\\")
            if master in KEYWORDS:
                continue
            name = match.group(2).lstrip("\\")
            pins = {}
            for pin, expression in PIN.findall(match.group(3)):
                bits = bit_names(expression)
                if len(bits) == 1 and not expression.strip().startswith("{"):
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if name in self.instances:
                raise ValueError(f"{path}: instance {name} appears twice")
            self.instances[name] = (master, pins)
        self.index()

    def cell(self, master):
        if master not in self.cells:
            raise KeyError(f"{self.path}: no Liberty cell {master}")
        return self.cells[master]

    def pin_direction(self, master, pin):
        cell = self.cell(master)
        base = pin.split("[")[0]
        if pin in cell.outputs or base in cell.outputs:
            return "output"
        return "input"

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net in CONSTANTS:
                    continue
                if self.pin_direction(master, pin) == "output":
                    if net in self.driver:
                        raise ValueError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def add_instance(self, name, master, pins):
        if name in self.instances:
            raise ValueError(f"instance {name} exists already")
        self.instances[name] = (master, {})
        for pin, net in pins.items():
            self.connect(name, pin, net)

    def connect(self, inst, pin, net):
        """Puts a pin on a net, taking it off its old one; returns the old net."""
        master, pins = self.instances[inst]
        old = pins.get(pin)
        output = self.pin_direction(master, pin) == "output"
        if old is not None and old not in CONSTANTS:
            if output:
                del self.driver[old]
            else:
                self.loads[old].remove((inst, pin))
        pins[pin] = net
        if net not in CONSTANTS:
            if output:
                if net in self.driver:
                    raise ValueError(f"net {net} would get a second driver {inst}/{pin}")
                self.driver[net] = (inst, pin)
            else:
                self.loads[net].append((inst, pin))
        return old

    def remove_instance(self, name):
        master, pins = self.instances[name]
        for pin, net in list(pins.items()):
            if net in CONSTANTS:
                continue
            if self.pin_direction(master, pin) == "output":
                self.driver.pop(net, None)
            else:
                self.loads[net].remove((name, pin))
        del self.instances[name]

    def kind(self, name):
        master = self.instances[name][0]
        cell = self.cell(master)
        if cell.clock_gate or master.startswith("ICG"):
            return "clock_gate"
        if cell.sequential:
            return "register"
        if cell.outputs and all(function is None for function in cell.outputs.values()):
            return "macro"
        return "logic"


# ---------------------------------------------------------------------------
# Simulation

# Counterexamples of the exact comparison, appended to the random vectors as their last bits: a
# dict of leaf key to value each. A leaf that a counterexample leaves out keeps a random bit there.
EXTRA_VECTORS = []


def leaf_value(key, width):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    extra = len(EXTRA_VECTORS)
    value = generator.getrandbits(width - extra)
    if extra:
        tail = generator.getrandbits(extra)
        for index, vector in enumerate(EXTRA_VECTORS):
            if key in vector:
                tail = tail & ~(1 << index) | vector[key] << index
        value |= tail << (width - extra)
    return value


class Simulation:
    """Values and leaf supports of every net, with register outputs, ports and macro outputs as leaves.

    Leaves are keyed by name, so that two designs see the same values wherever the names agree.
    """

    def __init__(self, design, width, leaf_index, forced=None):
        self.design = design
        self.forced = forced or {}
        self.width = width
        self.mask = (1 << width) - 1
        self.leaf_index = leaf_index
        self.values = {}
        self.supports = {}
        self.functions = {}

    def leaf_key(self, net):
        source = self.design.driver.get(net)
        if source is None:
            return f"undriven:{net}"
        inst, pin = source
        if inst == "port":
            return f"port:{pin}"
        kind = self.design.kind(inst)
        if kind == "register":
            return f"register:{inst}:{pin}"
        if kind == "macro":
            return f"macro:{inst}:{pin}"
        if kind == "clock_gate":
            return f"clock:{inst}"
        return None

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.design.cell(master).outputs[pin]
            self.functions[key] = compile_function(text)
        return self.functions[key]

    def net(self, net):
        if net not in self.values:
            path = set()
            stack = [net]
            while stack:
                current = stack[-1]
                if current in self.values:
                    stack.pop()
                    path.discard(current)
                    continue
                waiting = self.settle(current)
                if waiting:
                    if current in path:
                        raise ValueError(f"combinational loop through {current}")
                    path.add(current)
                    stack.extend(waiting)
        return self.values[net], self.supports[net]

    def gate_value(self, net, values):
        """The value of a logic net from its gate, with input values taken from values first."""
        inst, pin = self.design.driver[net]
        master, pins = self.design.instances[inst]
        evaluate, inputs = self.function(master, pin)
        known = {}
        for name in inputs:
            item = pins[name]
            known[name] = values[item] if item in values else self.net(item)[0]
        return evaluate(known, self.mask) & self.mask

    def settle(self, net):
        """Computes a net whose inputs are known, else returns the inputs still to compute."""
        if net in CONSTANTS:
            self.values[net] = self.mask if CONSTANTS[net] else 0
            self.supports[net] = 0
            return []
        key = self.leaf_key(net)
        if key is not None:
            if key not in self.leaf_index:
                self.leaf_index[key] = len(self.leaf_index)
            self.values[net] = self.forced.get(key, leaf_value(key, self.width))
            self.supports[net] = 1 << self.leaf_index[key]
            return []
        inst, pin = self.design.driver[net]
        master, pins = self.design.instances[inst]
        evaluate, inputs = self.function(master, pin)
        for name in inputs:
            if name not in pins:
                raise ValueError(f"{inst} leaves its input {name} open")
        waiting = [pins[name] for name in inputs if pins[name] not in self.values]
        if waiting:
            return waiting
        support = 0
        for name in inputs:
            support |= self.supports[pins[name]]
        self.values[net] = evaluate({name: self.values[pins[name]] for name in inputs}, self.mask) & self.mask
        self.supports[net] = support
        return []


def structure_hashes(design):
    """A hash of each net's cone by cell, pin and leaf name: equal hashes mean the same gates."""
    hashes = {}

    def leaf(net):
        source = design.driver.get(net)
        if net in CONSTANTS:
            return net
        if source is None:
            return f"undriven:{net}"
        inst, pin = source
        if inst == "port":
            return f"port:{pin}"
        if design.kind(inst) != "logic":
            return f"{inst}:{pin}"
        return None

    def of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in hashes:
                stack.pop()
                continue
            name = leaf(current)
            if name is not None:
                hashes[current] = hashlib.sha1(name.encode()).hexdigest()
                stack.pop()
                continue
            inst, pin = design.driver[current]
            master, pins = design.instances[inst]
            inputs = sorted((name, net) for name, net in pins.items() if design.pin_direction(master, name) == "input")
            waiting = [item for _, item in inputs if item not in hashes]
            if waiting:
                stack.extend(waiting)
                continue
            text = master + ":" + pin + ":" + ",".join(f"{name}={hashes[item]}" for name, item in inputs)
            hashes[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return hashes[net]

    return of


# ---------------------------------------------------------------------------
# Verilog out

SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(name):
    return name if SIMPLE.match(name) else f"\\{name} "


def write_verilog(design, top, path):
    """The design as a flat structural netlist, with the port list and declarations of its source."""
    text = Path(design.path).read_text()
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    header = text[start.start():text.index(";", start.end()) + 1]
    lines = [header]

    def bus_bit(net):
        match = re.fullmatch(r"(.+)\[(\d+)\]", net)
        return match and match.group(1) in design.buses

    def reference(net):
        if net in CONSTANTS or bus_bit(net):
            base, _, index = net.rpartition("[")
            return net if net in CONSTANTS else f"{verilog_name(base)}[{index}"
        return verilog_name(net)

    ports = {}
    for bit, kind in design.ports.items():
        base = bit.split("[")[0] if bus_bit(bit) else bit
        ports.setdefault(base, kind)
    for name, kind in ports.items():
        if name in design.buses:
            high, low = design.buses[name]
            lines.append(f"  {kind} [{high}:{low}] {verilog_name(name)};")
        else:
            lines.append(f"  {kind} {verilog_name(name)};")
    for name, (high, low) in design.buses.items():
        if name not in ports:
            lines.append(f"  wire [{high}:{low}] {verilog_name(name)};")
    nets = set(design.driver) | {net for net, loads in design.loads.items() if loads}
    for _, pins in design.instances.values():
        nets.update(pins.values())
    for net in sorted(nets):
        if net in CONSTANTS or net in design.ports or bus_bit(net):
            continue
        lines.append(f"  wire {verilog_name(net)};")
    for name, (master, pins) in design.instances.items():
        groups = {}
        for pin, net in pins.items():
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if match:
                groups.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                groups[pin] = net
        connections = []
        for pin, net in groups.items():
            if isinstance(net, dict):
                bits = [reference(net[index]) for index in range(max(net), -1, -1)]
                connections.append(f".{pin}({{{', '.join(bits)}}})")
            else:
                connections.append(f".{pin}({reference(net)})")
        lines.append(f"  {master} {verilog_name(name)} ({', '.join(connections)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
