#!/usr/bin/env python3
"""Holds a final layout to the base revision's slot: outline, macros, supply grid and scan plan."""

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import lef_masters  # noqa: E402

SUPPLIES = ("VDD", "VSS")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
MIRRORED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "E": "FE", "FE": "E", "W": "FW", "FW": "W"}
ROUTING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
NET_ATTRIBUTES = {"USE", "VOLTAGE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
EXAMPLES = 3


class ParseError(Exception):
    pass


class Layout:
    def __init__(self, path: Path) -> None:
        self.path = path
        self.units = None
        self.die = None
        self.site = None
        self.vias = {}
        self.macros = {}
        self.pins = {}
        self.found = set()
        self.supplies = {}
        self.pool = 0
        self.ended = False


class SupplyNet:
    def __init__(self, name: str) -> None:
        self.name = name
        self.header = []
        self.elements = Counter()


def split_words(line: str):
    words = line.split()
    if words and words[-1].endswith(";") and words[-1] != ";":
        words[-1:] = [words[-1][:-1], ";"]
    return words


def statements(lines, section: str):
    """Word lists of the statements of one section, each up to its ';'."""
    pending = []
    for line in lines:
        words = split_words(line)
        if not words:
            continue
        if words[0] == "END" and words[1:2] == [section]:
            if pending:
                raise ParseError(f"{section}: statement without ';' before END {section}: {' '.join(pending[:8])}")
            return
        pending.extend(words)
        if pending[-1] == ";":
            yield pending
            pending = []
    raise ParseError(f"section {section} has no END line")


def points_of(words):
    points = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            points.append((int(words[index + 1]), int(words[index + 2])))
            if words[index + 3] != ")":
                raise ParseError(f"unparsed point in {' '.join(words)}")
            index += 4
        else:
            index += 1
    return points


def canonical_polygon(points):
    """The outline from its lowest vertex, in whichever direction sorts first."""
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    candidates = []
    for ring in (points, points[::-1]):
        start = ring.index(min(ring))
        candidates.append(ring[start:] + ring[:start])
    return min(candidates)


class Tokens:
    """Tokens of a section up to its END line, with one-token lookahead."""

    def __init__(self, lines, section: str) -> None:
        self.section = section
        self.source = self.generate(lines)
        self.pending = []

    def generate(self, lines):
        for line in lines:
            words = line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
            if words[:2] == ["END", self.section]:
                return
            yield from words
        raise ParseError(f"section {self.section} has no END line")

    def next(self):
        if self.pending:
            return self.pending.pop()
        return next(self.source, None)

    def take(self):
        token = self.next()
        if token is None:
            raise ParseError(f"{self.section} ends inside a statement")
        return token

    def push(self, token) -> None:
        self.pending.append(token)


def read_point(tokens, previous):
    """One '( x y [ext] )' after its '(' has been taken; '*' repeats the previous value."""
    words = []
    while (token := tokens.take()) != ")":
        words.append(token)
    if len(words) not in (2, 3):
        raise ParseError(f"unparsed point ( {' '.join(words)} )")
    x = previous[0] if words[0] == "*" and previous else int(words[0])
    y = previous[1] if words[1] == "*" and previous else int(words[1])
    return (x, y), (words[2] if len(words) == 3 else "")


def read_special_net(tokens, name: str, vias: dict) -> SupplyNet:
    """Every wire between two points and every via of one special net, as order-free elements."""
    net = SupplyNet(name)
    path = None
    while True:
        token = tokens.take()
        if token == ";":
            return net

        if token == "(" and path is None:
            words = []
            while (word := tokens.take()) != ")":
                words.append(word)
            net.header.append(f"( {' '.join(words)} )")
            continue

        if token == "+":
            keyword = tokens.take()
            if keyword in ROUTING:
                status = keyword if keyword != "SHIELD" else f"SHIELD {tokens.take()}"
                path = {"status": status, "layer": tokens.take(), "width": tokens.take(), "shape": "", "style": "",
                        "point": None, "extension": "", "mask": ""}
            elif keyword in ("SHAPE", "STYLE") and path is not None:
                path[keyword.lower()] = tokens.take()
            elif keyword in ("RECT", "POLYGON"):
                layer = tokens.take()
                mask = ""
                if (word := tokens.take()) == "+" and (option := tokens.take()) == "MASK":
                    mask = tokens.take()
                elif word == "+":
                    tokens.push(option)
                    tokens.push(word)
                else:
                    tokens.push(word)
                points = []
                while (word := tokens.take()) not in ("+", ";"):
                    if word == "MASK":
                        mask = tokens.take()
                    elif word == "(":
                        points.append(read_point(tokens, points[-1][0] if points else None)[0])
                    else:
                        raise ParseError(f"special net {name}: unparsed {keyword} word {word}")
                tokens.push(word)
                shape = tuple(sorted(points)) if keyword == "RECT" else tuple(canonical_polygon(points))
                net.elements[(keyword.lower(), layer, mask, shape)] += 1
                path = None
            elif keyword == "VIA":
                via = tokens.take()
                orient = ""
                if (word := tokens.take()) in ORIENTATIONS:
                    orient = word
                else:
                    tokens.push(word)
                while (word := tokens.take()) == "(":
                    point = read_point(tokens, None)[0]
                    net.elements[("via", "", "", vias.get(via, f"LEF {via}"), point, orient, "")] += 1
                tokens.push(word)
                path = None
            elif keyword in NET_ATTRIBUTES:
                words = [keyword]
                while (word := tokens.take()) not in ("+", ";"):
                    words.append(word)
                tokens.push(word)
                net.header.append("+ " + " ".join(words))
                path = None
            else:
                raise ParseError(f"special net {name}: unparsed + {keyword}")
            continue

        if path is None:
            raise ParseError(f"special net {name}: unparsed word {token}")

        if token == "NEW":
            path = {**path, "layer": tokens.take(), "width": tokens.take(), "shape": "", "style": "", "point": None,
                    "extension": "", "mask": ""}
        elif token in ("RECT", "VIRTUAL"):
            raise ParseError(f"special net {name}: unparsed word {token} in a path")
        elif token == "MASK":
            path["mask"] = tokens.take()
        elif token == "(":
            point, extension = read_point(tokens, path["point"])
            if path["point"] is not None:
                ends = tuple(sorted([(path["point"], path["extension"]), (point, extension)]))
                net.elements[("wire", path["status"], path["layer"], path["width"], path["shape"], path["style"],
                              path["mask"], ends)] += 1
            path["point"] = point
            path["extension"] = extension
            path["mask"] = ""
        elif path["point"] is None:
            raise ParseError(f"special net {name}: via {token} before any point")
        else:
            orient = ""
            if (word := tokens.take()) in ORIENTATIONS:
                orient = word
            else:
                tokens.push(word)
            array = ""
            if (word := tokens.take()) == "DO":
                array = " ".join(tokens.take() for _ in range(6))
            else:
                tokens.push(word)
            net.elements[("via", path["status"], path["shape"], vias.get(token, f"LEF {token}"), path["point"],
                          orient, f"{path['mask']} {array}".strip())] += 1
            path["mask"] = ""


def read_layout(path: Path, blocks: set, known: set, wanted: set, pool: str = "") -> Layout:
    """Streams a DEF and keeps the outline, the macros, the pins, the supply nets and the named components.
    Components whose names start with pool are counted and set aside."""
    layout = Layout(path)
    unknown = set()
    with path.open() as handle:
        for line in handle:
            if not line or line[0] in " \t\r\n#":
                continue
            words = split_words(line)
            head = words[0]
            if head == "UNITS":
                layout.units = int(words[3])
            elif head == "DIEAREA":
                text = line
                while ";" not in text:
                    text += next(handle)
                layout.die = points_of(split_words(text.replace("(", " ( ").replace(")", " ) ")))
            elif head == "ROW" and layout.site is None and "STEP" in words:
                layout.site = int(words[words.index("STEP") + 1])
            elif head == "VIAS":
                for statement in statements(handle, "VIAS"):
                    layout.vias[statement[1]] = " ".join(statement[2:-1])
            elif head == "COMPONENTS":
                for statement in statements(handle, "COMPONENTS"):
                    name, master = statement[1], statement[2]
                    if pool and name.startswith(pool):
                        layout.pool += 1
                        continue
                    if master not in known:
                        unknown.add(master)
                    if name in wanted:
                        layout.found.add(name)
                    if master not in blocks:
                        continue
                    place = ("UNPLACED", None, "")
                    for status in ("PLACED", "FIXED", "COVER"):
                        if status in statement:
                            at = statement.index(status)
                            if statement[at + 1] != "(" or statement[at + 4] != ")":
                                raise ParseError(f"unparsed placement of {name}: {' '.join(statement)}")
                            place = (status, (int(statement[at + 2]), int(statement[at + 3])), statement[at + 5])
                    layout.macros[name] = (master, *place)
            elif head == "PINS":
                for statement in statements(handle, "PINS"):
                    direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else ""
                    layout.pins[statement[1]] = direction
            elif head == "SPECIALNETS":
                tokens = Tokens(handle, "SPECIALNETS")
                while (token := tokens.next()) is not None:
                    if token != "-":
                        raise ParseError(f"SPECIALNETS: unparsed word {token}")
                    net = read_special_net(tokens, tokens.take(), layout.vias)
                    if net.name in SUPPLIES:
                        layout.supplies[net.name] = net
            elif words[:2] == ["END", "DESIGN"]:
                layout.ended = True

    if unknown:
        raise ParseError(f"no LEF view of {len(unknown)} masters, such as {sorted(unknown)[:3]}")
    for what, value in (("UNITS", layout.units), ("DIEAREA", layout.die), ("END DESIGN", layout.ended)):
        if not value:
            raise ParseError(f"no {what}")
    for name in SUPPLIES:
        if name not in layout.supplies:
            raise ParseError(f"no special net {name}")
    return layout


def read_chains(path: Path) -> dict:
    """The flow's scan report: chain, clock, length, first and last flop on each line."""
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
            raise ParseError(f"{path}:{number}: unparsed line: {line}")
        index = int(words[0])
        if index in chains:
            raise ParseError(f"{path}:{number}: chain {index} listed twice")
        chains[index] = {"clock": words[1], "length": int(words[2]), "first": words[3], "last": words[4]}
    if not chains:
        raise ParseError(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise ParseError(f"{path}: chains {sorted(chains)} are not numbered from 0 without gaps")
    return chains


def describe(element, names: dict) -> str:
    kind = element[0]
    if kind == "wire":
        _, status, layer, width, shape, style, mask, ends = element
        (start, start_extension), (end, end_extension) = ends
        extras = " ".join(v for v in (f"style {style}" if style else "", f"mask {mask}" if mask else "") if v)
        return f"{layer} {shape or 'wire'} width {width} ( {start[0]} {start[1]} {start_extension}) " \
               f"( {end[0]} {end[1]} {end_extension}) {extras}".replace("  ", " ").strip()
    if kind == "via":
        _, _, shape, definition, point, orient, extra = element
        return f"via {names.get(definition, definition)} {shape} at ( {point[0]} {point[1]} ) {orient} {extra}".strip()
    return " ".join(map(str, element))


def via_names(layout: Layout) -> dict:
    return {definition: name for name, definition in layout.vias.items()}


def group_of(element) -> str:
    if element[0] == "wire":
        return f"{element[2]} {element[4] or 'wire'}"
    if element[0] == "via":
        return f"{element[2] or 'net'} via"
    return f"{element[1]} {element[0]}"


class Results:
    def __init__(self) -> None:
        self.passed = 0
        self.failed = 0

    def item(self, ok: bool, kind: str, name: str, text: str) -> None:
        print(f"{'PASS' if ok else 'FAIL'} {kind} {name}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def shown(value) -> str:
    return f"( {value[0]} {value[1]} )" if isinstance(value, tuple) else str(value)


def compare_macros(level: Layout, base: Layout, results: Results) -> None:
    if not base.macros:
        results.item(False, "macro", "count", f"the base {base.path} holds no macro (no LEF view of CLASS BLOCK matched)")
    for name in sorted(set(base.macros) | set(level.macros)):
        here, there = level.macros.get(name), base.macros.get(name)
        if here is None:
            results.item(False, "macro", name, f"missing here, the base has {there[0]} at {shown(there[2])} {there[3]}")
            continue
        if there is None:
            results.item(False, "macro", name, f"only here, {here[0]} at {shown(here[2])} {here[3]}")
            continue
        master, status, location, orient = here
        differences = [f"{what} {shown(a)} against {shown(b)}" for what, a, b in
                       zip(("master", "status", "location", "orientation"), here, there) if a != b]
        if differences:
            results.item(False, "macro", name, ", ".join(differences) + " in the base")
        else:
            results.item(True, "macro", name, f"{master} {status} ( {location[0]} {location[1]} ) {orient}")


def compare_supply(name: str, level: Layout, base: Layout, results: Results) -> None:
    here, there = level.supplies[name], base.supplies[name]
    problems = []
    if here.header != there.header:
        problems.append(f"connections {' '.join(here.header)} against {' '.join(there.header)}")
    only_here = here.elements - there.elements
    only_base = there.elements - here.elements
    for label, extra, layout in (("only here", only_here, level), ("only in the base", only_base, base)):
        if not extra:
            continue
        groups = Counter()
        for element, count in extra.items():
            groups[group_of(element)] += count
        summary = ", ".join(f"{count} {group}" for group, count in sorted(groups.items()))
        names = via_names(layout)
        examples = "; ".join(describe(element, names) for element in sorted(extra, key=str)[:EXAMPLES])
        total = sum(extra.values())
        problems.append(f"{total} shape{'' if total == 1 else 's'} {label} ({summary}), such as {examples}")
    wires = sum(count for element, count in here.elements.items() if element[0] == "wire")
    vias = sum(count for element, count in here.elements.items() if element[0] == "via")
    redefined = sorted(via for via, definition in level.vias.items() if base.vias.get(via, definition) != definition)
    if problems and redefined:
        problems.append(f"vias defined otherwise than in the base: {' '.join(redefined)}")
    if problems:
        results.item(False, "supply", name, " | ".join(problems))
    else:
        results.item(True, "supply", name, f"{wires} wire segments, {vias} vias and "
                     f"{sum(here.elements.values()) - wires - vias} other shapes match, {' '.join(here.header)}")


def compare_scan(level: Layout, base: Layout, level_chains: dict, base_chains: dict, results: Results) -> None:
    def clocks(chains):
        count = Counter(chain["clock"] for chain in chains.values())
        return ", ".join(f"{n} on {clock}" for clock, n in sorted(count.items()))

    same = len(level_chains) == len(base_chains) and clocks(level_chains) == clocks(base_chains)
    results.item(same, "scan", "chains", f"{len(level_chains)} ({clocks(level_chains)})"
                 + ("" if same else f" against {len(base_chains)} ({clocks(base_chains)}) in the base"))

    # The report names no ports: chain N is stitched from scan_in[N] to scan_out[N], and the
    # stitching and the ECO's chain walk both stop on any other port.
    for index in sorted(set(level_chains) | set(base_chains)):
        ports = (f"scan_in[{index}]", f"scan_out[{index}]")
        here, there = level_chains.get(index), base_chains.get(index)
        if here is None or there is None:
            results.item(False, "scan", f"chain {index}", "missing here" if here is None else "missing in the base")
            continue
        problems = []
        if here["clock"] != there["clock"]:
            problems.append(f"clock {here['clock']} against {there['clock']} in the base")
        for layout, label in ((level, "here"), (base, "in the base")):
            for port, direction in zip(ports, ("INPUT", "OUTPUT")):
                if layout.pins.get(port) != direction:
                    problems.append(f"no {direction.lower()} pin {port} {label}")
        for layout, chain, label in ((level, here, "the level's"), (base, there, "the base's")):
            for end in ("first", "last"):
                if chain[end] not in layout.found:
                    problems.append(f"{end} flop {chain[end]} of {label} report is not in its layout")
        text = f"{ports[0]} to {ports[1]} on {here['clock']}"
        results.item(not problems, "scan", f"chain {index}", ", ".join(problems) if problems else text)


def make_bad(source: Path, out: Path, blocks: set) -> int:
    """A copy of a DEF with one macro moved one site east, another mirrored, and one VDD stripe moved one site."""
    if out.resolve() == source.resolve():
        print(f"same_slot: FAIL the bad copy would overwrite {source}")
        return 1
    out.parent.mkdir(parents=True, exist_ok=True)
    site = None
    section = ""
    net = ""
    changes = []
    moved = mirrored = shifted = False
    with source.open() as handle, out.open("w") as copy:
        for line in handle:
            words = line.split()
            if line[:1] not in " \t" and words:
                section = words[0] if words[0] != "END" else ""
            if words[:1] == ["ROW"] and site is None:
                site = int(words[words.index("STEP") + 1])

            if section == "COMPONENTS" and site is None:
                print(f"same_slot: FAIL no ROW before the components of {source}, so no site width")
                return 1
            if section == "COMPONENTS" and words[:1] == ["-"] and len(words) > 2 and words[2] in blocks:
                if not moved and "(" in words:
                    at = words.index("(")
                    words[at + 1] = str(int(words[at + 1]) + site)
                    moved = True
                    changes.append(f"macro {words[1]} moved {site} east")
                    line = "    " + " ".join(words) + "\n"
                elif not mirrored and ")" in words:
                    at = words.index(")") + 1
                    words[at] = MIRRORED[words[at]]
                    mirrored = True
                    changes.append(f"macro {words[1]} mirrored to {words[at]}")
                    line = "    " + " ".join(words) + "\n"

            if section == "SPECIALNETS" and words[:1] == ["-"]:
                net = words[1]
            if section == "SPECIALNETS" and net == "VDD" and not shifted and "STRIPE" in words and words.count("(") == 2:
                first = words.index("(")
                x0, y0, x1, y1 = (int(words[first + offset]) for offset in (1, 2, 5, 6))
                axis = 1 if x0 == x1 else 2
                words[first + axis] = str(int(words[first + axis]) + site)
                words[first + 4 + axis] = str(int(words[first + 4 + axis]) + site)
                shifted = True
                layer = words[words.index("NEW") + 1] if "NEW" in words else words[2]
                changes.append(f"VDD stripe on {layer} ( {x0} {y0} ) ( {x1} {y1} ) moved {site} across")
                line = "      " + " ".join(words) + "\n"
            copy.write(line)
    if not (moved and mirrored and shifted):
        print(f"same_slot: FAIL cannot build the bad copy of {source}: {', '.join(changes) or 'nothing changed'}")
        return 1
    print(f"same_slot: wrote {out}: {', '.join(changes)}")
    return 0


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the level's final DEF")
    parser.add_argument("--base-def", type=Path, help="the base revision's final DEF")
    parser.add_argument("--chains", type=Path, help="the level's scan report")
    parser.add_argument("--base-chains", type=Path, help="the base revision's scan report")
    parser.add_argument("--lefs", required=True, help="LEF views of every cell and macro")
    parser.add_argument("--make-bad", type=Path, metavar="OUT", help="write a bad copy of --def")
    parser.add_argument("--pool", default="", metavar="PREFIX",
                        help="name prefix of the base's spare cells, which are set aside; the level must have none")
    args = parser.parse_args()

    inputs = [args.def_file, *map(Path, args.lefs.split())]
    if not args.make_bad:
        if None in (args.base_def, args.chains, args.base_chains):
            print("same_slot: FAIL --base-def, --chains and --base-chains are needed")
            return 1
        inputs += [args.base_def, args.chains, args.base_chains]
    for path in inputs:
        if not path.is_file():
            print(f"same_slot: FAIL missing file {path}")
            return 1
    masters = lef_masters(args.lefs.split())
    blocks = {name for name, master in masters.items() if master["class"].startswith("BLOCK")}
    if args.make_bad:
        return make_bad(args.def_file, args.make_bad, blocks)

    results = Results()
    print(f"same_slot: {args.def_file} against {args.base_def}")
    layouts = {}
    chains = {}
    for role, def_file, report in (("level", args.def_file, args.chains), ("base", args.base_def, args.base_chains)):
        try:
            chains[role] = read_chains(report)
        except ParseError as error:
            results.item(False, "file", str(report), str(error))
            continue
        wanted = {chain[end] for chain in chains[role].values() for end in ("first", "last")}
        try:
            layouts[role] = read_layout(def_file, blocks, set(masters), wanted, args.pool)
        except (ParseError, ValueError, IndexError, StopIteration) as error:
            results.item(False, "file", str(def_file), f"{type(error).__name__} {error}")
    if results.failed:
        print(f"same_slot: FAIL {results.failed} input{'' if results.failed == 1 else 's'} could not be read")
        return 1
    level, base = layouts["level"], layouts["base"]

    if level.units != base.units:
        results.item(False, "units", "DEF", f"{level.units} against {base.units} per micron in the base")
    else:
        here, there = canonical_polygon(level.die), canonical_polygon(base.die)
        text = " ".join(f"( {x} {y} )" for x, y in here)
        results.item(here == there, "outline", "DIEAREA", text if here == there else f"{text} against "
                     + " ".join(f"( {x} {y} )" for x, y in there) + " in the base")
        compare_macros(level, base, results)
        for name in SUPPLIES:
            compare_supply(name, level, base, results)
    compare_scan(level, base, chains["level"], chains["base"], results)
    if args.pool:
        results.item(level.pool == 0, "pool", args.pool + "*",
                     f"{base.pool} spare cells of the base set aside, {level.pool} in the level")

    macros = len(base.macros)
    if results.failed:
        print(f"same_slot: FAIL {results.failed} of {results.passed + results.failed} items differ from the base "
              f"({macros} macros in the base)")
        return 1
    print(f"same_slot: PASS {results.passed} items match the base: outline, {macros} macros, "
          f"{' and '.join(SUPPLIES)} wiring, {len(chains['level'])} scan chains"
          + (f", the base's {base.pool} spare cells set aside" if args.pool else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
