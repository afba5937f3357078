#!/usr/bin/env python3
"""Splices the wiring of the changed nets from the route session's DEF into the patched DEF.
Every other line of the patched DEF is kept as it is."""

import argparse
import sys


def net_entries(path):
    """Each regular net's whole entry, by name, from the NETS section."""
    entries = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                inside = words[:1] == ["NETS"]
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words[:1] == ["-"]:
                name = words[1]
                lines = []
            lines.append(line)
            if line.rstrip().endswith(";") and name is not None:
                entries[name] = "".join(lines)
                name = None
    return entries


def pins_of(entry):
    """The connections of a net entry, up to its first option."""
    words = entry.split()[2:]
    end = next((index for index, word in enumerate(words) if word in ("+", ";")), len(words))
    return words[:end]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF of the patch session, the changed nets without wire")
    parser.add_argument("routed", help="DEF of the route session")
    parser.add_argument("changed", help="list of the changed nets")
    parser.add_argument("output", help="DEF to write")
    args = parser.parse_args()

    changed = {line.split()[0] for line in open(args.changed) if line.strip()}
    # The list holds the database's names, which the DEF writer keeps as they are.
    changed_def = changed
    routed = net_entries(args.routed)
    missing = sorted(name for name in changed_def if name not in routed)
    if missing:
        sys.exit(f"{len(missing)} changed nets not among the routed DEF's nets, such as {missing[0]}")

    spliced = 0
    inside = False
    entry = []
    with open(args.patched) as handle, open(args.output, "w") as out:
        for line in handle:
            words = line.split()
            if not inside or words[:2] == ["END", "NETS"]:
                inside = words[:1] == ["NETS"] or (inside and words[:2] != ["END", "NETS"])
                out.write(line)
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(entry)
            entry = []
            name = text.split()[1]
            if name in changed_def:
                if pins_of(routed[name]) != pins_of(text):
                    sys.exit(f"net {name} has other pins in the routed DEF")
                text = routed[name]
                spliced += 1
            out.write(text)
        if entry:
            sys.exit(f"unterminated net entry in {args.patched}")
    if spliced != len(changed_def):
        sys.exit(f"{spliced} nets spliced of {len(changed_def)} changed")
    print(f"def_splice: {spliced} nets spliced")


if __name__ == "__main__":
    main()
