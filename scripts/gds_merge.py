#!/usr/bin/env python3
"""Stream a routed DEF to GDS and put the kit's cell layouts in place of the LEF abstracts."""
import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--allow-empty", action="append", default=[],
                    help="pattern of masters that have no layout and stay empty")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# masters that the design instantiates directly
masters = {}
for instance in top.each_inst():
    cell = instance.cell
    masters[cell.name] = cell

found = set()
for path in arguments.gds:
    library = db.Layout()
    library.read(path)
    for name, cell in masters.items():
        if name in found:
            continue
        source = library.cell(name)
        if source is None:
            continue
        cell.clear()
        cell.copy_tree(source)
        found.add(name)

# vias and other cells that the DEF reader made itself carry their own shapes
empty = []
missing = []
for name, cell in masters.items():
    if name in found or name.startswith("VIA") or "_DEF_" in name:
        continue
    if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.allow_empty):
        cell.clear()
        empty.append(name)
    else:
        missing.append(name)

layout.cleanup()
print(f"gds_merge: {len(found)} masters from the cell layouts, {len(empty)} left empty: {' '.join(sorted(empty))}")
if missing:
    print(f"gds_merge: no layout for {len(missing)} masters: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)
layout.write(arguments.out)
print(f"gds_merge: wrote {arguments.out}, top cell {top.name}")
