#!/usr/bin/env python3
"""Plan the B3 patch on the routed B2 layout: rename the kept registers, copy the fan-in cones of the
changed pins and the new registers from the synthesized B3 netlist, and sweep the gates left dead."""

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "weevil_b1"))
import cone_copy  # noqa: E402

SEQUENTIAL = cone_copy.SEQUENTIAL
REPEATER = cone_copy.REPEATER
stripped = cone_copy.stripped


def fail(message):
    sys.exit(f"plan: {message}")


def literal(pattern):
    return re.sub(r"[\[\]]", lambda match: f"[{match.group(0)}]", pattern)


def read_points(path):
    rules = {"rename": [], "pin": [], "loads": [], "clock": []}
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] not in rules or len(words) != 3:
            fail(f"{path}: cannot read '{line.strip()}'")
        rules[words[0]].append((words[1], words[2]))
    return rules


def renamed(name, renames):
    for old, new in renames:
        if name.startswith(old) and (len(name) == len(old) or name[len(old)] in "[.$"):
            return new + name[len(old):]
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized B3 netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="routed B2 DEF")
    parser.add_argument("--points", required=True, help="renames, changed pins and new registers")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--report", required=True, help="planned changes to write")
    arguments = parser.parse_args()

    rules = read_points(arguments.points)
    lef_paths = [path for pattern in arguments.lef for path in sorted(glob.glob(pattern))]
    directions = cone_copy.read_lef_pins(lef_paths)
    cells, ports = cone_copy.read_netlist(arguments.netlist)
    layout = cone_copy.read_def(arguments.def_path)
    dbu = layout["dbu"]

    def outputs(master):
        if master not in directions:
            fail(f"no LEF for {master}")
        return {pin for pin, direction in directions[master].items() if direction == "OUTPUT"}

    # kept registers under their B3 names
    renames = rules["rename"]
    rename_of = {}
    for name in layout["components"]:
        new = renamed(name, renames)
        if new != name:
            if new in layout["components"]:
                fail(f"{name} would take the name of {new}")
            rename_of[name] = new
    for old, new in renames:
        if not any(name.startswith(old) for name in rename_of):
            fail(f"rename {old} matches no B2 instance")
    components = {rename_of.get(name, name): value for name, value in layout["components"].items()}
    nets = {net: [(rename_of.get(inst, inst), pin) for inst, pin in terms] for net, terms in layout["nets"].items()}

    # B3 netlist: the driver of each net
    driver = {}
    for name, (master, connections) in cells.items():
        for pin in outputs(master):
            if pin in connections:
                driver[connections[pin]] = (name, pin)

    # B2 layout: instances by stem, each net's driver and loads
    by_stem = defaultdict(list)
    for name in components:
        by_stem[stripped(name)].append(name)
    layout_driver = {}
    layout_loads = defaultdict(list)
    net_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                if layout["pin_directions"][pin] == "INPUT":
                    layout_driver[net] = ("PIN", pin)
                else:
                    layout_loads[net].append(("PIN", pin))
                continue
            net_of[(inst, pin)] = net
            if pin in outputs(components[inst][0]):
                layout_driver[net] = (inst, pin)
            else:
                layout_loads[net].append((inst, pin))

    def partner(name):
        matches = by_stem.get(stripped(name), [])
        if len(matches) > 1:
            fail(f"{name}: {len(matches)} B2 instances named {stripped(name)}")
        return matches[0] if matches else None

    def place_of(inst):
        if inst == "PIN":
            return None
        place = components[inst][1]
        return (place[0] / dbu, place[1] / dbu) if place else None

    # new registers, each on the clock net of a B2 register
    clock_of = {}
    for pattern, reference in rules["clock"]:
        found = [name for name in cells if fnmatch.fnmatchcase(stripped(name), literal(pattern))]
        if not found:
            fail(f"no B3 register matches {pattern}")
        reference_inst = by_stem.get(reference, [None])[0]
        if reference_inst is None or (reference_inst, "CLK") not in net_of:
            fail(f"no B2 clock pin on {reference}")
        for name in found:
            if partner(name):
                fail(f"{name} is in B2 already")
            clock_of[name] = net_of[(reference_inst, "CLK")]

    # changed pins: those named, and every register, gate and macro input that the named layout nets reach
    points = []
    for pattern, pin in rules["pin"]:
        found = sorted(name for name in cells if fnmatch.fnmatchcase(stripped(name), literal(pattern)))
        if not found:
            fail(f"no B3 cell matches {pattern}")
        points.extend((name, pin) for name in found)
    reached = set()
    for stem, pin in rules["loads"]:
        inst = by_stem.get(stem, [None])[0]
        if inst is None or (inst, pin) not in net_of:
            fail(f"no B2 pin {stem}/{pin}")
        frontier = [net_of[(inst, pin)]]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, load_pin in layout_loads[net]:
                if load == "PIN":
                    fail(f"{stem}/{pin} reaches the port {load_pin} through logic")
                master = components[load][0]
                if SEQUENTIAL.match(master):
                    reached.add((load, load_pin))
                    continue
                for out in outputs(master):
                    if (load, out) in net_of:
                        frontier.append(net_of[(load, out)])
    for load, load_pin in sorted(reached):
        matches = [name for name in cells if stripped(name) == stripped(load)]
        if len(matches) != 1:
            fail(f"the reached pin {load}/{load_pin} has {len(matches)} B3 partners")
        points.append((matches[0], load_pin))
    points = sorted(set(points))
    for name, pin in points:
        if name in clock_of:
            continue
        if partner(name) is None:
            fail(f"changed pin {name}/{pin} has no B2 instance")

    # fan-in cones in the B3 netlist, cut at kept registers, macros and ports; new registers are copied
    copied = {}
    boundary = {}
    frontier = [cells[name][1][pin] for name, pin in points if name not in clock_of]
    frontier += [net for name in clock_of for pin, net in cells[name][1].items()
                 if pin != "CLK" and pin not in outputs(cells[name][0])]
    for name in clock_of:
        copied[name] = cells[name][0]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if ports.get(net) == "input" or re.fullmatch(r"\w+\[\d+\]", net) and ports.get(net.split("[")[0]) == "input":
            boundary[net] = ("PIN", net)
            continue
        if net not in driver:
            fail(f"net {net} of the cones has no driver")
        name, pin = driver[net]
        master = cells[name][0]
        if name in clock_of:
            continue
        if SEQUENTIAL.match(master):
            kept = partner(name)
            if kept is None:
                fail(f"register {name} of the cones is neither in B2 nor a new register")
            boundary[net] = (kept, pin)
            continue
        copied[name] = master
        for input_pin, input_net in cells[name][1].items():
            if input_pin not in outputs(master):
                frontier.append(input_net)

    # each boundary net in B2, with the nets that carry it through buffers
    boundary_layout = {}
    for net, (inst, pin) in boundary.items():
        source = layout["pins"].get(net) if inst == "PIN" else net_of.get((inst, pin))
        if source is None:
            fail(f"no B2 net for {net} ({inst}/{pin})")
        copies = [source]
        index = 0
        while index < len(copies):
            for load, load_pin in layout_loads[copies[index]]:
                if load != "PIN" and REPEATER.match(components[load][0]):
                    out = [net_of.get((load, out_pin)) for out_pin in outputs(components[load][0])]
                    copies.extend(name for name in out if name and name not in layout["clock_nets"] and name not in copies)
            index += 1
        boundary_layout[net] = copies

    # names of the copy
    order = sorted(copied)
    new_name = {}
    for index, name in enumerate(order):
        new_name[name] = name if name in clock_of else f"eco3_{index}"
        if new_name[name] in components:
            fail(f"{new_name[name]} is in B2 already")
    internal = set()
    for name in order:
        for pin, net in cells[name][1].items():
            if net not in boundary and not (name in clock_of and pin == "CLK"):
                internal.add(net)
    internal |= {cells[name][1][pin] for name, pin in points}
    net_name = {net: f"eco3_net_{index}" for index, net in enumerate(sorted(internal))}

    # rough places: each copied cell at the mean of what it connects to, endpoints and sources fixed
    endpoint_places = {name: place_of(partner(name)) for name, pin in points if name not in clock_of}
    centre = [sum(place[axis] for place in endpoint_places.values()) / len(endpoint_places) for axis in (0, 1)]
    position = {name: tuple(centre) for name in order}
    for name in clock_of:
        reference = [inst for inst, pin in nets[clock_of[name]] if inst != "PIN"]
        places = [place_of(inst) for inst in reference if place_of(inst)]
        position[name] = tuple(sum(place[axis] for place in places) / len(places) for axis in (0, 1))
    net_members = defaultdict(list)
    for name in order:
        for pin, net in cells[name][1].items():
            net_members[net].append(name)
    for name, pin in points:
        if name not in clock_of:
            net_members[cells[name][1][pin]].append(("endpoint", name))

    def source_place(net, near):
        best = None
        for candidate in boundary_layout[net]:
            inst = layout_driver.get(candidate, (None,))[0]
            place = place_of(inst) if inst and inst != "PIN" else None
            if place is None:
                continue
            distance = abs(place[0] - near[0]) + abs(place[1] - near[1])
            if best is None or distance < best[0]:
                best = (distance, candidate, place)
        return best

    for _ in range(40):
        for name in order:
            xs, ys = [], []
            for pin, net in cells[name][1].items():
                if name in clock_of and pin == "CLK":
                    continue
                if net in boundary:
                    best = source_place(net, position[name])
                    if best:
                        xs.append(best[2][0])
                        ys.append(best[2][1])
                    continue
                for member in net_members[net]:
                    if member == name:
                        continue
                    place = endpoint_places[member[1]] if isinstance(member, tuple) else position[member]
                    xs.append(place[0])
                    ys.append(place[1])
            if xs:
                position[name] = (sum(xs) / len(xs), sum(ys) / len(ys))

    # B2 gates that the reconnection leaves without loads, swept back from the old nets
    reconnect = []
    removed_pins = set()
    for name, pin in points:
        if name in clock_of:
            continue
        kept = partner(name)
        reconnect.append((kept, pin, net_of.get((kept, pin)), net_name[cells[name][1][pin]]))
        removed_pins.add((kept, pin))
    loads_left = {net: [load for load in loads if load not in removed_pins] for net, loads in layout_loads.items()}

    # the B2 net that each copied pin joins, which keeps that net's driver
    target_of = {}
    for name in order:
        for pin, net in cells[name][1].items():
            if name in clock_of and pin == "CLK":
                target_of[(name, pin)] = clock_of[name]
            elif net in boundary:
                best = source_place(net, position[name])
                target_of[(name, pin)] = best[1] if best else boundary_layout[net][0]
    for (name, pin), net in target_of.items():
        loads_left.setdefault(net, []).append((new_name[name], pin))
    removed = []
    frontier = [old for _, _, old, _ in reconnect if old]
    while frontier:
        net = frontier.pop()
        if loads_left.get(net) or net not in layout_driver:
            continue
        inst, pin = layout_driver[net]
        if inst == "PIN" or inst in removed:
            continue
        master = components[inst][0]
        if SEQUENTIAL.match(master):
            continue
        if any(loads_left.get(net_of.get((inst, out))) for out in outputs(master)):
            continue
        removed.append(inst)
        for input_pin in directions[master]:
            if input_pin in outputs(master) or (inst, input_pin) not in net_of:
                continue
            input_net = net_of[(inst, input_pin)]
            loads_left[input_net] = [load for load in loads_left.get(input_net, []) if load != (inst, input_pin)]
            frontier.append(input_net)

    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    lines += [
        "proc eco_master {name} {",
        "  set master [$::db findMaster $name]",
        "  if {$master eq \"NULL\"} { error \"patch: no master $name\" }",
        "  return $master",
        "}",
        "proc eco_net {name} {",
        "  set net [$::block findNet $name]",
        "  if {$net eq \"NULL\"} { error \"patch: no net $name\" }",
        "  return $net",
        "}",
        "proc eco_inst {name} {",
        "  set inst [$::block findInst $name]",
        "  if {$inst eq \"NULL\"} { error \"patch: no instance $name\" }",
        "  return $inst",
        "}",
        "",
        "# kept registers under their B3 names",
    ]
    for old, new in sorted(rename_of.items()):
        stored = re.sub(r"([\[\]])", r"\\\1", new)
        lines.append(f"if {{![[eco_inst {{{old}}}] rename {{{stored}}}]}} {{ error \"patch: cannot rename {old}\" }}")
    lines += ["", "# cone nets"]
    for net in sorted(net_name.values(), key=lambda name: int(name.rsplit("_", 1)[1])):
        lines.append(f"odb::dbNet_create $block {net}")
    lines += ["", "# cone cells and new registers, joined to the B2 nets that carry their sources"]
    for name in order:
        master, connections = cells[name]
        x, y = position[name]
        lines.append(f"set inst [odb::dbInst_create $block [eco_master {master}] {{{new_name[name]}}}]")
        lines.append(f"$inst setLocation [expr {{round({x:.3f} * 1000)}}] [expr {{round({y:.3f} * 1000)}}]")
        lines.append("$inst setPlacementStatus PLACED")
        for pin, net in sorted(connections.items()):
            target = target_of.get((name, pin), net_name.get(net))
            lines.append(f"[$inst findITerm {pin}] connect [eco_net {{{target}}}]")
    lines += ["", "# changed pins onto the copied cones"]
    for inst, pin, old, new in reconnect:
        lines.append(f"set pin [[eco_inst {{{inst}}}] findITerm {pin}]")
        lines.append("$pin disconnect")
        lines.append(f"$pin connect [eco_net {new}]")
    lines += ["", "# B2 gates left without loads"]
    for inst in sorted(removed):
        lines.append(f"odb::dbInst_destroy [eco_inst {{{inst}}}]")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(arguments.report, "w") as report:
        report.write(f"changed pins {len(points)}\n")
        report.write(f"pins reached from the named nets {len(reached)}\n")
        report.write(f"registers renamed {len(rename_of)}\n")
        report.write(f"new registers {len(clock_of)}\n")
        report.write(f"cone cells copied {len(order) - len(clock_of)}\n")
        report.write(f"cone nets {len(net_name)}\n")
        report.write(f"boundary nets {len(boundary)}\n")
        report.write(f"B2 cells swept {len(removed)}\n")
        for old, new in sorted(rename_of.items()):
            report.write(f"renamed {old} {new}\n")
        for name in sorted(clock_of):
            report.write(f"new register {new_name[name]} {cells[name][0]} clock {clock_of[name]}\n")
        for kept, pin, old, new in reconnect:
            report.write(f"reconnected {kept}/{pin} {old} {new}\n")
        for net, (inst, pin) in sorted(boundary.items()):
            report.write(f"boundary {inst}/{pin} {len(boundary_layout[net])} copies\n")
        for name in order:
            if name not in clock_of:
                report.write(f"added {new_name[name]} {cells[name][0]} logic {name}\n")
        for inst in sorted(removed):
            report.write(f"removed {inst} {components[inst][0]}\n")


if __name__ == "__main__":
    main()
