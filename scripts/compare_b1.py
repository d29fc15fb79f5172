#!/usr/bin/env python3
"""Hold the B1 layout of weevil to the routed B0: cells, cones, nets, pins, chains and clock tree."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

import scan_chains
from check_floorplan import Report, read_setup, unescape
from compare_revisions import family, is_repeater, kind_of, read_revision, revision_note, share, table, um

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL", "ASYNC")
TIES = {"TIEHI": "1", "TIELO": "0"}
WIRING = re.compile(r" \+ (?:ROUTED|FIXED|COVER|NOSHIELD) ")
CHANGE = re.compile(r"(removed (\S+) (\S+)|added (\S+) (\S+) (logic|spare)|reconnected (\S+)/(\S+) (\S+) (\S+))$")
SUMMARY = re.compile(r"(cells added|cells removed|nets to route again|nets removed) (\d+)$")
LOGIC_PREFIX = "eco_"
SPARE_PREFIX = "spare_"
SUBPROCESS_TIMEOUT = 900
LISTED = 20


def fail(message):
    sys.exit(f"compare_b1: {message}")


def listing(names, limit=LISTED):
    for name in list(names)[:limit]:
        print(f"        {name}")


def read_list(path):
    """Names of an allowance file, one a line, with # comments."""
    if not path:
        return set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"allowance list: {error}")
    return {line.split("#")[0].strip() for line in lines if line.split("#")[0].strip()}


def pin_pattern(text):
    """A pin pattern such as u_front.u_egress.dec_data[*/D, where only * is a wildcard."""
    if "/" not in text:
        fail(f"pin pattern {text} names no pin (INSTANCE/PIN)")
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


# nets of a routed DEF

def read_nets(path):
    """Pins, use and a digest of the wiring of every net in a DEF."""
    nets = {}
    declared = None
    text = []
    with open(path) as lines:
        for line in lines:
            if declared is None:
                if line.startswith("NETS "):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END NETS"):
                break
            text.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            statement = " ".join(text)
            text = []
            match = re.match(r"- (\S+)", statement)
            if not match:
                fail(f"unparsed net in {path}: {statement[:120]}")
            head = statement.split(" + ")[0]
            pins = frozenset((unescape(c), p) for c, p in re.findall(r"\( (\S+) (\S+) \)", head))
            use = re.search(r"\+ USE (\w+)", statement)
            wiring = WIRING.search(statement)
            digest = None
            body = ""
            if wiring:
                body = statement[wiring.start():].rstrip(" ;")
                segments = sorted(part.strip() for part in re.split(r" NEW |\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", body)
                                  if part.strip())
                digest = hashlib.blake2b("\n".join(segments).encode(), digest_size=12).digest()
            nets[unescape(match.group(1))] = (pins, use.group(1) if use else "SIGNAL", digest, body)
    if declared is None or len(nets) != declared:
        fail(f"{len(nets)} nets in the NETS section of {path}, header {declared}")
    return nets


# logic of a netlist

class Logic:
    """A flat netlist with the loads of each net and the source of each net through repeaters."""

    def __init__(self, path, stops):
        try:
            self.netlist = scan_chains.Netlist(path)
        except (OSError, ValueError, IndexError) as error:
            fail(f"{path}: {error}")
        if self.netlist.errors:
            fail(f"{path}: {self.netlist.errors[0]}")
        self.path = path
        self.stops = stops
        self.cells = self.netlist.cells
        self.loads = defaultdict(list)
        self.inputs = {}
        for instance, pins in self.netlist.pins.items():
            bits = self.input_bits(instance)
            self.inputs[instance] = bits
            for key, net in bits.items():
                if net is not None:
                    self.loads[net].append((instance, key))
        for bit in self.netlist.outputs:
            self.loads[self.netlist.net(bit)].append(("port", bit))
        self.ports = {self.netlist.net(bit): bit for bit in self.netlist.inputs}
        self.memo = {}

    def input_bits(self, instance):
        cell = self.cells[instance]
        bits = {}
        for pin, connected in self.netlist.pins[instance].items():
            if scan_chains.is_output(cell, pin):
                continue
            if not connected:
                bits[pin] = None
            for index, bit in enumerate(connected):
                bits[pin if len(connected) == 1 else f"{pin}[{len(connected) - 1 - index}]"] = self.netlist.net(bit)
        return bits

    def output_nets(self, instance):
        cell = self.cells[instance]
        return [self.netlist.net(bit) for pin, connected in self.netlist.pins[instance].items()
                if scan_chains.is_output(cell, pin) for bit in connected]

    def sequential(self, instance):
        cell = self.cells[instance]
        return cell.startswith(SEQUENTIAL) or cell in self.stops

    def source(self, net):
        """The gate pin, port or constant behind a net, past buffers and inverters, and whether inverted."""
        if net is None:
            return ("unconnected", 0)
        parity = 0
        path = []
        end = None
        while end is None:
            if net in self.memo:
                label, flip = self.memo[net]
                end = (label, parity ^ flip)
                break
            path.append((net, parity))
            if net.startswith("const:"):
                value = re.match(r"const:\d*'[sS]?[bBhHdD]([01])$", net)
                end = (f"const {value.group(1)}" if value else net, parity)
            elif net in self.ports:
                end = (f"port {self.ports[net]}", parity)
            elif net not in self.netlist.drivers:
                end = ("undriven", parity)
            elif len(path) > 4096:
                end = ("repeater loop", parity)
            else:
                instance, pin = self.netlist.drivers[net]
                cell = self.cells[instance]
                tie = next((value for prefix, value in TIES.items() if cell.startswith(prefix)), None)
                if tie is not None:
                    end = (f"const {tie}", parity)
                elif scan_chains.is_buffer(cell) and pin == "Y":
                    net = self.inputs[instance].get("A")
                elif scan_chains.is_inverter(cell) and pin == "Y":
                    net = self.inputs[instance].get("A")
                    parity ^= 1
                else:
                    end = (f"{instance}/{pin}", parity)
                if end is None and net is None:
                    end = (f"{instance}/A unconnected", parity)
        label, total = end
        for step, passed in path:
            self.memo[step] = fold(label, total ^ passed)
        return fold(label, total)

    def fan_in(self, roots):
        """Combinational cells behind the given nets, up to flops, clock gates, macros and ports."""
        cone = set()
        seen = set()
        stack = [net for net in roots if net is not None]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.netlist.drivers.get(net)
            if driver is None or self.sequential(driver[0]) or driver[0] in cone:
                continue
            cone.add(driver[0])
            stack += [bit for bit in self.inputs[driver[0]].values() if bit is not None]
        return cone


def fold(label, parity):
    if label in ("const 0", "const 1") and parity:
        return ("const 1" if label == "const 0" else "const 0", 0)
    return (label, parity)


def describe(source):
    label, parity = source
    return f"{label} inverted" if parity else label


# checks

def compare_cells(b0, b1, setup, report):
    kinds = {}
    for label, design in (("B0", b0), ("B1", b1)):
        kinds[label] = {name: kind_of(component["master"], setup) for name, component in design["components"].items()}
    kept = {name for name, kind in kinds["B0"].items() if kind != "fill"}
    present = {name for name in kept if name in b1["components"]}

    def where(place):
        return f"{um(place[0], b0['dbu'])} {um(place[1], b0['dbu'])} {place[2]}" if place else "unplaced"

    moved = []
    changes = Counter()
    other_function = []
    other_kind = []
    for name in sorted(present):
        before, after = b0["components"][name], b1["components"][name]
        if kinds["B1"][name] != kinds["B0"][name]:
            other_kind.append(f"{name}: {before['master']} to {after['master']}")
            continue
        if after["place"] != before["place"]:
            moved.append(f"{name} at {where(after['place'])}, B0 {where(before['place'])}")
        if before["master"] == after["master"]:
            continue
        (function, drive, vt), (function_b1, drive_b1, vt_b1) = family(before["master"]), family(after["master"])
        if function != function_b1 or kinds["B0"][name] != "standard":
            other_function.append(f"{name}: {before['master']} to {after['master']}")
        elif drive != drive_b1 and vt != vt_b1:
            changes["resized and Vt-swapped"] += 1
        elif drive != drive_b1:
            changes["resized"] += 1
        else:
            changes["Vt-swapped"] += 1

    removed = sorted(kept - present)
    added = defaultdict(list)
    for name, component in sorted(b1["components"].items()):
        if name in b0["components"] and kinds["B0"][name] != "fill":
            continue
        kind = kinds["B1"][name]
        if kind == "fill":
            continue
        if kind == "tap":
            added["taps"].append(name)
        elif kind != "standard":
            added["other"].append(f"{name} {component['master']}")
        elif name.startswith(LOGIC_PREFIX):
            added["logic"].append(name)
        elif name.startswith(SPARE_PREFIX):
            added["spare"].append(name)
        elif is_repeater(component["master"]):
            added["repair"].append(name)
        else:
            added["other"].append(f"{name} {component['master']}")
    unplaced = sorted(name for name, component in b1["components"].items() if component["place"] is None)

    report.figure("B0 cells other than fill", len(kept), True)
    report.figure("B0 cells moved", len(moved), not moved, "0")
    listing(moved)
    report.figure("B0 cells resized or Vt-swapped in place", sum(changes.values()), True)
    report.figure("B0 cells of another function or kind", len(other_function) + len(other_kind),
                  not other_function and not other_kind, "0")
    listing(other_function + other_kind)
    for kind, label in (("logic", f"changed logic ({LOGIC_PREFIX}*)"), ("spare", f"spare cells ({SPARE_PREFIX}*)"),
                        ("repair", "repair buffers and inverters"), ("taps", "taps and endcaps")):
        report.figure(f"cells added, {label}", len(added[kind]), True)
    report.figure("cells added of no known kind", len(added["other"]), not added["other"], "0")
    listing(added["other"])
    report.figure("B1 cells unplaced", len(unplaced), not unplaced, "0")
    listing(unplaced)
    return {"kept": len(kept), "moved": moved, "changes": changes, "other_function": other_function + other_kind,
            "removed": removed, "added": added, "unplaced": unplaced, "kinds": kinds}


def compare_pins(b0, b1, report):
    differ = []
    for name in sorted(b0["pins"].keys() | b1["pins"].keys()):
        before, after = b0["pins"].get(name), b1["pins"].get(name)
        if before is None or after is None:
            differ.append(f"{name}: only in {'B1' if before is None else 'B0'}")
        elif any(before[key] != after[key] for key in ("net", "direction", "special", "shapes")):
            where = " ".join(um(n, b0["dbu"]) for n in after["location"]) if after["location"] else "unplaced"
            differ.append(f"{name} at {where}, {len(after['shapes'])} shapes, net {after['net']}")
    report.figure("pins", len(b0["pins"]), True)
    report.figure("pins other than B0's (shapes, layers, net)", len(differ), not differ, "0")
    listing(differ)
    return differ


def compare_logic(logic, patterns, report):
    b0, b1 = logic
    reconnected = []
    for instance in sorted(b0.inputs.keys() & b1.inputs.keys()):
        pins0, pins1 = b0.inputs[instance], b1.inputs[instance]
        for key in sorted(pins0.keys() | pins1.keys()):
            before = b0.source(pins0.get(key))
            after = b1.source(pins1.get(key))
            if before != after:
                reconnected.append((f"{instance}/{key}", before, after))
    expected = [row for row in reconnected if any(pattern.match(row[0]) for pattern in patterns)]
    matched = {row[0] for row in expected}
    unexpected = [row for row in reconnected if row[0] not in matched]
    report.figure("pins reconnected, as the change needs", len(expected), True)
    report.figure("pins reconnected elsewhere", len(unexpected), not unexpected, "0")
    listing(f"{pin}: {describe(before)} to {describe(after)}" for pin, before, after in unexpected)

    def roots(side):
        nets = []
        for pin, _, _ in expected:
            instance, key = pin.rsplit("/", 1)
            nets.append(side.inputs.get(instance, {}).get(key))
        return nets
    return {"reconnected": reconnected, "expected": expected, "unexpected": unexpected,
            "cones": (b0.fan_in(roots(b0)), b1.fan_in(roots(b1)))}


def check_removed(cells, changed, report):
    cone = changed["cones"][0]
    removed = cells["removed"]
    outside = [name for name in removed if name not in cone]
    report.figure("B0 cells removed", len(removed), True)
    report.figure("  removed outside the cones of reconnected pins", len(outside), not outside, "0")
    listing(outside)
    logic_cells = cells["added"]["logic"]
    stray = [name for name in logic_cells if name not in changed["cones"][1]]
    report.figure(f"{LOGIC_PREFIX}* cells outside the new cones", len(stray), not stray, "0")
    listing(stray)
    return {"outside": outside, "stray": stray}


def check_views(designs, logic, setup, report):
    """The same instances in the DEF and the netlist of each revision, taps and fill apart."""
    apart = []
    for label, design, side in zip(("B0", "B1"), designs, logic):
        placed = {name for name, component in design["components"].items()
                  if kind_of(component["master"], setup) not in ("tap", "fill")}
        listed = {name for name, cell in side.cells.items() if kind_of(cell, setup) not in ("tap", "fill")}
        apart += [f"{name}: only in the {label} DEF" for name in sorted(placed - listed)]
        apart += [f"{name}: only in the {label} netlist" for name in sorted(listed - placed)]
    report.figure("instances in only one of a DEF and its netlist", len(apart), not apart, "0")
    listing(apart)
    return apart


def reach(side, instance):
    """The loads that an instance drives, past buffers and inverters other than spares, and the repeaters passed."""
    nets = side.output_nets(instance)
    loads = []
    repeaters = []
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in side.loads.get(net, []):
            cell = side.cells.get(load, "")
            if (load != "port" and pin == "A" and not load.startswith(SPARE_PREFIX)
                    and (scan_chains.is_buffer(cell) or scan_chains.is_inverter(cell))):
                repeaters.append(load)
                nets += side.output_nets(load)
            else:
                loads.append((load, pin))
    return loads, repeaters


def check_spares(b1, chained, report):
    spares = sorted(name for name in b1.cells if name.startswith(SPARE_PREFIX))
    loose = []
    driving = []
    tie_repeaters = []
    for name in spares:
        loads, repeaters = reach(b1, name)
        if b1.cells[name].startswith(tuple(TIES)):
            tie_repeaters += repeaters
            driving += [f"{name} feeds {load}/{pin}" for load, pin in loads if not load.startswith(SPARE_PREFIX)]
            continue
        for key, net in b1.inputs[name].items():
            source = b1.source(net)
            if not source[0].startswith("const "):
                loose.append(f"{name}/{key} from {describe(source)}")
        driving += [f"{name} feeds {load}/{pin}" for load, pin in loads]
    flops = [name for name in spares if b1.cells[name].startswith(SEQUENTIAL)]
    on_chain = [name for name in flops if name in chained
                or any(pin == "SI" or pin.startswith("scan_out") for _, pin in reach(b1, name)[0])]
    report.figure("spare cells in the B1 netlist", len(spares), True)
    report.figure("spare flops", len(flops), True)
    report.figure("spare inputs not tied", len(loose), not loose, "0")
    listing(loose)
    report.figure("spare outputs with a load", len(driving), not driving, "0")
    listing(driving)
    report.figure("repeaters on spare tie nets", len(tie_repeaters), True)
    report.figure("spare flops on a scan chain", len(on_chain), not on_chain, "0")
    listing(on_chain)
    return {"cells": len(spares), "flops": len(flops), "loose": loose, "driving": driving, "on_chain": on_chain,
            "tie_repeaters": tie_repeaters}


def compare_chains(logic, setup, report):
    traced = []
    for label, side in zip(("B0", "B1"), logic):
        chains, _, errors = scan_chains.trace_chains(side.netlist, int(setup["scan_chains"]),
                                                     setup["scan_master_prefix"], int(setup["scan_chain_limit"]))
        # flops off every chain are counted below, where spare flops are told apart
        errors = [error for error in errors if not re.match(r"\d+ scan flops on no chain", error)]
        report.figure(f"{label} chain trace errors", len(errors), not errors, "0")
        listing(errors)
        traced.append(chains)
    rows = []
    for index, (before, after) in enumerate(zip(*traced)):
        if before is None or after is None:
            rows.append((index, before and before[2], after and after[2], "not traced"))
            continue
        first = next((place for place, (x, y) in enumerate(zip(before[4], after[4])) if x != y), None)
        if first is None and before[2] != after[2]:
            first = min(before[2], after[2])
        note = ""
        if before[1] != after[1]:
            note = f"on {after[1]}, B0 on {before[1]}"
        elif first is not None:
            note = f"first difference at position {first}"
        rows.append((index, before[2], after[2], note))
    differ = [row for row in rows if row[3]]
    report.figure("chains other than B0's in clock, flops or order", len(differ), not differ, "0")
    listing(f"chain {index}: {note}" for index, _, _, note in differ)

    chained = {flop for chain in traced[1] if chain for flop in chain[4]}
    prefix = setup["scan_master_prefix"]
    off = sorted(name for name, cell in logic[1].cells.items()
                 if cell.startswith(prefix) and name not in chained and not name.startswith(SPARE_PREFIX))
    report.figure("scan flops on no chain, other than spares", len(off), not off, "0")
    listing(off)
    return {"rows": rows, "differ": differ, "chained": chained, "off": off,
            "flops": [sum(chain[2] for chain in chains if chain) for chains in traced]}


def clock_tree(side, clocks):
    """Each port and cell of the clock tree with its loads, through buffers, inverters and clock gates."""
    tree = {}
    frontier = []
    for clock in clocks:
        if clock not in side.netlist.inputs:
            fail(f"no clock input {clock} in {side.path}")
        frontier.append((f"port {clock}", side.netlist.net(clock)))
    while frontier:
        node, net = frontier.pop()
        loads = sorted(side.loads.get(net, []))
        tree[node] = [f"{instance}/{pin}" for instance, pin in loads]
        for instance, pin in loads:
            if instance == "port" or instance in tree:
                continue
            cell = side.cells[instance]
            through = None
            if (scan_chains.is_buffer(cell) or scan_chains.is_inverter(cell)) and pin == "A":
                through = "Y"
            elif cell.startswith("ICG") and pin == "CLK":
                through = "GCLK"
            if through:
                out = side.netlist.pin(instance, through)
                tree[instance] = []
                if out is not None:
                    frontier.append((instance, out))
    return tree


def compare_clocks(logic, designs, clocks, allowed, report):
    trees = [clock_tree(side, clocks) for side in logic]
    differ = {}
    for node in sorted(trees[0].keys() | trees[1].keys()):
        before, after = trees[0].get(node), trees[1].get(node)
        notes = []
        if before is None or after is None:
            notes.append(f"only in {'B1' if before is None else 'B0'}")
        else:
            if before != after:
                gone, new = sorted(set(before) - set(after)), sorted(set(after) - set(before))
                notes.append(f"{len(gone)} loads gone, {len(new)} new" + (f" ({(new + gone)[0]})" if new or gone else ""))
            if not node.startswith("port "):
                cells = [side.cells[node] for side in logic]
                if cells[0] != cells[1]:
                    notes.append(f"{cells[0]} to {cells[1]}")
                places = [design["components"].get(node, {}).get("place") for design in designs]
                if places[0] != places[1]:
                    notes.append("moved")
        if notes:
            differ[node] = "; ".join(notes)
    unlisted = {node: note for node, note in differ.items() if node not in allowed}
    sinks = [sum(1 for loads in tree.values() for load in loads if load.split("/")[0] not in tree) for tree in trees]
    report.figure("clock tree ports and cells", len(trees[0]), True)
    report.figure("clock tree differences, listed as needed", len(differ) - len(unlisted), True)
    report.figure("clock tree differences, not listed", len(unlisted), not unlisted, "0")
    listing(f"{node}: {note}" for node, note in unlisted.items())
    return {"nodes": [len(tree) for tree in trees], "sinks": sinks, "differ": differ, "unlisted": unlisted}


def segments_of(body):
    return {part.strip() for part in re.split(r" NEW |\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", body) if part.strip()}


def points_of(segments):
    """Corner points of wiring segments, with DEF's * for a repeated coordinate."""
    points = []
    for segment in segments:
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment.split(" RECT ")[0]):
            if x == "*" and last is None or y == "*" and last is None:
                continue
            point = (int(last[0] if x == "*" else x), int(last[1] if y == "*" else y))
            points.append(point)
            last = point
    return points


def make_way_distance(b0_body, b1_body, anchors, dbu):
    """Distance in um from the wiring that the router changed on a net to the nearest anchor (a new
    cell or the wiring of a net whose pins changed), or None if nothing can be located."""
    changed = segments_of(b0_body) ^ segments_of(b1_body)
    points = points_of(changed)
    if not points or not anchors:
        return None
    best = None
    for x, y in points:
        cell = (x // ANCHOR_BUCKET, y // ANCHOR_BUCKET)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for ax, ay in anchors.get((cell[0] + dx, cell[1] + dy), ()):
                    distance = abs(ax - x) + abs(ay - y)
                    if best is None or distance < best:
                        best = distance
    return None if best is None else best / dbu


ANCHOR_BUCKET = 20000
# The router moves wires of neighbouring nets to make way for the routes of changed nets; a moved
# net must lie this close (um, Manhattan, corner to corner) to a new cell or to a changed net's wiring.
MAKE_WAY_UM = 10.0


def compare_nets(paths, cells, designs, allowed, report):
    nets = [read_nets(path) for path in paths]
    changed_cells = {name for name in designs[0]["components"].keys() & designs[1]["components"].keys()
                     if designs[0]["components"][name]["master"] != designs[1]["components"][name]["master"]}
    both = nets[0].keys() & nets[1].keys()
    pins_changed = set()
    rerouted = []
    for name in both:
        (pins, use, wires, _), (pins_b1, use_b1, wires_b1, _) = nets[0][name], nets[1][name]
        if pins != pins_b1 or any(cell in changed_cells for cell, _ in pins_b1):
            pins_changed.add(name)
        if wires != wires_b1 or use != use_b1:
            rerouted.append(name)
    unchanged = sorted(name for name in rerouted if name not in pins_changed)

    # anchors: new and removed cells, and the wiring of nets with changed pins, new nets included
    dbu = designs[1]["dbu"]
    anchors = defaultdict(list)
    for side, name in [(1, name) for name in designs[1]["components"].keys() - designs[0]["components"].keys()] + \
                      [(0, name) for name in designs[0]["components"].keys() - designs[1]["components"].keys()]:
        place = designs[side]["components"][name]["place"]
        if place and not name.startswith(("FILLER", "TAP", "DECAP")):
            anchors[(place[0] // ANCHOR_BUCKET, place[1] // ANCHOR_BUCKET)].append(place[:2])
    for name in pins_changed | (nets[1].keys() - nets[0].keys()):
        for x, y in points_of(segments_of(nets[1][name][3])):
            anchors[(x // ANCHOR_BUCKET, y // ANCHOR_BUCKET)].append((x, y))
    make_way = {}
    far = []
    for name in unchanged:
        distance = make_way_distance(nets[0][name][3], nets[1][name][3], anchors, dbu)
        if distance is not None and distance <= MAKE_WAY_UM:
            make_way[name] = distance
        else:
            far.append(name)
    clock_moved = sorted(name for name in make_way if nets[1][name][1] == "CLOCK")
    unlisted = [name for name in far if name not in allowed]
    new = sorted(nets[1].keys() - nets[0].keys())
    gone = sorted(nets[0].keys() - nets[1].keys())
    unrouted_new = [name for name in new if nets[1][name][2] is None and len(nets[1][name][0]) > 1]
    report.figure("B0 nets", len(nets[0]), True)
    report.figure("nets with changed pins", len(pins_changed), True)
    report.figure("nets routed again", len(rerouted), True)
    report.figure(f"  moved by the router to make way, within {MAKE_WAY_UM:g} um of the change", len(make_way), True)
    report.figure("    farthest from the change, um", f"{max(make_way.values(), default=0):.1f}", True)
    report.figure("    of them clock nets", len(clock_moved), True)
    listing(clock_moved)
    report.figure("  routed again with unchanged pins away from the change, listed", len(far) - len(unlisted), True)
    report.figure("  routed again with unchanged pins away from the change, not listed", len(unlisted),
                  not unlisted, "0")
    listing(unlisted)
    report.figure("nets added", len(new), True)
    report.figure("  added nets of two or more pins without wires", len(unrouted_new), not unrouted_new, "0")
    listing(unrouted_new)
    report.figure("nets removed", len(gone), True)
    return {"counts": (len(nets[0]), len(nets[1])), "pins_changed": len(pins_changed), "rerouted": len(rerouted),
            "unchanged": unchanged, "unlisted": unlisted, "make_way": make_way, "clock_moved": clock_moved,
            "far": far, "new": len(new), "gone": len(gone),
            "unrouted_new": unrouted_new}


def check_claims(path, cells, changed, logic, report):
    """The change list of the ECO, held to what the two netlists and DEFs show."""
    removed, added, reconnected = {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"change list: {error}")
    totals = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        summary = SUMMARY.match(line.strip())
        if summary:
            totals[summary.group(1)] = int(summary.group(2))
            continue
        match = CHANGE.match(line.strip())
        if not match:
            fail(f"unparsed line {number} of {path}: {line}")
        if match.group(2):
            removed[unescape(match.group(2))] = match.group(3)
        elif match.group(4):
            added[unescape(match.group(4))] = (match.group(5), match.group(6))
        else:
            reconnected[f"{unescape(match.group(7))}/{match.group(8)}"] = (unescape(match.group(9)), unescape(match.group(10)))

    b0, b1 = logic
    found_removed = set(cells["removed"])
    found_added = {name: "logic" for name in cells["added"]["logic"]}
    found_added.update({name: "spare" for name in cells["added"]["spare"]})
    found_reconnected = {pin for pin, _, _ in changed["reconnected"]}
    misses = []
    misses += [f"removed {name}: still in B1" for name in sorted(set(removed) - found_removed)]
    misses += [f"removed {name} {master}: {b0.cells.get(name)} in B0" for name, master in sorted(removed.items())
               if name in found_removed and b0.cells.get(name) != master]
    misses += [f"{name}: removed, not listed" for name in sorted(found_removed - set(removed))]
    # repair may size an added cell after the change, so only its function is held to the list
    for name, (master, kind) in sorted(added.items()):
        if found_added.get(name) != kind:
            misses.append(f"added {name} {kind}: found as {found_added.get(name, 'no added ' + kind + ' cell')}")
        elif family(b1.cells.get(name, ""))[0] != family(master)[0]:
            misses.append(f"added {name} {master}: {b1.cells.get(name)} in the netlist")
    misses += [f"{name}: added {kind}, not listed" for name, kind in sorted(found_added.items()) if name not in added]
    for pin, (old, new) in sorted(reconnected.items()):
        instance, key = pin.rsplit("/", 1)
        if pin not in found_reconnected:
            misses.append(f"reconnected {pin}: same source in both netlists")
            continue
        if b0.inputs.get(instance, {}).get(key) != b0.netlist.net(old):
            misses.append(f"reconnected {pin}: on {b0.inputs.get(instance, {}).get(key)} in B0, listed {old}")
        if b1.source(b1.netlist.net(new)) != b1.source(b1.inputs.get(instance, {}).get(key)):
            misses.append(f"reconnected {pin}: {new} does not reach it in B1")
    misses += [f"{pin}: reconnected, not listed" for pin in sorted(found_reconnected - set(reconnected))]
    for label, listed in (("cells added", added), ("cells removed", removed)):
        if label in totals and totals[label] != len(listed):
            misses.append(f"{label} {totals[label]}, but {len(listed)} lines name them")
    report.figure("change list lines", len(removed) + len(added) + len(reconnected), True)
    report.figure("change list claims not borne out", len(misses), not misses, "0")
    listing(misses)
    return {"counts": (len(removed), len(added), len(reconnected)), "misses": misses}


# floorplan and count, by the project's own checks with B0's settings

def start_checks(arguments):
    floorplan = [sys.executable, f"{SCRIPTS}/check_floorplan.py", "--def", arguments.b1, "--setup", arguments.setup,
                 "--reference", arguments.a0] + [f"--moved-macro={name}" for name in arguments.moved_macro]
    count = [sys.executable, f"{SCRIPTS}/placed_cells.py", arguments.b1, "--setup", arguments.setup,
             "--pending", arguments.pending]
    # the floorplan check runs beside the comparison, and the short count after it
    return [("floorplan", launch(floorplan)), ("placed count", count)]


def launch(command):
    return subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def finish_checks(started, spare_flops, report):
    results = {}
    for label, process in started:
        if isinstance(process, list):
            process = launch(process)
        try:
            output, _ = process.communicate(timeout=SUBPROCESS_TIMEOUT)
        except subprocess.TimeoutExpired:
            process.kill()
            output, _ = process.communicate()
            output += f"\ntimed out after {SUBPROCESS_TIMEOUT} s"
        lines = output.splitlines()
        misses = [line for line in lines if line.startswith("MISS")]
        # The floorplan check counts the spare scan flops as flops outside every chain. That count
        # is taken when it equals the spare flops, which the chain comparison has held off the chains.
        spares = [line for line in misses
                  if re.match(rf"MISS\s+scan flops outside every chain\s+{spare_flops}\s", line) and spare_flops]
        misses = [line for line in misses if line not in spares]
        passed = not misses and (process.returncode == 0 or (process.returncode == 1 and spares))
        report.figure(f"{label} check", "pass" if passed else f"exit {process.returncode}", passed, "pass")
        if not passed:
            listing(misses or lines[-5:])
        results[label] = {"lines": lines, "passed": passed, "misses": misses, "spares": spares}
    return results


def floorplan_rows(results, limit):
    rows = []
    wanted = ("utilization  ", "free placement area", "standard-cell area", "M7 tracks free", "M7 tracks kept",
              "shapes inside the kept M7", "die off A0")
    for line in results["floorplan"]["lines"]:
        parts = re.split(r"\s{2,}", line.strip())
        if parts[0] not in ("ok", "MISS") or len(parts) < 3:
            continue
        if parts[0] == "MISS" or any(line.find(word) >= 0 for word in wanted):
            status = "spare flops" if line in results["floorplan"]["spares"] else parts[0]
            rows.append([parts[1], parts[2], parts[3] if len(parts) > 3 else "", status])
    count = next((line.split()[-1] for line in results["placed count"]["lines"] if line.startswith("standard cells ")), "-")
    rows.append(["placed standard cells", count, f"<= {limit}", "ok" if results["placed count"]["passed"] else "MISS"])
    return rows


# report

def names_block(title, names, wrap=True):
    if not names:
        return []
    lines = [f"{title}:", "", ".. code-block:: text", ""]
    if not wrap:
        return lines + [f"   {name}" for name in names] + [""]
    rows = [[]]
    for name in names:
        if rows[-1] and len(", ".join(rows[-1] + [name])) > 105:
            rows.append([])
        rows[-1].append(name)
    return lines + ["   " + ", ".join(row) + ("," if index < len(rows) - 1 else "") for index, row in enumerate(rows)] + [""]


def write_report(path, arguments, designs, cells, pins, changed, removed, spares, chains, clocks, nets, claims,
                 checks, misses):
    b0, b1 = designs
    dbu = b0["dbu"]
    die = lambda design: f"{um(design['die'][2] - design['die'][0], dbu)} x {um(design['die'][3] - design['die'][1], dbu)}"
    lines = [f".. generated by scripts/compare_b1.py (make b1-compare) from {arguments.b0} (B0) and {arguments.b1} (B1), "
             f"{revision_note()}", "",
             "B1 against B0", "=============", "",
             "B1 is held to B0 cell by cell, pin by pin, net by net and chain by chain. B0 cells keep their place "
             "and orientation, and may change only in size or Vt. Cells may be removed only from the fan-in cones "
             "of the pins that the change reconnects, and nets may be routed again only where their pins changed.", ""]
    if misses:
        figures = "figure" if len(misses) == 1 else "figures"
        lines += [f"The comparison misses {len(misses)} {figures}: {'; '.join(miss.strip() for miss in misses)}.", ""]
    else:
        lines += ["Every figure of the comparison meets its rule.", ""]

    counts = [Counter(kind for kind in cells["kinds"][label].values()) for label in ("B0", "B1")]
    lines += table("Outlines", ["revision", "die (um)", "standard cells", "taps and endcaps", "fill and decap", "macros"],
                   [[label, die(design), f"{count['standard']:,}", f"{count['tap']:,}", f"{count['fill']:,}",
                     count["macro"]] for label, design, count in zip(("B0", "B1"), designs, counts)])

    total = counts[0]["standard"]
    added, changes = cells["added"], cells["changes"]
    rows = [["moved (other place or orientation)", len(cells["moved"])],
            ["resized", changes["resized"]],
            ["Vt-swapped", changes["Vt-swapped"]],
            ["resized and Vt-swapped", changes["resized and Vt-swapped"]],
            ["other function or kind under the B0 name", len(cells["other_function"])],
            ["removed, in the cones of reconnected pins", len(cells["removed"]) - len(removed["outside"])],
            ["removed elsewhere", len(removed["outside"])],
            [f"added, changed logic ({LOGIC_PREFIX}*)", len(added["logic"])],
            [f"added, spare cells ({SPARE_PREFIX}*)", len(added["spare"])],
            ["added, repair buffers and inverters", len(added["repair"])],
            ["added, taps and endcaps", len(added["taps"])],
            ["added, of no known kind", len(added["other"])],
            ["unplaced in B1", len(cells["unplaced"])]]
    lines += table(f"Cells of B1 against the {total:,} standard cells of B0", ["change", "cells", "share of B0"],
                   [[label, f"{count:,}", share(count, total)] for label, count in rows])

    for title, rows in (("Pins reconnected by the change, from the B0 source to the B1 source", changed["expected"]),
                        ("Pins reconnected elsewhere", changed["unexpected"])):
        lines += names_block(title, [f"{pin}: {describe(before)} to {describe(after)}" for pin, before, after in rows],
                             wrap=False)
    lines += [f"The B0 cones of the reconnected pins hold {len(changed['cones'][0]):,} cells and the B1 cones "
              f"{len(changed['cones'][1]):,}.", ""]
    lines += names_block("Cells removed", [f"{name} ({b0['components'][name]['master']})" for name in cells["removed"]])
    lines += names_block("Changed logic added", [f"{name} ({b1['components'][name]['master']})" for name in added["logic"]])
    lines += names_block("Spare cells added", [f"{name} ({b1['components'][name]['master']})" for name in added["spare"]])

    lines += table("Nets", ["figure", "count"],
                   [["B0 nets", f"{nets['counts'][0]:,}"], ["B1 nets", f"{nets['counts'][1]:,}"],
                    ["nets with changed pins", f"{nets['pins_changed']:,}"], ["nets routed again", f"{nets['rerouted']:,}"],
                    [f"moved by the router to make way (within {MAKE_WAY_UM:g} um)", len(nets["make_way"])],
                    ["of them clock nets", len(nets["clock_moved"])],
                    ["routed again away from the change, listed", len(nets["far"]) - len(nets["unlisted"])],
                    ["routed again away from the change, not listed", len(nets["unlisted"])],
                    ["nets added", f"{nets['new']:,}"], ["nets removed", f"{nets['gone']:,}"]])
    lines += names_block("Clock nets whose wires the router moved to make way", nets["clock_moved"])
    lines += names_block("Nets routed again with unchanged pins", nets["unchanged"])

    lines += table("Pins, scan and clocks", ["figure", "B0", "B1", "differences"],
                   [["pins (signal and supply)", len(b0["pins"]), len(b1["pins"]), len(pins)],
                    ["flops on the scan chains", f"{chains['flops'][0]:,}", f"{chains['flops'][1]:,}", len(chains["differ"])],
                    ["spare flops, on a chain", "-", f"{spares['flops']}, {len(spares['on_chain'])}", len(spares["on_chain"])],
                    ["clock tree ports and cells", f"{clocks['nodes'][0]:,}", f"{clocks['nodes'][1]:,}",
                     len(clocks["differ"])],
                    ["clock sinks", f"{clocks['sinks'][0]:,}", f"{clocks['sinks'][1]:,}", "-"]])
    if clocks["differ"]:
        lines += table("Clock tree differences", ["port or cell", "difference", "listed"],
                       [[f"``{node}``", note, "no" if node in clocks["unlisted"] else "yes"]
                        for node, note in clocks["differ"].items()])
    if chains["differ"]:
        lines += table("Chains that differ", ["chain", "B0 flops", "B1 flops", "difference"],
                       [[index, before if before is not None else "-", after if after is not None else "-", note]
                        for index, before, after, note in chains["differ"]])
    lines += [f"Each of the {spares['cells']} spare cells must have every input tied and every output open. "
              f"{len(spares['loose'])} inputs are untied and {len(spares['driving'])} outputs loaded, and "
              f"{len(spares['tie_repeaters'])} repeaters of the repair lie on spare tie nets.", ""]

    lines += table("Floorplan and placed count of B1, with B0's settings", ["figure", "B1", "rule", "status"],
                   floorplan_rows(checks, int(arguments.placed_limit)))
    if claims:
        removed_count, added_count, reconnected_count = claims["counts"]
        lines += [f"The change list ({arguments.changes}) names {removed_count} removed cells, {added_count} added "
                  f"cells and {reconnected_count} reconnected pins, and {len(claims['misses'])} of its claims "
                  "differ from what the netlists and DEFs show.", ""]
        lines += names_block("Claims of the change list not borne out", claims["misses"])
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--b0", required=True, help="B0 DEF")
    parser.add_argument("--b1", required=True, help="B1 DEF")
    parser.add_argument("--b0-netlist", required=True)
    parser.add_argument("--b1-netlist", required=True)
    parser.add_argument("--a0", required=True, help="A0 DEF, the reference of the floorplan check as for B0")
    parser.add_argument("--setup", required=True, help="settings of the B0 checks")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items for the placed count")
    parser.add_argument("--changed-pin", action="append", default=[],
                        help="pins that the change may reconnect, as INSTANCE/PIN with * wildcards")
    parser.add_argument("--clock", action="append", default=[], help="clock input, by default core_clk and fabric_clk")
    parser.add_argument("--changes", help="change list of the ECO, held to what the netlists show")
    parser.add_argument("--rerouted-allowed", help="nets that may be routed again with unchanged pins")
    parser.add_argument("--clock-allowed", help="clock tree ports and cells that the change may alter")
    parser.add_argument("--moved-macro", action="append", default=[], help="macro that B0 moved off its A0 place")
    parser.add_argument("--report", help="comparison to write, in reStructuredText")
    arguments = parser.parse_args()

    setup = read_setup(arguments.setup)
    for name in ("macro_masters", "scan_chains", "scan_master_prefix", "scan_chain_limit", "placed_cell_limit"):
        if name not in setup:
            fail(f"{name} is not set in {arguments.setup}")
    arguments.placed_limit = setup["placed_cell_limit"]
    for path in (arguments.b0, arguments.b1, arguments.b0_netlist, arguments.b1_netlist, arguments.a0,
                 arguments.pending) + tuple(path for path in (arguments.changes,) if path):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    patterns = [pin_pattern(text) for text in arguments.changed_pin]
    clocks = arguments.clock or ["core_clk", "fabric_clk"]
    rerouted_allowed = read_list(arguments.rerouted_allowed)
    clock_allowed = read_list(arguments.clock_allowed)

    started = start_checks(arguments)
    report = Report()
    print(f"B0 {arguments.b0}\nB1 {arguments.b1}")
    b0 = read_revision(arguments.b0)
    b1 = read_revision(arguments.b1)
    if b0["dbu"] != b1["dbu"]:
        fail(f"database units differ: {b0['dbu']} in B0, {b1['dbu']} in B1")
    same_die = b0["die"] == b1["die"]
    report.figure("B1 die against B0's", "same" if same_die else " ".join(um(n, b0["dbu"]) for n in b1["die"]),
                  same_die, "same")

    cells = compare_cells(b0, b1, setup, report)
    pins = compare_pins(b0, b1, report)
    stops = set(setup["macro_masters"])
    b0_logic = Logic(arguments.b0_netlist, stops)
    same = os.path.realpath(arguments.b1_netlist) == os.path.realpath(arguments.b0_netlist)
    logic = (b0_logic, b0_logic if same else Logic(arguments.b1_netlist, stops))
    changed = compare_logic(logic, patterns, report)
    removed = check_removed(cells, changed, report)
    check_views((b0, b1), logic, setup, report)
    chains = compare_chains(logic, setup, report)
    spares = check_spares(logic[1], chains["chained"], report)
    clock = compare_clocks(logic, (b0, b1), clocks, clock_allowed, report)
    nets = compare_nets((arguments.b0, arguments.b1), cells, (b0, b1), rerouted_allowed, report)
    claims = None
    if arguments.changes:
        claims = check_claims(arguments.changes, cells, changed, logic, report)
    prefix = setup["scan_master_prefix"]
    spare_scan_flops = sum(1 for name, cell in logic[1].cells.items()
                           if name.startswith(SPARE_PREFIX) and cell.startswith(prefix))
    checks = finish_checks(started, spare_scan_flops, report)

    if arguments.report:
        write_report(arguments.report, arguments, (b0, b1), cells, pins, changed, removed, spares, chains, clock, nets,
                     claims, checks, report.misses)
        print(f"comparison written to {arguments.report}")
    print()
    if report.misses:
        print(f"FAIL: {len(report.misses)} of the figures above miss their target")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
