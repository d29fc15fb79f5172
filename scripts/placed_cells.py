#!/usr/bin/env python3
"""Count the placed standard cells of a DEF, without taps, fill and decap, and the macros."""
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--target", type=int, default=None)
parser.add_argument("--tolerance", type=float, default=None, help="allowed share off the target, e.g. 0.1")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
start = text.find("\nCOMPONENTS ")
end = text.find("\nEND COMPONENTS")
if start < 0 or end < 0:
    sys.exit("placed_cells: no COMPONENTS section in " + arguments.def_file)

counts = Counter()
unplaced = 0
for line in text[start:end].split(";"):
    match = re.match(r"\s*- (\S+) (\S+)(.*)", line, re.S)
    if not match:
        continue
    master, rest = match.group(2), match.group(3)
    if "PLACED" not in rest and "FIXED" not in rest:
        unplaced += 1
    if master.startswith("TAPCELL"):
        counts["taps"] += 1
    elif master.startswith(("FILLER", "DECAP", "FILLERxp5")):
        counts["fill and decap"] += 1
    elif master.startswith("fake"):
        counts["macros"] += 1
    else:
        counts["standard cells"] += 1

for name in ("standard cells", "macros", "taps", "fill and decap"):
    print(f"{name:16s} {counts[name]:8d}")
print(f"{'unplaced':16s} {unplaced:8d}")

failed = unplaced > 0 or counts["standard cells"] == 0
if arguments.target is not None and arguments.tolerance is not None:
    share = abs(counts["standard cells"] - arguments.target) / arguments.target
    print(f"off the target of {arguments.target}: {100 * share:.1f}%")
    failed |= share > arguments.tolerance
sys.exit(1 if failed else 0)
