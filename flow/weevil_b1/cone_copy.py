#!/usr/bin/env python3
"""Plan the B1 patch on the routed B0 layout: copy the fan-in cones of the changed pins from the
synthesized patched netlist, sweep the B0 gates that they leave dead, and seed the spare modules."""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram|fakeregfile)")
REPEATER = re.compile(r"^(BUF|HB)")
SUFFIX = re.compile(r"\$_\w+_$")


def fail(message):
    sys.exit(f"cone_copy: {message}")


def stripped(name):
    return SUFFIX.sub("", name.replace("\\", ""))


MACRO_SIZES = {}


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "SIZE" and master:
                    MACRO_SIZES[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return pins


# synthesized netlist: one flat module, cells with named connections, no assigns
def read_netlist(path):
    text = open(path).read()
    if re.search(r"^\s*assign\b", text, re.M):
        fail(f"{path} has assign statements, which this reader does not follow")
    cells = {}
    cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    body = text[text.index(");") + 2:]
    for match in cell.finditer(body):
        master, name, pins = match.group(1), match.group(2), match.group(3)
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, net in connection.findall(pins):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = net.lstrip("\\")
        cells[name] = (master, connections)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    return cells, ports


def unescape(name):
    return name.replace("\\", "")


# routed DEF: components with places, pins with nets, and every net's connections
def read_def(path):
    design = {"components": {}, "pins": {}, "pin_directions": {}, "nets": {}, "clock_nets": set()}
    section = None
    statement = []
    routed = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                elif words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = [numbers[0], numbers[1], numbers[-2], numbers[-1]]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement:
                    store(design, section, " ".join(statement))
                section = None
                statement = []
                continue
            if words[0] == "-":
                if statement:
                    store(design, section, " ".join(statement))
                statement = [line.strip()]
                routed = False
                continue
            if section == "NETS" and (words[0] == "NEW" or words[:2] == ["+", "ROUTED"]):
                routed = True
                continue
            if section == "NETS" and routed and words[0] != "+":
                continue
            statement.append(line.strip())
    return design


def store(design, section, statement):
    if section == "COMPONENTS":
        match = re.match(r"\s*- (\S+) (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][unescape(match.group(1))] = (
            match.group(2), (int(place.group(2)), int(place.group(3))) if place else None)
    elif section == "PINS":
        match = re.match(r"\s*- (\S+) \+ NET (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        design["pins"][unescape(match.group(1))] = unescape(match.group(2))
        design["pin_directions"][unescape(match.group(1))] = direction.group(1) if direction else "INPUT"
    elif section == "NETS":
        match = re.match(r"\s*- (\S+)", statement)
        name = unescape(match.group(1))
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
        if "+ USE CLOCK" in statement:
            design["clock_nets"].add(name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized patched netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="routed B0 DEF")
    parser.add_argument("--points", required=True, help="changed pins, one 'INSTANCE-PATTERN PIN' a line")
    parser.add_argument("--spares", required=True, help="spare plan, key value lines")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--report", required=True, help="planned changes to write")
    arguments = parser.parse_args()

    lef_paths = [path for pattern in arguments.lef for path in sorted(glob.glob(pattern))]
    directions = read_lef_pins(lef_paths)
    cells, ports = read_netlist(arguments.netlist)
    b0 = read_def(arguments.def_path)
    dbu = b0["dbu"]

    def outputs(master):
        if master not in directions:
            fail(f"no LEF for {master}")
        return {pin for pin, direction in directions[master].items() if direction == "OUTPUT"}

    # patched netlist: the driver of each net
    driver = {}
    for name, (master, connections) in cells.items():
        for pin in outputs(master):
            if pin in connections:
                driver[connections[pin]] = (name, pin)

    # B0: instances by their name without the cell-kind suffix, and each net's driver and loads
    b0_by_stem = defaultdict(list)
    for name in b0["components"]:
        b0_by_stem[stripped(name)].append(name)
    b0_driver = {}
    b0_loads = defaultdict(list)
    b0_net_of = {}
    for net, terms in b0["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                if ports_direction(b0, pin) == "INPUT":
                    b0_driver[net] = ("PIN", pin)
                else:
                    b0_loads[net].append(("PIN", pin))
                continue
            b0_net_of[(inst, pin)] = net
            master = b0["components"][inst][0]
            if pin in outputs(master):
                b0_driver[net] = (inst, pin)
            else:
                b0_loads[net].append((inst, pin))

    def b0_partner(name):
        matches = b0_by_stem.get(stripped(name), [])
        if len(matches) != 1:
            fail(f"{name}: {len(matches)} B0 instances named {stripped(name)}")
        return matches[0]

    def place_of(inst):
        if inst == "PIN":
            return None
        place = b0["components"][inst][1]
        return (place[0] / dbu, place[1] / dbu) if place else None

    # changed pins
    points = []
    for line in open(arguments.points):
        line = line.split("#")[0].strip()
        if not line:
            continue
        pattern, pin = line.split()
        literal = re.sub(r"[\[\]]", lambda match: f"[{match.group(0)}]", pattern)
        found = sorted(name for name in cells if fnmatch.fnmatchcase(stripped(name), literal))
        if not found:
            fail(f"no patched cell matches {pattern}")
        for name in found:
            points.append((name, pin))

    # fan-in cones in the patched netlist, cut at registers, macros and ports
    copied = {}
    boundary = {}
    frontier = []
    for name, pin in points:
        net = cells[name][1].get(pin)
        if net is None:
            fail(f"{name} has no pin {pin}")
        frontier.append(net)
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports and ports[net] == "input" or re.fullmatch(r"\w+\[\d+\]", net) and net.split("[")[0] in ports:
            boundary[net] = ("PIN", net)
            continue
        if net not in driver:
            fail(f"net {net} of the cones has no driver")
        name, pin = driver[net]
        master = cells[name][0]
        if SEQUENTIAL.match(master):
            boundary[net] = (b0_partner(name), pin)
            continue
        copied[name] = master
        for input_pin, input_net in cells[name][1].items():
            if input_pin not in outputs(master):
                frontier.append(input_net)

    # each boundary net in B0, with the nets that carry it through buffers
    boundary_b0 = {}
    for net, (inst, pin) in boundary.items():
        if inst == "PIN":
            source = b0["pins"].get(net)
        else:
            if (inst, pin) not in b0_net_of:
                fail(f"B0 pin {inst}/{pin} has no net")
            source = b0_net_of[(inst, pin)]
        if source is None:
            fail(f"no B0 net for {net}")
        copies = [source]
        index = 0
        while index < len(copies):
            for load, load_pin in b0_loads[copies[index]]:
                if load != "PIN" and REPEATER.match(b0["components"][load][0]):
                    out = [b0_net_of.get((load, out_pin)) for out_pin in outputs(b0["components"][load][0])]
                    copies.extend(name for name in out if name and name not in b0["clock_nets"] and name not in copies)
            index += 1
        boundary_b0[net] = copies

    # names and nets of the copy
    order = sorted(copied)
    new_name = {name: f"eco_{index}" for index, name in enumerate(order)}
    internal = set()
    for name in order:
        for pin, net in cells[name][1].items():
            if net not in boundary:
                internal.add(net)
    point_nets = {cells[name][1][pin] for name, pin in points}
    internal |= point_nets
    net_name = {net: f"eco_net_{index}" for index, net in enumerate(sorted(internal))}

    # rough places: each copied cell at the mean of what it connects to, endpoints and sources fixed
    endpoint_places = {}
    for name, pin in points:
        endpoint_places[name] = place_of(b0_partner(name))
    centre = [sum(place[axis] for place in endpoint_places.values()) / len(endpoint_places) for axis in (0, 1)]
    position = {name: tuple(centre) for name in order}
    net_members = defaultdict(list)
    for name in order:
        for pin, net in cells[name][1].items():
            net_members[net].append(name)
    for name, pin in points:
        net_members[cells[name][1][pin]].append(("endpoint", name))

    def source_place(net, near):
        best = None
        for candidate in boundary_b0[net]:
            inst = b0_driver.get(candidate, (None,))[0]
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

    # B0 gates that the reconnection leaves without loads, swept back from the old nets
    reconnect = []
    removed_pins = set()
    for name, pin in points:
        partner = b0_partner(name)
        old = b0_net_of.get((partner, pin))
        reconnect.append((partner, pin, old, net_name[cells[name][1][pin]]))
        removed_pins.add((partner, pin))
    loads_left = {net: [load for load in loads if load not in removed_pins] for net, loads in b0_loads.items()}
    removed = []
    frontier = [old for _, _, old, _ in reconnect if old]
    while frontier:
        net = frontier.pop()
        if loads_left.get(net) or net not in b0_driver:
            continue
        inst, pin = b0_driver[net]
        if inst == "PIN" or inst in removed:
            continue
        master = b0["components"][inst][0]
        if SEQUENTIAL.match(master):
            continue
        if any(loads_left.get(b0_net_of.get((inst, out))) for out in outputs(master)):
            continue
        removed.append(inst)
        for input_pin in directions[master]:
            if input_pin in outputs(master) or (inst, input_pin) not in b0_net_of:
                continue
            input_net = b0_net_of[(inst, input_pin)]
            loads_left[input_net] = [load for load in loads_left.get(input_net, []) if load != (inst, input_pin)]
            frontier.append(input_net)

    spare_plan = plan_spares(arguments.spares, b0, dbu)

    write_tcl(arguments.tcl, cells, order, new_name, net_name, boundary, boundary_b0, position, reconnect,
              removed, source_place, outputs, spare_plan)
    with open(arguments.report, "w") as report:
        report.write(f"changed pins {len(points)}\n")
        report.write(f"cone cells copied {len(order)}\n")
        report.write(f"cone nets {len(net_name)}\n")
        report.write(f"boundary nets {len(boundary)}\n")
        report.write(f"B0 cells swept {len(removed)}\n")
        report.write(f"spare modules {len(spare_plan)}\n")
        for partner, pin, old, new in reconnect:
            report.write(f"reconnected {partner}/{pin} {old} {new}\n")
        for net, (inst, pin) in sorted(boundary.items()):
            best = source_place(net, centre)
            report.write(f"boundary {inst}/{pin} {len(boundary_b0[net])} copies\n")
        for name in order:
            report.write(f"added {new_name[name]} {cells[name][0]} logic {name}\n")
        for inst in sorted(removed):
            report.write(f"removed {inst} {b0['components'][inst][0]}\n")
        for module in spare_plan:
            report.write(f"spare {module['name']} {module['region']} {module['x']:.2f} {module['y']:.2f}\n")


def ports_direction(design, pin):
    return design["pin_directions"][pin]


# spare modules: a regular grid over the standard-cell area and one more module at each control block
def plan_spares(path, b0, dbu):
    settings = {}
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            key, value = line.split(None, 1)
            settings[key] = value
    pitch_x, pitch_y = (float(value) for value in settings["grid_pitch"].split())
    margin = float(settings["macro_margin"])
    cells = settings["cells"].split()
    control = settings["control"].split()
    macros = []
    for name, (master, place) in b0["components"].items():
        if master.startswith("fake") and place:
            macros.append((name, place[0] / dbu, place[1] / dbu))
    boxes = []
    for name, x, y in macros:
        master = b0["components"][name][0]
        width, height = MACRO_SIZES[master]
        boxes.append((x - margin, y - margin, x + width + margin, y + height + margin))
    x0, y0, x1, y1 = (value / dbu for value in b0["die"])
    edge = float(settings["edge_margin"])
    modules = []
    y = y0 + edge + pitch_y / 2
    row = 0
    while y < y1 - edge:
        x = x0 + edge + pitch_x / 2 + (pitch_x / 2 if row % 2 else 0)
        while x < x1 - edge:
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                modules.append({"region": "grid", "x": x, "y": y})
            x += pitch_x
        y += pitch_y
        row += 1

    # control blocks get a module at the centre of their own cells
    for group in control:
        xs, ys = [], []
        for name, (master, place) in b0["components"].items():
            if place is None or master.startswith(("FILL", "TAP", "DECAP")):
                continue
            owner = name.rsplit(".", 1)[0] if "." in name else ""
            if owner == group:
                xs.append(place[0] / dbu)
                ys.append(place[1] / dbu)
        if not xs:
            fail(f"control block {group} has no cells")
        modules.append({"region": group, "x": sum(xs) / len(xs), "y": sum(ys) / len(ys)})
    for index, module in enumerate(modules):
        module["name"] = f"spare_{index}"
        module["cells"] = cells
    return modules


def write_tcl(path, cells, order, new_name, net_name, boundary, boundary_b0, position, reconnect, removed,
              source_place, outputs, spare_plan):
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    lines.append("proc eco_master {name} {")
    lines.append("  set master [$::db findMaster $name]")
    lines.append("  if {$master eq \"NULL\"} { error \"patch: no master $name\" }")
    lines.append("  return $master")
    lines.append("}")
    lines.append("proc eco_net {name} {")
    lines.append("  set net [$::block findNet $name]")
    lines.append("  if {$net eq \"NULL\"} { error \"patch: no net $name\" }")
    lines.append("  return $net")
    lines.append("}")
    lines.append("proc eco_inst {name} {")
    lines.append("  set inst [$::block findInst $name]")
    lines.append("  if {$inst eq \"NULL\"} { error \"patch: no instance $name\" }")
    lines.append("  return $inst")
    lines.append("}")
    lines.append("")
    lines.append("# cone nets")
    for net in sorted(net_name.values(), key=lambda name: int(name.rsplit("_", 1)[1])):
        lines.append(f"odb::dbNet_create $block {net}")
    lines.append("")
    lines.append("# cone cells, joined to the B0 nets that carry their sources")
    for name in order:
        master, connections = cells[name]
        x, y = position[name]
        lines.append(f"set inst [odb::dbInst_create $block [eco_master {master}] {new_name[name]}]")
        lines.append(f"$inst setLocation [expr {{round({x:.3f} * 1000)}}] [expr {{round({y:.3f} * 1000)}}]")
        lines.append("$inst setPlacementStatus PLACED")
        for pin, net in sorted(connections.items()):
            if net in boundary:
                best = source_place(net, (x, y))
                target = best[1] if best else boundary_b0[net][0]
            else:
                target = net_name[net]
            lines.append(f"[$inst findITerm {pin}] connect [eco_net {{{target}}}]")
    lines.append("")
    lines.append("# changed pins onto the copied cones")
    for inst, pin, old, new in reconnect:
        lines.append(f"set pin [[eco_inst {{{inst}}}] findITerm {pin}]")
        lines.append("$pin disconnect")
        lines.append(f"$pin connect [eco_net {new}]")
    lines.append("")
    lines.append("# B0 gates left without loads")
    for inst in sorted(removed):
        lines.append(f"odb::dbInst_destroy [eco_inst {{{inst}}}]")
    lines.append("")
    lines.append("# spare modules: inputs on the module's tie-low cell, outputs open")
    for module in spare_plan:
        tie = f"{module['name']}_tie"
        lines.append(f"set tie [odb::dbInst_create $block [eco_master TIELOx1_ASAP7_75t_R] {tie}]")
        lines.append(f"set low [odb::dbNet_create $block {tie}_net]")
        lines.append("[$tie findITerm L] connect $low")
        lines.append("set members [list $tie]")
        for index, master in enumerate(module["cells"]):
            lines.append(f"set inst [odb::dbInst_create $block [eco_master {master}] {module['name']}_{index}]")
            lines.append("foreach pin [$inst getITerms] {")
            lines.append("  if {[$pin isInputSignal]} { $pin connect $low }")
            lines.append("}")
            if not master.startswith("SDF"):
                lines.append("$inst setDoNotTouch 1")
            lines.append("lappend members $inst")
        lines.append("foreach inst $members {")
        lines.append(f"  $inst setLocation [expr {{round({module['x']:.3f} * 1000)}}] "
                     f"[expr {{round({module['y']:.3f} * 1000)}}]")
        lines.append("  $inst setPlacementStatus PLACED")
        lines.append("}")
        lines.append(f"$tie setDoNotTouch 1")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
