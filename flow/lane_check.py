#!/usr/bin/env python3
"""Lane count of a synthesized netlist against the level's: 5 x LANES macros, and the RTL top's
default of LANES equal to the level's, so that a level never takes another level's netlist."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist_cells import count_cells  # noqa: E402

# An input buffer, two symbol tables and two output buffers a lane
MACROS_PER_LANE = 5
DEFAULT = re.compile(r"^\s*parameter\s+int\s+LANES\s*=\s*(\d+)", re.MULTILINE)


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lanes", type=int, required=True, help="the level's lane count")
    parser.add_argument("--rtl-top", type=Path, required=True, help="the RTL file of the top module")
    parser.add_argument("--macros", required=True)
    args = parser.parse_args()

    counts = count_cells(args.netlist, args.top)
    if not counts:
        print(f"FAIL no cells found in module {args.top} of {args.netlist}")
        return 1
    macros = sum(n for cell, n in counts.items() if cell in set(args.macros.split()))
    found = DEFAULT.search(args.rtl_top.read_text())
    if not found:
        print(f"FAIL no default of LANES in {args.rtl_top}")
        return 1
    default = int(found.group(1))

    failed = 0
    wanted = MACROS_PER_LANE * args.lanes
    status = "pass" if macros == wanted else "FAIL"
    failed += status == "FAIL"
    print(f"{status} macros {macros}, {wanted} wanted for {args.lanes} lanes")
    status = "pass" if default == args.lanes else "FAIL"
    failed += status == "FAIL"
    print(f"{status} RTL default LANES = {default} in {args.rtl_top}, level LANES = {args.lanes}")
    print(f"lane_check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
