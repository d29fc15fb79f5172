#!/usr/bin/env python3
"""Fail on router DRC markers or unrouted nets that signoff/pending does not list.

Rows router_drc and unrouted_nets of signoff/pending give the listed count as 'N markers' or
'N nets'; a larger count fails.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--drc", required=True, help="the detailed router's violation report")
parser.add_argument("--unrouted", required=True, help="the routing stage's unrouted-net list")
parser.add_argument("--def", dest="def_path", help="routed DEF, whose instance and net names must differ")
parser.add_argument("--pending", default="signoff/pending")
arguments = parser.parse_args()

markers = 0
for line in open(arguments.drc):
    if line.startswith("violation type:"):
        markers += 1
    elif re.match(r"\s*(srcs:|comment:|bbox =|congestion|$)", line) or line.startswith("\t"):
        continue
    else:
        sys.exit(f"check_route: unparsed line in {arguments.drc}: {line.rstrip()}")

lines = open(arguments.unrouted).read().splitlines()
match = re.match(r"unrouted nets (\d+)$", lines[0]) if lines else None
if not match or int(match.group(1)) != len(lines) - 1:
    sys.exit(f"check_route: {arguments.unrouted} does not start with a matching 'unrouted nets N' line")
unrouted = int(match.group(1))

listed = {}
try:
    for line in open(arguments.pending):
        fields = line.split(None, 1)
        if fields and fields[0] in ("router_drc", "unrouted_nets"):
            number = re.search(r"(\d+) (markers|nets)", line)
            if not number:
                sys.exit(f"check_route: row {fields[0]} gives no 'N markers' or 'N nets' figure")
            listed[fields[0]] = int(number.group(1))
except FileNotFoundError:
    pass

status = 0

# A net that shares its name with an instance breaks the netlist written from the DEF, which the
# sign-off's gate-level simulation and drop analysis read.
if arguments.def_path:
    text = open(arguments.def_path).read()
    sections = {}
    for name in ("COMPONENTS", "NETS"):
        found = re.search(rf"\n{name} (\d+) ;\n(.*?)\nEND {name}\b", text, re.S)
        if not found:
            sys.exit(f"check_route: no {name} section in {arguments.def_path}")
        names = re.findall(r"^\s*- (\S+)", found.group(2), re.M)
        if len(names) != int(found.group(1)):
            sys.exit(f"check_route: {len(names)} entries in {name}, the header declares {found.group(1)}")
        sections[name] = set(names)
    shared = sorted(sections["COMPONENTS"] & sections["NETS"])
    print(f"names of both an instance and a net: {len(shared)}")
    if shared:
        print("check_route: " + ", ".join(shared[:5]) + (" ..." if len(shared) > 5 else ""))
        status = 1

for key, count, unit in (("router_drc", markers, "markers"), ("unrouted_nets", unrouted, "nets")):
    print(f"{key}: {count} {unit}")
    if count == 0:
        if key in listed:
            print(f"check_route: {key} is listed in {arguments.pending} but nothing fails; remove the row")
            status = 1
    elif key not in listed:
        print(f"check_route: {count} {unit} that {arguments.pending} does not list under {key}")
        status = 1
    elif count > listed[key]:
        print(f"check_route: {count} {unit}, more than the listed {listed[key]}")
        status = 1
sys.exit(status)
