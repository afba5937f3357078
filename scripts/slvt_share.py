#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a gate netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import NetlistError, lef_masters, read_netlist  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", default="dcmp")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--limit-pct", type=float, default=25.0)
    parser.add_argument("--make-bad", type=Path, metavar="OUT", help="write a copy with every RVT cell made SLVT")
    args = parser.parse_args()

    for path in [args.netlist, *map(Path, args.lefs.split())]:
        if not path.is_file():
            print(f"slvt_share: FAIL missing file {path}")
            return 1
    masters = lef_masters(args.lefs.split())
    if args.make_bad:
        text, count = re.subn(r"^(\s*\w+)_ASAP7_75t_R(\s)", r"\1_ASAP7_75t_SL\2", args.netlist.read_text(), flags=re.M)
        args.make_bad.parent.mkdir(parents=True, exist_ok=True)
        args.make_bad.write_text(text)
        print(f"slvt_share: wrote {args.make_bad} with {count} RVT cells made SLVT")
        return 0 if count else 1
    try:
        netlist = read_netlist(args.netlist, args.top)
    except NetlistError as error:
        print(f"slvt_share: FAIL {args.netlist}: {error}")
        return 1

    # Fill, decap and tap cells have no signal pins and no Vt choice, so they stay out of the count.
    counted = Counter()
    physical = Counter()
    macros = Counter()
    unknown = set()
    for instance in netlist.instances.values():
        master = masters.get(instance.master)
        if master is None:
            unknown.add(instance.master)
        elif master["class"].startswith("BLOCK"):
            macros[instance.master] += 1
        elif not master["pins"]:
            physical[instance.master] += 1
        else:
            flavour = FLAVOUR.search(instance.master)
            if flavour is None:
                unknown.add(instance.master)
            else:
                counted[flavour.group(1)] += 1
    if unknown:
        print(f"slvt_share: FAIL cells of unknown Vt or without a LEF view: {sorted(unknown)[:8]}")
        return 1
    total = sum(counted.values())
    if total == 0:
        print(f"slvt_share: FAIL no standard cells in {args.netlist}")
        return 1

    print(f"{'Vt':<6} {'cells':>8} {'share':>7}")
    for key in ("L", "R", "SL"):
        print(f"{NAMES[key]:<6} {counted[key]:>8} {100.0 * counted[key] / total:6.1f}%")
    print(f"{sum(physical.values())} fill, decap and tap cells and {sum(macros.values())} macros not counted")
    share = 100.0 * counted["SL"] / total
    figure = f"{share:.1f}% SLVT ({counted['SL']} of {total} standard cells), limit {args.limit_pct:g}% ({args.netlist})"
    if share > args.limit_pct:
        print(f"slvt_share: FAIL {figure}")
        return 1
    print(f"slvt_share: PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
