#!/usr/bin/env python3
"""Cells of a trial metal patch by site and kind, and the spare cells that the pool must hold.
With --dont-use, prints every combinational cell of the Liberty files but the pool's kinds, for
the trial synthesis that maps the metal change onto those kinds alone."""

import argparse
import collections
import gzip
import re
import sys

SITE_PATTERNS = [
    (re.compile(r"^g_lane\[(\d+)\]\.u_table_port\."), "table_port{}"),
    (re.compile(r"^u_apb\."), "apb"),
]


def kind_of(master):
    match = re.match(r"^([A-Z0-9]+?)(x\d+(p\d+)?|xp\d+)_ASAP7_75t_\w+$", master)
    if not match:
        sys.exit(f"unparsed cell master {master}")
    return match.group(1)


def site_of(instance):
    for pattern, name in SITE_PATTERNS:
        match = pattern.match(instance)
        if match:
            return name.format(*match.groups())
    return None


def dont_use(kinds, liberty_files):
    names = set()
    for path in liberty_files:
        if "_SEQ_" in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    names.add(match.group(1))
    if not names:
        sys.exit("no cells in the Liberty files")
    missing = [kind for kind in kinds if kind not in names]
    if missing:
        sys.exit(f"pool kinds without a Liberty cell: {' '.join(missing)}")
    print(" ".join(sorted(names - set(kinds))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", nargs="?", help="patch file written by flow/eco_patch.py")
    parser.add_argument("cones", nargs="?", help="its report, which names the first register behind each point")
    parser.add_argument("--factor", type=int, default=3, help="spares needed for each patch cell")
    parser.add_argument("--dont-use", nargs="+", metavar="LIBERTY", help="Liberty files to list cells of")
    parser.add_argument("--kinds", default="", help="the pool's cell masters, kept out of the --dont-use list")
    args = parser.parse_args()
    if args.dont_use:
        dont_use(args.kinds.split(), args.dont_use)
        return
    if not args.patch or not args.cones:
        sys.exit("a patch and its report are needed")

    cells = {}
    flops = []
    drives = collections.defaultdict(set)
    loads = collections.defaultdict(set)
    endpoints = collections.defaultdict(set)

    # A point that drives a gate belongs to the site of the first register behind it.
    point_site = {}
    for line in open(args.cones):
        match = re.match(r"^point (\S+) takes .* first register:(\S+):\w+$", line.strip())
        if match:
            point_site[match.group(1)] = site_of(match.group(2))
    for line in open(args.patch):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cell":
            cells[words[1]] = words[2]
        elif words[0] == "flop":
            flops.append((words[1], words[2]))
            endpoints[words[3]].add(site_of(words[1]))
        elif words[0] == "connect":
            instance, pin, net = words[1:4]
            if pin in ("Y", "QN", "Q"):
                drives[instance].add(net)
            else:
                loads[net].add(instance)
        elif words[0] == "rewire":
            instance, pin, point, net = words[1:5]
            endpoints[net].add(site_of(instance) or point_site.get(point))
        elif words[0] not in ("net", "remove", "unnet"):
            sys.exit(f"unparsed patch line: {line.strip()}")

    # Each patch cell belongs to the site of the registers and gates that its output reaches.
    def sites_reached(instance, seen):
        if instance in seen:
            return set()
        seen.add(instance)
        found = set()
        for net in drives.get(instance, ()):
            for site in endpoints.get(net, ()):
                found.add(site if site else "other")
            for load in loads.get(net, ()):
                if load in cells:
                    found |= sites_reached(load, seen)
        return found

    demand = collections.defaultdict(collections.Counter)
    for instance, master in cells.items():
        sites = sites_reached(instance, set()) or {"other"}
        for site in sites:
            demand[site][kind_of(master)] += 1
    for name, master in flops:
        demand[site_of(name) or "other"][kind_of(master)] += 1

    kinds = sorted({kind for counts in demand.values() for kind in counts})
    print("site          " + " ".join(f"{kind:>6}" for kind in kinds) + "   total")
    for site in sorted(demand):
        counts = demand[site]
        print(f"{site:<13} " + " ".join(f"{counts[kind]:>6}" for kind in kinds) + f"   {sum(counts.values()):>5}")
    print(f"\nspares needed within reach of each site ({args.factor} for each patch cell):")
    for site in sorted(demand):
        counts = demand[site]
        print(f"{site:<13} " + " ".join(f"{kind}={args.factor * counts[kind]}" for kind in kinds if counts[kind]))
    if "other" in demand:
        sys.exit("patch cells that reach neither a table port nor the APB block")


if __name__ == "__main__":
    main()
