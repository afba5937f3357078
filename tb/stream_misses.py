#!/usr/bin/env python3
"""Hold a short_streams run to the rows listed as misses: every row outside the list must pass,
and every listed row must still miss with its listed period."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("misses")
args = parser.parse_args()

listed = {}
for line in open(args.misses):
    line = line.split("#")[0].strip()
    if line:
        case, period, limit = line.split()
        listed[case] = (period, limit)

text = open(args.log).read()
if not re.search(r"^BENCH (PASS|FAIL)", text, re.M):
    sys.exit(f"{args.log}: the run did not end with a verdict")

errors = re.findall(r"ERROR (.*)", text)
missed = {}
for error in errors:
    row = re.fullmatch(r"(short_s\d+_l\d+): ([\d.]+) cycles a tensor, above the limit of ([\d.]+) by more than [\d.]+",
                       error)
    if not row:
        sys.exit(f"{args.log}: an error that is not a row's period: {error}")
    missed[row.group(1)] = (row.group(2), row.group(3))

rows = re.findall(r"^FIGURE stream_period_S(\d+)_L(\d+) ([\d.]+)$", text, re.M)
if not rows:
    sys.exit(f"{args.log}: no period figures")
status = 0
for case, (period, limit) in sorted(missed.items()):
    if case not in listed:
        print(f"{case}: {period} cycles a tensor against {limit}, a miss that is not listed")
        status = 1
    elif listed[case] != (period, limit):
        print(f"{case}: {period} cycles a tensor against {limit}, listed as {listed[case][0]} against {listed[case][1]}")
        status = 1
    else:
        print(f"{case}: {period} cycles a tensor against {limit}, the listed miss")
for case in sorted(set(listed) - set(missed)):
    print(f"{case}: listed as a miss but met its limit, so the list is out of date")
    status = 1
print(f"{len(rows)} rows timed, {len(missed)} missed, {len(listed)} listed")
sys.exit(status)
