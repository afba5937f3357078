#!/usr/bin/env python3
"""Write, or check, the ECO sign-off configuration's list of start cells that the ECO may change.

The ECO stage logs, in eco_joins.txt, every start cell missing from its final layout ("gone
NAME", counted against the start) and every one that moved ("moved NAME"). The configuration's frozen except list holds the
fixed names (the new flops, the removed flops) and, between two marker comments, one name a
line for each removed or moved gate. --write puts the stage's names there; --check fails when
the configuration lists other names than the stage logged.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

BEGIN = "  # begin: start cells that the ECO stage removed or moved (written by flow/frozen_except.py)"
END = "  # end: start cells that the ECO stage removed or moved"


def stage_names(joins, fixed):
    names = {}
    for line in Path(joins).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in ("gone", "moved"):
            name = words[1].replace("\\", "")
            # The fixed patterns (new and removed flops) stand in the list already.
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in fixed):
                names[name] = "removed" if words[0] == "gone" else "moved"
    return sorted((kind, name) for name, kind in names.items())


def listed_names(text):
    if BEGIN not in text or END not in text:
        raise ValueError("the configuration lacks the marker comments of the except list")
    block = text[text.index(BEGIN) + len(BEGIN):text.index(END)]
    return sorted(re.findall(r'"([^"]+)"', block))


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("joins", help="the ECO stage's eco_joins.txt")
    parser.add_argument("config", help="the ECO's sign-off configuration")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true")
    action.add_argument("--check", action="store_true")
    args = parser.parse_args()

    text = Path(args.config).read_text()
    fixed = re.findall(r'^\s*"([^"]+)",\s*$', text[:text.index(BEGIN)], re.M) if BEGIN in text else []
    names = stage_names(args.joins, fixed)
    if not names:
        print(f"FAIL: {args.joins} names no removed or moved cell")
        return 1
    if args.check:
        listed = listed_names(text)
        wanted = sorted(name for _, name in names)
        if listed != wanted:
            extra = sorted(set(listed) - set(wanted))
            missing = sorted(set(wanted) - set(listed))
            print(f"FAIL: {args.config} lists {len(listed)} changed start cells, the stage logged {len(wanted)}; "
                  f"{len(missing)} missing (first {missing[:3]}), {len(extra)} not changed (first {extra[:3]}). "
                  f"Run flow/frozen_except.py {args.joins} {args.config} --write and commit the configuration.")
            return 1
        print(f"frozen except list: {len(listed)} removed or moved start cells, as the ECO stage logged")
        return 0
    lines = [f'  "{name}",  # {kind}' for kind, name in sorted(names, key=lambda item: (item[0], item[1]))]
    block = BEGIN + "\n" + "\n".join(lines) + "\n" + END
    start = text.index(BEGIN)
    end = text.index(END) + len(END)
    Path(args.config).write_text(text[:start] + block + text[end:])
    print(f"wrote {len(lines)} removed or moved start cells into {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
