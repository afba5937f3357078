#!/usr/bin/env python3
"""Hold slack of the flow's own view against sign-off's, endpoint by endpoint, on one layout."""

import argparse
import csv
import statistics
import sys


def flow_slacks(path):
    slacks = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            slacks[row["endpoint"]] = (float(row["slack_ps"]), row["macro_pin"] == "1")
    return slacks


# Sign-off's timing facts: "slack min hold PORT SLACK_NS ENDPOINT STARTPOINT"
def signoff_slacks(path):
    slacks = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) < 6:
                sys.exit(f"hold_gap: unreadable line in {path}: {line.strip()}")
            slacks[fields[5]] = float(fields[4]) * 1000.0
    return slacks


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="6_final_hold_endpoints.tsv of the layout")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the fast corner")
    parser.add_argument("--worst", type=float, default=20.0, help="endpoints under this sign-off slack, in ps")
    args = parser.parse_args()

    flow = flow_slacks(args.flow)
    signoff = signoff_slacks(args.signoff)
    if not flow or not signoff:
        sys.exit("hold_gap: an empty table")
    common = [name for name in signoff if name in flow]
    missing = [name for name in signoff if signoff[name] < args.worst and name not in flow]
    if missing:
        sys.exit(f"hold_gap: {len(missing)} worst sign-off endpoints have no flow slack, first {missing[0]}")

    print(f"endpoints: flow {len(flow)}, sign-off {len(signoff)}, both {len(common)}")
    print(f"endpoints under {args.worst:g} ps at sign-off, gap = flow slack - sign-off slack (ps):")
    print(f"{'kind':8} {'count':>6} {'mean':>6} {'p95':>6} {'max':>6} {'min':>6}")
    rows = []
    for kind, on_macro in (("macro", True), ("register", False)):
        gaps = sorted(flow[name][0] - signoff[name] for name in common
                      if signoff[name] < args.worst and flow[name][1] == on_macro)
        if not gaps:
            print(f"{kind:8} {0:6d}")
            continue
        p95 = gaps[min(len(gaps) - 1, int(0.95 * len(gaps)))]
        print(f"{kind:8} {len(gaps):6d} {statistics.mean(gaps):6.2f} {p95:6.2f} {gaps[-1]:6.2f} {gaps[0]:6.2f}")
    print("worst ten at sign-off:")
    for name in sorted(common, key=lambda item: signoff[item])[:10]:
        rows.append(name)
        print(f"  {signoff[name]:7.2f} {flow[name][0]:7.2f}  {'macro' if flow[name][1] else 'register':8} {name}")
    worst_macro = min((signoff[name], name) for name in common if flow[name][1])
    worst_register = min((signoff[name], name) for name in common if not flow[name][1])
    print(f"worst macro pin {worst_macro[0]:.2f} ps at {worst_macro[1]}")
    print(f"worst register pin {worst_register[0]:.2f} ps at {worst_register[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
