#!/usr/bin/env python3
"""Holds every net of a layout outside a change list to its start: the same connections and the
same wiring, segment for segment, in the regular and the special nets. Nets on the list may
differ, appear or go. With --make-bad, writes a copy of --def whose first clock net has one
wire segment moved by one track, which the check must refuse."""

import argparse
import re
import sys
from pathlib import Path


def statements(path: Path, section: str):
    """(name, connections, wiring) of each net in a DEF section, read as a stream."""
    inside = False
    text = []
    with path.open() as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                if text:
                    raise ValueError(f"{path}: {section} ends inside a net")
                return
            text.append(line)
            if line.rstrip().endswith(";"):
                words = " ".join(text).split()
                text = []
                if not words or words[0] != "-":
                    raise ValueError(f"{path}: unparsed {section} statement: {' '.join(words)[:80]}")
                name = words[1]
                body = " ".join(words[2:-1])
                head, _, rest = body.partition("+")
                connections = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
                wiring = " ".join(("+" + rest).split()) if rest else ""
                yield name, connections, wiring
    if not inside:
        raise ValueError(f"{path}: no {section} section")
    raise ValueError(f"{path}: no END {section}")


def read_nets(path: Path) -> dict:
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        for name, connections, wiring in statements(path, section):
            nets[(section, name.replace("\\", ""))] = (connections, wiring)
    return nets


def make_bad(source: Path, out: Path) -> int:
    lines = source.read_text().splitlines(keepends=True)
    inside = False
    net = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif inside and line.lstrip().startswith("- "):
            net = line.split()[1]
        elif inside and net and "clk" in net and "ROUTED" in line:
            match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                x = int(match.group(1)) + 36
                lines[index] = line[:match.start()] + f"( {x} {match.group(2)} )" + line[match.end():]
                out.parent.mkdir(parents=True, exist_ok=True)
                out.write_text("".join(lines))
                print(f"held_wiring: wrote {out}, a segment of clock net {net} moved by 36 units")
                return 0
    print(f"held_wiring: FAIL no routed clock net in {source}")
    return 1


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", type=Path, required=True, help="the start layout's DEF")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the changed layout's DEF")
    parser.add_argument("--changed", type=Path, help="file of the nets that may change, one a line")
    parser.add_argument("--make-bad", type=Path, metavar="OUT")
    args = parser.parse_args()
    if args.make_bad:
        return make_bad(args.def_file, args.make_bad)

    changed = set()
    if args.changed:
        if not args.changed.is_file():
            print(f"held_wiring: FAIL missing file {args.changed}")
            return 1
        changed = {line.split("#")[0].strip().replace("\\", "") for line in args.changed.read_text().splitlines()}
        changed.discard("")
    try:
        start = read_nets(args.start)
        final = read_nets(args.def_file)
    except (OSError, ValueError) as error:
        print(f"held_wiring: FAIL {error}")
        return 1

    faults = []
    held = 0
    for key in sorted(set(start) | set(final)):
        section, name = key
        if name in changed:
            continue
        if key not in final:
            faults.append(f"{section} {name} is gone")
        elif key not in start:
            faults.append(f"{section} {name} is new and not on the change list")
        elif start[key][0] != final[key][0]:
            faults.append(f"{section} {name} has other connections")
        elif start[key][1] != final[key][1]:
            faults.append(f"{section} {name} has other wiring")
        else:
            held += 1
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if len(faults) > 50:
        print(f"FAIL and {len(faults) - 50} more")
    touched = len({name for _, name in set(start) | set(final) if name in changed})
    verdict = "FAIL" if faults else "PASS"
    print(f"held_wiring: {verdict} {held} nets held to {args.start}, {len(faults)} differ, "
          f"{touched} on the change list")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
