"""Reader of flat structural Verilog netlists and of cell pins from LEF."""

import re
from dataclasses import dataclass, field
from pathlib import Path

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<identifier>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<punctuation>[()\[\]{}.,;:=])"
    r"|(?P<space>\s+)"
    r"|(?P<other>.)"
)


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    name: str
    master: str
    pins: dict = field(default_factory=dict)


@dataclass
class Netlist:
    top: str
    ports: dict = field(default_factory=dict)
    instances: dict = field(default_factory=dict)
    aliases: list = field(default_factory=list)

    def port_bits(self, name: str) -> list:
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def tokens(text: str):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r} at offset {match.start()}")
        value = match.group("escaped") if kind == "escaped" else match.group()
        yield kind, value


class Parser:
    def __init__(self, text: str) -> None:
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset: int = 0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected: str = None) -> str:
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} (token {self.position})")
        self.position += 1
        return value

    def skip_statement(self) -> None:
        while self.take() != ";":
            pass

    def range_(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def net_reference(self) -> list:
        """One connection expression, as a list of bit names (constants as '1'b0' and so on)."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.net_reference())
                if self.take() == "}":
                    return bits
        if value == ")":
            return []
        if kind == "constant":
            self.take()
            return [value]
        if kind not in ("identifier", "escaped"):
            raise NetlistError(f"unreadable connection {value!r} (token {self.position})")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return [name]

    def module(self, top: str) -> Netlist:
        while True:
            kind, value = self.peek()
            if value is None:
                raise NetlistError(f"module {top} not found")
            self.take()
            if value == "module" and self.peek()[1] == top:
                break
        netlist = Netlist(top=self.take())
        self.skip_statement()
        buses = {}
        while True:
            kind, value = self.peek()
            if value is None:
                raise NetlistError(f"module {top} has no endmodule")
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout"):
                self.take()
                width = self.range_() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    netlist.ports[name] = (value, width)
                    if self.take() == ";":
                        break
            elif value in ("wire", "supply0", "supply1", "tri"):
                self.take()
                if self.peek()[1] == "[":
                    width = self.range_()
                    while True:
                        buses[self.take()] = width
                        if self.take() == ";":
                            break
                else:
                    self.skip_statement()
            elif value == "assign":
                self.take()
                left = self.net_reference()
                self.take("=")
                right = self.net_reference()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                netlist.aliases.extend(zip(left, right))
            elif kind in ("identifier", "escaped"):
                master = self.take()
                if self.peek()[1] == "#":
                    raise NetlistError(f"parameterized instance of {master} is not supported")
                name = self.take()
                instance = Instance(name=name, master=master)
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.net_reference()
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                if name in netlist.instances:
                    raise NetlistError(f"instance {name} appears twice")
                netlist.instances[name] = instance
            else:
                raise NetlistError(f"unreadable statement at {value!r} (token {self.position})")
        return netlist


def read_netlist(path: Path, top: str) -> Netlist:
    return Parser(Path(path).read_text()).module(top)


def lef_masters(lef_files) -> dict:
    """For each LEF macro: its class, size and signal pins with their directions."""
    masters = {}
    for lef in lef_files:
        current = None
        pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                current = {"class": "", "size": (0.0, 0.0), "pins": {}, "supplies": set()}
                masters[words[1]] = current
                pin = None
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                current["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4:
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                current["pins"][pin] = "INPUT"
            elif pin and words[0] == "DIRECTION":
                current["pins"][pin] = words[1]
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                current["pins"].pop(pin, None)
                current["supplies"].add(pin)
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in masters and masters[words[1]] is current:
                current = None
    return masters
