#!/usr/bin/env python3
"""Fail on negative setup slack of a stage that signoff/pending does not list.

A row of signoff/pending whose key is STAGE_slack (for example placed_slack) lists the
stage's known miss; a figure in the report below the row's own figure fails all the same,
so a listed miss cannot grow unseen.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="slack report of the stage (worst slack max, tns max)")
parser.add_argument("--stage", required=True)
parser.add_argument("--pending", default="signoff/pending")
arguments = parser.parse_args()

figures = {}
for line in open(arguments.report):
    match = re.match(r"\s*(worst slack|tns) max\s+(-?[0-9.]+)\s*$", line)
    if match:
        figures[match.group(1)] = float(match.group(2))
    elif line.strip():
        sys.exit(f"check_slack: unparsed line in {arguments.report}: {line.rstrip()}")
if "worst slack" not in figures:
    sys.exit(f"check_slack: no worst slack in {arguments.report}")

key = f"{arguments.stage}_slack"
listed = None
try:
    for line in open(arguments.pending):
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            match = re.search(r"WNS (-?[0-9.]+) ps", line)
            if not match:
                sys.exit(f"check_slack: row {key} gives no 'WNS N ps' figure")
            listed = float(match.group(1))
except FileNotFoundError:
    pass

worst = figures["worst slack"]
print(f"{arguments.stage}: WNS {worst:.2f} ps, TNS {figures.get('tns', 0.0):.2f} ps")
if worst >= 0:
    if listed is not None:
        print(f"check_slack: {key} is listed in {arguments.pending} but nothing fails; remove the row")
        sys.exit(1)
    sys.exit(0)
if listed is None:
    print(f"check_slack: negative slack that {arguments.pending} does not list under {key}")
    sys.exit(1)
if worst < listed - 0.5:
    print(f"check_slack: WNS {worst:.2f} ps is worse than the listed {listed:.2f} ps")
    sys.exit(1)
print(f"check_slack: listed in {arguments.pending} as {key}")
