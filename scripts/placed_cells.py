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
parser.add_argument("--setup", help="flow settings with placed_cell_target and placed_cell_limit")
parser.add_argument("--pending", default="signoff/pending",
                    help="list of open items; a placed_cells row with 'N cells' lets a count up to N stand")
arguments = parser.parse_args()

limits = {}
if arguments.setup:
    for line in open(arguments.setup):
        match = re.match(r"\s*set\s+(placed_cell_target|placed_cell_limit)\s+(\d+)\s*$", line)
        if match:
            limits[match.group(1)] = int(match.group(2))
    for name in ("placed_cell_target", "placed_cell_limit"):
        if name not in limits:
            sys.exit(f"placed_cells: {name} is not set in {arguments.setup}")

text = open(arguments.def_file).read()
start = text.find("\nCOMPONENTS ")
end = text.find("\nEND COMPONENTS")
if start < 0 or end < 0:
    sys.exit("placed_cells: no COMPONENTS section in " + arguments.def_file)

header, body = text[start + 1:end].split("\n", 1)
declared = re.match(r"COMPONENTS (\d+) ;", header)
if not declared:
    sys.exit(f"placed_cells: unparsed section header: {header}")

# kinds of standard cells, by master and by the names that synthesis, the tree and repair give
KINDS = [
    ("ties", lambda name, master: master.startswith(("TIEHI", "TIELO"))),
    ("flops and clock gates", lambda name, master: master.startswith(("SDFH", "DFF", "ICG", "DHL", "DLL", "ASYNC"))),
    ("clock tree", lambda name, master: name.startswith(("clkbuf_", "clkload", "clone", "macro_clock"))),
    ("hold", lambda name, master: name.startswith("hold")),
    ("repair", lambda name, master: re.match(r"(rebuffer|split|load_slew|max_cap|max_length|wire|input|output|"
                                             r"gate_clone|place|remap)\d", name) is not None),
    ("logic", lambda name, master: True),
]

counts = Counter()
kinds = Counter()
unplaced = 0
statements = [line for line in body.split(";") if line.strip()]
if len(statements) != int(declared.group(1)):
    sys.exit(f"placed_cells: {len(statements)} components, the header declares {declared.group(1)}")
for line in statements:
    match = re.match(r"\s*- (\S+) (\S+)(.*)", line, re.S)
    if not match:
        sys.exit(f"placed_cells: unparsed component: {line.strip()[:120]}")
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
        name = match.group(1)
        kinds[next(kind for kind, test in KINDS if test(name, master))] += 1

for name in ("standard cells", "macros", "taps", "fill and decap"):
    print(f"{name:16s} {counts[name]:8d}")
print(f"{'unplaced':16s} {unplaced:8d}")
for kind, _ in KINDS:
    print(f"  {kind:22s} {kinds[kind]:8d}")

failed = unplaced > 0 or counts["standard cells"] == 0
if arguments.target is not None and arguments.tolerance is not None:
    share = abs(counts["standard cells"] - arguments.target) / arguments.target
    print(f"off the target of {arguments.target}: {100 * share:.1f}%")
    failed |= share > arguments.tolerance
if limits:
    count = counts["standard cells"]
    target = limits["placed_cell_target"]
    limit = limits["placed_cell_limit"]
    print(f"target {target}, {count - target:+d} ({100 * (count - target) / target:+.1f}%)")
    listed = None
    try:
        for line in open(arguments.pending):
            fields = line.split(None, 1)
            if fields and fields[0] == "placed_cells":
                number = re.search(r"([0-9][0-9,]*) cells", line)
                if not number:
                    sys.exit("placed_cells: row placed_cells gives no 'N cells' figure")
                listed = int(number.group(1).replace(",", ""))
    except FileNotFoundError:
        pass
    if count > limit:
        print(f"placed_cells: {count} standard cells, above the limit of {limit}")
        if listed is None:
            failed = True
        elif count > listed:
            print(f"placed_cells: more than the {listed} listed in {arguments.pending}")
            failed = True
        else:
            print(f"placed_cells: listed in {arguments.pending} at {listed}")
    else:
        print(f"limit {limit}, {limit - count} to spare")
        if listed is not None:
            print(f"placed_cells: listed in {arguments.pending} but within the limit; remove the row")
            failed = True
sys.exit(1 if failed else 0)
