#!/usr/bin/env python3
"""Ordered connection edits of the B2 patch on the routed B1 layout, with spares chosen by distance."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MASTERS = {
    "NAND2": "NAND2x1_ASAP7_75t_R",
    "NOR2": "NOR2x1_ASAP7_75t_R",
    "INV": "INVx2_ASAP7_75t_R",
    "AOI21": "AOI21x1_ASAP7_75t_R",
    "OAI21": "OAI21x1_ASAP7_75t_R",
}
INPUTS = {"NAND2": ["A", "B"], "NOR2": ["A", "B"], "INV": ["A"], "AOI21": ["A1", "A2", "B"],
          "OAI21": ["A1", "A2", "B"]}
LOW_LAYERS = {"M1", "M2", "M3", "M4", "V1", "V2", "V3"}
NEW_NET_PREFIX = "b2_"


class PlanError(Exception):
    pass


def def_name(name):
    return name.replace("\\", "")


def read_def(path):
    """Cell places and masters, net pins, and the layers of each net's wires."""
    cells = {}
    nets = {}
    layers = defaultdict(set)
    section = None
    current = None
    units = 1000
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS", "PINS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    cells[def_name(match.group(1))] = (match.group(2), int(match.group(3)) / units,
                                                       int(match.group(4)) / units, match.group(5))
            elif section == "NETS":
                text = line.strip()
                if text.startswith("- "):
                    current = def_name(text.split()[1])
                    nets[current] = []
                for cell, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                    if not re.match(r"-?\d+$", cell) and cell != "*":
                        nets[current].append((def_name(cell), pin))
                for layer in re.findall(r"(?:ROUTED|NEW|FIXED) (\S+)", text):
                    layers[current].add(layer)
                for via in re.findall(r"\) (VIA\d\d|\S*VIA\S*)\s*$", text):
                    layers[current].add("V" + via[3] if re.match(r"VIA\d\d", via) else via)
    return cells, nets, layers


def read_patch(path):
    gates = []
    moves = []
    drives = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "gate" and len(words) >= 3:
            name, kind = words[1], words[2]
            if kind not in MASTERS:
                raise PlanError(f"line {number}: no spare of kind {kind}")
            inputs = {}
            for word in words[3:]:
                pin, _, source = word.partition("=")
                if pin == "in":
                    inputs["in"] = source
                    continue
                if pin not in INPUTS[kind] or not source or pin in inputs:
                    raise PlanError(f"line {number}: bad input {word} for {kind}")
                inputs[pin] = source
            gates.append((name, kind, inputs))
        elif words[0] == "drive" and len(words) == 3:
            drives[words[1]] = words[2]
        elif words[0] == "move" and len(words) == 6 and words[4] == "from":
            moves.append((words[1], words[2], words[3], words[5]))
        else:
            raise PlanError(f"line {number}: cannot read '{line.strip()}'")
    return gates, moves, drives


def net_of(source, drives):
    if source.startswith("@"):
        name = source[1:]
        return drives.get(name, NEW_NET_PREFIX + name)
    return source


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def plan(patch, def_path):
    cells, nets, layers = read_def(def_path)
    gates, moves, drives = read_patch(patch)
    gate_names = {name for name, _, _ in gates}
    # a gate may have to share the module of another, whose choice then counts its connections too
    partners = defaultdict(list)
    for name, kind, inputs in gates:
        if "in" in inputs:
            if inputs["in"] not in gate_names:
                raise PlanError(f"{name} is to go with {inputs['in']}, which is no gate")
            partners[inputs["in"]].append((name, kind, {pin: source for pin, source in inputs.items() if pin != "in"}))
    gates = [(name, kind, inputs) for name, kind, inputs in gates]
    for name in drives:
        if name not in gate_names:
            raise PlanError(f"drive of {name}, which is no gate")

    # the free spare gates of each kind
    free = defaultdict(list)
    for name, (master, x, y, _) in cells.items():
        if name.startswith("spare_") and not name.endswith("_tie"):
            for kind, spare_master in MASTERS.items():
                if master == spare_master:
                    free[kind].append(name)

    def places(net, taken):
        points = [cells[cell][1:3] for cell, _ in nets.get(net, []) if cell in cells]
        points += [cells[taken[gate]][1:3] for gate in taken if net_of("@" + gate, drives) == net]
        return points

    pins_of = defaultdict(list)
    for cell, pin, net, old in moves:
        pins_of[net_of(net, drives)].append(cell)

    # greedy choice in the patch's order: least Manhattan distance to the nearest pin of each net
    taken = {}
    reach = {}
    for name, kind, inputs in gates:
        if "in" in inputs:
            module = taken[inputs["in"]].rsplit("_", 1)[0]
            choices = [spare for spare in free[kind] if spare.rsplit("_", 1)[0] == module]
            if not choices:
                raise PlanError(f"no free spare {kind} for {name} in {module}")
            taken[name] = choices[0]
            free[kind].remove(choices[0])
            here = cells[choices[0]][1:3]
            reach[name] = 0.0
            for source in [source for pin, source in inputs.items() if pin != "in"] + ["@" + name]:
                points = places(net_of(source, drives), taken) + [
                    cells[cell][1:3] for cell in pins_of.get(net_of(source, drives), []) if cell in cells]
                points = [point for point in points if point != here]
                if points:
                    reach[name] += min(distance(here, point) for point in points)
            continue
        output = net_of("@" + name, drives)
        wanted = [net_of(source, drives) for source in inputs.values()] + [output]
        for partner, _, partner_inputs in partners[name]:
            wanted += [net_of(source, drives) for source in partner_inputs.values() if source != "@" + name]
        best = None
        for spare in free[kind]:
            module = spare.rsplit("_", 1)[0]
            needed = defaultdict(int)
            for _, partner_kind, _ in partners[name]:
                needed[partner_kind] += 1
            if any(sum(1 for other in free[partner_kind] if other.rsplit("_", 1)[0] == module) < count
                   for partner_kind, count in needed.items()):
                continue
            here = cells[spare][1:3]
            total = 0.0
            for net in wanted:
                points = places(net, taken) + [cells[cell][1:3] for cell in pins_of.get(net, []) if cell in cells]
                if points:
                    total += min(distance(here, point) for point in points)
            if best is None or total < best[0]:
                best = (total, spare)
        if best is None:
            raise PlanError(f"no free spare {kind} for {name}")
        taken[name] = best[1]
        free[kind].remove(best[1])
        reach[name] = best[0]

    # the edits: B1 pins moved first, then each spare's inputs off the tie and its output
    edits = []
    removed = defaultdict(list)
    added = defaultdict(list)
    for cell, pin, net, old in moves:
        if cell not in cells or (cell, pin) not in nets.get(old, []):
            raise PlanError(f"{cell}/{pin} is not on B1 net {old}")
        new = net_of(net, drives)
        edits.append(f"disconnect {cell} {pin} {old}")
        edits.append(f"connect {cell} {pin} {new}")
        removed[old].append(f"{cell}/{pin}")
        added[new].append(f"{cell}/{pin}")
    for name, kind, inputs in gates:
        spare = taken[name]
        module = spare.rsplit("_", 1)[0]
        tie = f"{module}_tie_net"
        if (spare, INPUTS[kind][0]) not in nets.get(tie, []):
            raise PlanError(f"{spare} is not on its module's tie net {tie}")
        for pin, source in inputs.items():
            if pin == "in":
                continue
            net = net_of(source, drives)
            if not source.startswith("@") and net not in nets:
                raise PlanError(f"{name}: {net} is not a B1 net")
            edits.append(f"disconnect {spare} {pin} {tie}")
            edits.append(f"connect {spare} {pin} {net}")
            removed[tie].append(f"{spare}/{pin}")
            added[net].append(f"{spare}/{pin}")
        output = net_of("@" + name, drives)
        edits.append(f"connect {spare} Y {output}")
        added[output].append(f"{spare}/Y")

    # Nets that lose a pin, new nets and nets that lie on M1 to M4 alone are routed again. A net
    # with wires above M4 may only gain a pin, and keeps its wires with a branch added.
    changed = set(removed) | set(added)
    tapped = sorted(net for net in changed
                    if net in nets and net not in removed and layers.get(net, set()) - LOW_LAYERS)
    routed = sorted(changed - set(tapped))
    for net in routed:
        upper = sorted(layers.get(net, set()) - LOW_LAYERS)
        if upper:
            raise PlanError(f"net {net} loses a pin but has B1 wires on {', '.join(upper)}")
    return taken, reach, edits, routed, tapped, removed, added, cells, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True, help="changed nets, one 'routed NAME' or 'tapped NAME' a line")
    arguments = parser.parse_args()
    try:
        taken, reach, edits, routed, tapped, removed, added, cells, layers = plan(arguments.patch, arguments.def_path)
    except PlanError as error:
        print(f"plan: {error}", file=sys.stderr)
        return 1
    header = f"# generated by flow/weevil_b2/plan.py from {arguments.patch} and the routed B1 DEF (make b2-plan)\n"
    Path(arguments.edits).write_text(header + "\n".join(edits) + "\n")
    Path(arguments.nets).write_text("".join(f"routed {net}\n" for net in routed)
                                    + "".join(f"tapped {net}\n" for net in tapped))
    lines = [f"spare gates used: {len(taken)}", f"edits: {len(edits)}",
             f"nets routed again: {len(routed)}", f"nets tapped: {len(tapped)}", "",
             "gate spare master x y reach_um"]
    for name, spare in taken.items():
        master, x, y, _ = cells[spare]
        lines.append(f"{name} {spare} {master} {x:.3f} {y:.3f} {reach[name]:.1f}")
    modules = defaultdict(int)
    for spare in taken.values():
        modules[spare.rsplit("_", 1)[0]] += 1
    lines += ["", "module gates_used"] + [f"{module} {count}" for module, count in sorted(modules.items())]
    lines += ["", "net kind B1_layers lost gained"]
    for net in routed + tapped:
        kind = "routed" if net in routed else "tapped"
        lines.append(f"{net} {kind} {','.join(sorted(layers.get(net, ()))) or '-'} "
                     f"{' '.join(removed.get(net, [])) or '-'} {' '.join(added.get(net, [])) or '-'}")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:4]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
