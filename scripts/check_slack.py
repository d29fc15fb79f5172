#!/usr/bin/env python3
"""Fail on negative slack of a stage that signoff/pending does not list.

A row of signoff/pending whose key is STAGE_slack (setup) or STAGE_hold (hold), for example
placed_slack or routed_hold, lists the stage's known miss; a figure in the report below the
row's own figure fails all the same, so a listed miss cannot grow unseen.

Two report forms are read: the placement stage's 'worst slack max' and 'tns max' lines, and the
later stages' table of clock, corner, check (max or min), WNS, TNS and failing ends.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="slack report of the stage")
parser.add_argument("--stage", required=True)
parser.add_argument("--pending", default="signoff/pending")
arguments = parser.parse_args()

NUMBER = r"(-?[0-9.]+|none)"
worst = {}
total = {}


def note(check, wns, tns):
    if wns == "none":
        return
    worst[check] = min(worst.get(check, float("inf")), float(wns))
    total[check] = total.get(check, 0.0) + float(tns)


for line in open(arguments.report):
    line = line.rstrip("\n")
    summary = re.match(r"\s*(worst slack|tns) max\s+(-?[0-9.]+)\s*$", line)
    row = re.match(rf"\s*(\S+)\s+(\S+)\s+(max|min)\s+{NUMBER}\s+{NUMBER}\s+(\d+)\s*$", line)
    if summary:
        if summary.group(1) == "worst slack":
            worst["max"] = float(summary.group(2))
        else:
            total["max"] = float(summary.group(2))
    elif row:
        note(row.group(3), row.group(4), row.group(5))
    elif re.match(r"\s*clock\s+corner\s+check", line) or re.match(r"\s*(hold buffers|cells added by repair)\s+\d+\s*$", line):
        continue
    elif line.strip():
        sys.exit(f"check_slack: unparsed line in {arguments.report}: {line}")
if "max" not in worst:
    sys.exit(f"check_slack: no setup slack in {arguments.report}")

pending = {}
try:
    for line in open(arguments.pending):
        fields = line.split(None, 1)
        if fields:
            pending[fields[0]] = line
except FileNotFoundError:
    pass

status = 0
for check, suffix in (("max", "slack"), ("min", "hold")):
    if check not in worst:
        continue
    key = f"{arguments.stage}_{suffix}"
    figure = worst[check]
    print(f"{arguments.stage} {'setup' if check == 'max' else 'hold'}: WNS {figure:.2f} ps, TNS {total.get(check, 0.0):.2f} ps")
    listed = None
    if key in pending:
        match = re.search(r"WNS (-?[0-9.]+) ps", pending[key])
        if not match:
            print(f"check_slack: row {key} gives no 'WNS N ps' figure")
            status = 1
            continue
        listed = float(match.group(1))
    if figure >= 0:
        if listed is not None:
            print(f"check_slack: {key} is listed in {arguments.pending} but nothing fails; remove the row")
            status = 1
    elif listed is None:
        print(f"check_slack: negative slack that {arguments.pending} does not list under {key}")
        status = 1
    elif figure < listed - 0.5:
        print(f"check_slack: WNS {figure:.2f} ps is worse than the listed {listed:.2f} ps")
        status = 1
    else:
        print(f"check_slack: listed in {arguments.pending} as {key}")
sys.exit(status)
