#!/usr/bin/env python3
"""Four-state reset simulation of the RTL: no control output is X or Z once both resets end.

The simulator's command line comes after '--' and reads the file list that this script writes."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

OUTPUTS = ("s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "apb_pready", "apb_pslverr", "irq")
TIMEOUT_S = 600


def fail(message: str) -> int:
    print(f"xprop_reset: FAIL {message}")
    return 1


def design_files(design_json: Path) -> list:
    design = json.loads(design_json.read_text())
    if not design.get("files"):
        raise ValueError(f"{design_json} lists no files")
    return [Path(name) for name in design["files"]], [Path(name) for name in design.get("inc", [])]


def make_bad(design_json: Path, register: str, out: Path) -> int:
    """A copy of the RTL with the reset assignment of one register taken out."""
    files, includes = design_files(design_json)
    constant = r"(?:'[01]|\d*'[bdh][0-9a-fA-F_]+|\d+|[A-Z][A-Z0-9_]*)"
    pattern = re.compile(rf"^\s*{re.escape(register)}\s*<=\s*{constant}\s*;\s*$", re.M)
    out.mkdir(parents=True, exist_ok=True)
    copies = []
    changed = None
    for source in files:
        text = source.read_text()
        if changed is None:
            match = pattern.search(text)
            if match:
                line = text.count("\n", 0, match.start()) + 1
                changed = f"{source}:{line}: '{match.group().strip()}' removed"
                text = text[:match.start()] + text[match.end() + 1:]
        copy = out / source.name
        copy.write_text(text)
        copies.append(str(copy))
    if changed is None:
        print(f"xprop_reset: FAIL no constant assignment to {register} in {design_json}'s files")
        return 1
    design = json.loads(design_json.read_text())
    design["files"] = copies
    design["inc"] = [str(path) for path in includes]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"xprop_reset: wrote {out / 'design.json'}: {changed}")
    return 0


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design-json", type=Path, default=Path("design.json"))
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--bench", type=Path, default=Path("tests/xprop/xprop_reset_tb.sv"))
    parser.add_argument("--work", type=Path, default=Path("build/checks/xprop"))
    parser.add_argument("--lanes", type=int, help="the level's lane count, which the elaborated top must have")
    parser.add_argument("--make-bad", metavar="REGISTER")
    parser.add_argument("--out", type=Path)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    if not args.design_json.is_file():
        return fail(f"missing file {args.design_json}")
    try:
        files, includes = design_files(args.design_json)
    except (ValueError, json.JSONDecodeError) as error:
        return fail(str(error))
    if args.make_bad:
        return make_bad(args.design_json, args.make_bad, args.out)

    for path in [args.bench, *files, *map(Path, args.models)]:
        if not path.is_file():
            return fail(f"missing file {path}")
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        return fail("no simulator command after '--'")

    args.work.mkdir(parents=True, exist_ok=True)
    file_list = args.work / "files.f"
    lines = [f"+incdir+{path}" for path in includes] + [str(path) for path in [*args.models, *files, args.bench]]
    file_list.write_text("\n".join(lines) + "\n")
    log_path = args.work / "sim.log"
    try:
        with log_path.open("w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return fail(f"simulation ran past {TIMEOUT_S} s")
    except FileNotFoundError as error:
        return fail(f"cannot start the simulator: {error}")
    output = log_path.read_text()

    found = {}
    for match in re.finditer(r"^XPROP output (\w+) samples (\d+) unknown (\d+) first_ns (-?[\d.]+)$", output, re.M):
        found[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
    done = re.search(r"^XPROP DONE reset_ns ([\d.]+) watched_ns ([\d.]+)$", output, re.M)
    lanes = re.search(r"^XPROP lanes (\d+)$", output, re.M)
    if result.returncode != 0 or done is None or lanes is None or sorted(found) != sorted(OUTPUTS):
        print(output[-3000:])
        return fail(f"the simulation did not finish cleanly (exit {result.returncode}), see {log_path}")
    if args.lanes is not None and int(lanes.group(1)) != args.lanes:
        return fail(f"the RTL top elaborated {lanes.group(1)} lanes, the level has {args.lanes} ({args.design_json})")

    print(f"{'output':<14} {'samples':>8} {'X or Z':>7} {'first after release':>20}")
    unknown_outputs = []
    for name in OUTPUTS:
        samples, unknown, first = found[name]
        when = f"{first:.3f} ns" if unknown else "-"
        print(f"{name:<14} {samples:>8} {unknown:>7} {when:>20}")
        if samples == 0:
            return fail(f"{name} was never sampled")
        if unknown:
            unknown_outputs.append(name)
    print(f"lanes {lanes.group(1)}")
    figure = f"both resets {done.group(1)} ns from an all-X start, {len(OUTPUTS)} control outputs watched for {done.group(2)} ns after release"
    if unknown_outputs:
        return fail(f"{figure}: X or Z on {', '.join(unknown_outputs)} ({args.design_json})")
    print(f"xprop_reset: PASS {figure}: none X or Z ({args.design_json})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
