#!/usr/bin/env python3
"""Count the cells of a flat weevil netlist by unit and lane.

Registers, clock gates and macros carry the instance path of their unit. A logic cell
with a made-up name goes to the unit of the nearest register, gate or macro that it feeds,
which is exact inside a unit and a close guess at the borders between units.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict, deque

from check_floorplan import read_lef, read_setup

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def unit_of(name):
    match = re.match(r"^u_reencode\.g_lane\[(\d+)\]\.", name)
    if match:
        return f"u_reencode lane {int(match.group(1)):2d}"
    match = re.match(r"^(u_[a-z]+)\.", name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    setup = read_setup(arguments.setup)
    cells = {}
    tags = dict(zip(setup["vt_tags"][0::2], setup["vt_tags"][1::2]))
    for vt in setup["vt_list"]:
        read_lef(f"{setup['lef_dir']}/asap7sc7p5t_28_{tags[vt]}_1x_220121a.lef", cells, {})
    macros = set(setup["macro_masters"])

    text = open(arguments.netlist).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    drivers = {}
    inputs = defaultdict(list)
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\").strip()
        instances[name] = master
        directions = cells.get(master, {}).get("pins", {})
        for pin, expression in CONNECTION.findall(pins):
            for net in expression.strip("{} ").split(","):
                net = net.strip()
                if not net:
                    continue
                if directions.get(pin) == "OUTPUT":
                    drivers[net] = name
                else:
                    inputs[name].append(net)

    unit = {name: unit_of(name) for name in instances}
    queue = deque(name for name, group in unit.items() if group)
    while queue:
        name = queue.popleft()
        for net in inputs[name]:
            source = drivers.get(net)
            if source and unit[source] is None:
                unit[source] = unit[name]
                queue.append(source)

    # what drives only ports joins the unit that feeds it
    changed = True
    while changed:
        changed = False
        for name, group in unit.items():
            if group is None:
                for net in inputs[name]:
                    source = drivers.get(net)
                    if source and unit[source]:
                        unit[name] = unit[source]
                        changed = True
                        break

    count = Counter()
    registers = Counter()
    flavor = Counter()
    macro_count = 0
    for name, master in instances.items():
        if master in macros:
            macro_count += 1
            continue
        group = unit[name] or "top"
        count[group] += 1
        if re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", master):
            registers[group] += 1
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if match:
            flavor[match.group(1)] += 1

    lanes = sum(n for group, n in count.items() if group.startswith("u_reencode lane"))
    total = sum(count.values())
    with open(arguments.out, "w") as out:
        out.write(f"{'unit':20} {'cells':>8} {'registers':>9}\n")
        for group in sorted(count):
            out.write(f"{group:20} {count[group]:8d} {registers[group]:9d}\n")
        out.write(f"{'all lanes':20} {lanes:8d}\n")
        out.write(f"{'total':20} {total:8d} {sum(registers.values()):9d}\n")
        out.write(f"{'macros':20} {macro_count:8d}\n")
        for tag, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
            out.write(f"{label:20} {flavor[tag]:8d} {100.0 * flavor[tag] / max(1, total):8.1f}%\n")
    share = flavor["SL"] / max(1, total)
    if share > setup["slvt_share_limit"]:
        print(f"SLVT share {100 * share:.1f}% is over {100 * setup['slvt_share_limit']:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
