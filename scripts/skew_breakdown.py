#!/usr/bin/env python3
import argparse
import collections
import heapq
import os
import re
import statistics
import sys

parser = argparse.ArgumentParser(description="flop skew of core_clk by stage, level, net and clock gate")
parser.add_argument("--out", required=True, help="folder of the skew surveys, one subfolder a view")
parser.add_argument("--report", required=True)
parser.add_argument("--routed", action="append", default=[], metavar="VIEW=DEF", help="routed view and its DEF")
parser.add_argument("--tree", action="append", default=[], metavar="VIEW", help="clock-tree stage view")
parser.add_argument("--reference", action="append", default=[], metavar="VIEW",
                    help="tree-stage view that the breakdown compares with (default: every --tree)")
parser.add_argument("--breakdown", help="routed view to break down (default: the last --routed)")
parser.add_argument("--corners", default="SS,FF")
parser.add_argument("--share", type=float, default=1.0, help="percent of flops in the early and late groups")
arguments = parser.parse_args()

CLOCK = "core_clk"
TREE_COLUMNS = "cell master x y level parent input_arrival output_arrival input_slew net fanout wire_cap".split()
SINK_COLUMNS = "sink kind clock x y level parent net arrival late early slew".split()
PATH_COLUMNS = "start end slack launch capture crpr term".split()
PARTS = ["upper wire", "upper cells", "gate wire", "gate", "lower wire", "lower cells", "leaf wire"]


def fail(message):
    sys.exit(f"skew_breakdown: {message}")


def read_table(path, columns, numbers):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path} does not start with the columns {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"unparsed line {number} of {path}: {line}")
        row = dict(zip(columns, fields))
        for name in numbers:
            try:
                row[name] = float(row[name])
            except ValueError:
                fail(f"no number for {name} on line {number} of {path}: {line}")
        rows.append(row)
    return rows


def read_survey(path):
    spreads = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for match in re.finditer(r"^clock (\S+) flops (\d+) min (\S+) mean (\S+) max (\S+) skew (\S+)$", text, re.M):
        spreads[match.group(1)] = [int(match.group(2))] + [float(value) for value in match.groups()[2:]]
    period = re.search(r"^period of core_clk (\S+) ps$", text, re.M)
    if CLOCK not in spreads or not period:
        fail(f"no flop spread or period of {CLOCK} in {path}")
    return spreads, float(period.group(1))


class View:
    def __init__(self, name, corner):
        folder = f"{arguments.out}/{name}"
        self.name = name
        self.spreads, self.period = read_survey(f"{folder}/survey_{corner}.txt")
        self.cells = {row["cell"]: row for row in read_table(f"{folder}/tree_{corner}.tsv", TREE_COLUMNS,
                                                             ["x", "y", "level", "input_arrival", "output_arrival",
                                                              "input_slew", "fanout", "wire_cap"])}
        self.sinks = {row["sink"]: row for row in read_table(f"{folder}/sinks_{corner}.tsv", SINK_COLUMNS,
                                                             ["x", "y", "level", "arrival", "late", "early", "slew"])}
        self.nets = {row["net"]: row["cell"] for row in self.cells.values()}
        self.children = collections.defaultdict(list)
        for cell, row in self.cells.items():
            self.children[row["parent"]].append((cell, row["input_arrival"], row["x"], row["y"]))
        for sink, row in self.sinks.items():
            self.children[row["parent"]].append((sink, row["arrival"], row["x"], row["y"]))
        self.flops = [name for name, row in self.sinks.items() if row["kind"] == "flop" and row["clock"] == CLOCK]
        if not self.flops:
            fail(f"no flops of {CLOCK} in view {name} at {corner}")

    def chain(self, sink):
        cells = []
        parent = self.sinks[sink]["parent"]
        while parent in self.cells:
            cells.append(parent)
            parent = self.cells[parent]["parent"]
        return cells[::-1]

    def stages(self, sink):
        """wire into each cell of the sink's clock path, the cell's own delay, and the leaf wire"""
        result = []
        previous = None
        for cell in self.chain(sink):
            row = self.cells[cell]
            wire = row["input_arrival"] - (previous if previous is not None else 0.0)
            result.append((cell, wire, row["output_arrival"] - row["input_arrival"]))
            previous = row["output_arrival"]
        return result, self.sinks[sink]["arrival"] - previous

    def is_gate(self, cell):
        return self.cells[cell]["master"].startswith("ICG")

    def parts(self, sink):
        stages, leaf = self.stages(sink)
        gate = next((index for index, (cell, _, _) in enumerate(stages) if self.is_gate(cell)), None)
        parts = dict.fromkeys(PARTS, 0.0)
        parts["leaf wire"] = leaf
        for index, (cell, wire, delay) in enumerate(stages):
            if index == 0:
                wire = 0.0
            if gate is None or index < gate:
                parts["upper wire"] += wire
                parts["upper cells"] += delay
            elif index == gate:
                parts["gate wire"] += wire
                parts["gate"] += delay
            else:
                parts["lower wire"] += wire
                parts["lower cells"] += delay
        return parts

    def gate_of(self, sink):
        return next((cell for cell in self.chain(sink) if self.is_gate(cell)), "none")

    def by_net(self, sink):
        """delay of each net on the sink's clock path, with the cell that it drives"""
        stages, leaf = self.stages(sink)
        delays = {}
        for index, (cell, wire, delay) in enumerate(stages):
            parent = self.cells[cell]["parent"]
            net = self.cells[parent]["net"] if parent in self.cells else f"{CLOCK} (port)"
            delays[net] = wire + delay
        delays[self.sinks[sink]["net"] + " (leaf)"] = leaf
        return delays

    def loads(self, net):
        return self.children[self.nets[net]]


def unit(name):
    parts = name.replace("\\", "").split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0].split("/")[0]


def mean(values):
    values = list(values)
    return sum(values) / len(values) if values else 0.0


def spanning_length(points):
    """rectilinear spanning tree over the pins, the shortest that joins them point to point"""
    if len(points) < 2:
        return 0.0
    reached = [False] * len(points)
    distance = [float("inf")] * len(points)
    distance[0] = 0.0
    total = 0.0
    for _ in points:
        index = min((i for i in range(len(points)) if not reached[i]), key=lambda i: distance[i])
        reached[index] = True
        total += distance[index]
        for other in range(len(points)):
            if not reached[other]:
                step = abs(points[index][0] - points[other][0]) + abs(points[index][1] - points[other][1])
                distance[other] = min(distance[other], step)
    return total


def clock_routes(path):
    """layer lengths (um), via count and non-default rule of each clock net of a routed DEF"""
    nets = {}
    units = None
    inside = False
    statement = []
    for line in open(path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(statement)
        statement = []
        if "+ USE CLOCK" not in text:
            continue
        lengths = collections.Counter()
        vias = 0
        routed = text.find("+ ROUTED")
        if routed >= 0:
            for piece in re.split(r"\bNEW\b", text[routed + len("+ ROUTED"):]):
                tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens:
                    continue
                layer = tokens[0]
                last = None
                index = 1
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        close = tokens.index(")", index)
                        values = tokens[index + 1:close]
                        index = close + 1
                        if len(values) < 2:
                            continue
                        x = last[0] if values[0] == "*" else int(values[0])
                        y = last[1] if values[1] == "*" else int(values[1])
                        if last is not None:
                            lengths[layer] += abs(x - last[0]) + abs(y - last[1])
                        last = (x, y)
                    elif token == "RECT":
                        index = tokens.index(")", index) + 1
                    elif token.startswith("+") or token == ";":
                        break
                    else:
                        if token not in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                            vias += 1
                        index += 1
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        nets[text.split()[1]] = {"lengths": {layer: value / units for layer, value in lengths.items()},
                                 "vias": vias, "rule": rule.group(1) if rule else ""}
    if units is None or not nets:
        fail(f"no clock nets in {path}")
    return nets


def spef_nets(path, wanted):
    """resistance, ground and coupling capacitance (fF) of the named nets, and the resistance from
    the driver to each load instance"""
    names = {}
    nets = {}
    current = None
    section = None

    def instance(node):
        name = node.split(":")[0]
        return names.get(name, name).replace("\\", "")

    def finish(net):
        driver = net.pop("driver")
        graph = net.pop("graph")
        reach = {driver: 0.0}
        queue = [(0.0, driver)]
        while queue:
            distance, node = heapq.heappop(queue)
            if distance > reach[node]:
                continue
            for other, value in graph[node]:
                if distance + value < reach.get(other, float("inf")):
                    reach[other] = distance + value
                    heapq.heappush(queue, (distance + value, other))
        net["to"] = {instance(node): reach[node] for node in net.pop("loads") if node in reach}

    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = names.get(key, key).replace("\\", "")
                current = None
                if name in wanted:
                    current = nets[name] = {"res": 0.0, "ground": 0.0, "coupling": 0.0, "driver": None, "loads": [],
                                            "graph": collections.defaultdict(list)}
                continue
            if current is None:
                continue
            fields = line.split()
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                if current["driver"] is None:
                    fail(f"no driver of a clock net in {path}")
                finish(current)
                current = None
                section = None
            elif section == "conn" and fields and fields[0] in ("*I", "*P"):
                drives = (fields[0] == "*I") == (fields[2] == "O")
                if drives:
                    current["driver"] = fields[1]
                else:
                    current["loads"].append(fields[1])
            elif section == "res" and len(fields) == 4:
                value = float(fields[3])
                current["res"] += value
                current["graph"][fields[1]].append((fields[2], value))
                current["graph"][fields[2]].append((fields[1], value))
            elif section == "cap" and len(fields) == 3:
                current["ground"] += float(fields[2]) * 1000
            elif section == "cap" and len(fields) == 4:
                current["coupling"] += float(fields[3]) * 1000
    missing = set(wanted) - set(nets)
    if missing:
        fail(f"{len(missing)} clock nets missing from {path}, for example {sorted(missing)[0]}")
    return nets


def table(lines, header, rows):
    columns = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in columns) for index in range(len(header))]
    for number, row in enumerate(columns):
        lines.append("  ".join(value.rjust(width) if number and re.fullmatch(r"[-+]?[0-9.]+%?", value) else value.ljust(width)
                               for value, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    lines.append("")


routed = {}
for item in arguments.routed:
    name, _, path = item.partition("=")
    if not path:
        fail(f"--routed needs VIEW=DEF, not '{item}'")
    routed[name] = path
if not routed or not arguments.tree:
    fail("give at least one --routed and one --tree view")
focus = arguments.breakdown or list(routed)[-1]
if focus not in routed:
    fail(f"--breakdown {focus} is not a routed view")
references = arguments.reference or arguments.tree
if set(references) - set(arguments.tree):
    fail(f"--reference {' '.join(sorted(set(references) - set(arguments.tree)))} is not a --tree view")
corners = arguments.corners.split(",")
views = list(routed) + arguments.tree
lines = []

# flop skew of every view
data = {corner: {name: View(name, corner) for name in views} for corner in corners}
rows = []
for name in views:
    for corner in corners:
        view = data[corner][name]
        count, low, average, high, spread = view.spreads[CLOCK]
        other = view.spreads.get("fabric_clk")
        rows.append([name, "routed" if name in routed else "tree stage", corner, f"{view.period:.0f}", count,
                     f"{low:.2f}", f"{average:.2f}", f"{high:.2f}", f"{spread:.2f}", f"{other[4]:.2f}" if other else "-"])
lines.append("flop skew of core_clk (ps), rising-edge arrival midway between early and late")
table(lines, ["view", "wires", "corner", "period", "flops", "min", "mean", "max", "spread", "fabric_clk"], rows)

# the tree of each routed view against the stage's
rows = []
for name in routed:
    for reference in references[:1]:
        mine = data[corners[0]][name]
        theirs = data[corners[0]][reference]
        shared = set(mine.cells) & set(theirs.cells)
        moved = [cell for cell in shared if abs(mine.cells[cell]["x"] - theirs.cells[cell]["x"]) > 0.005
                 or abs(mine.cells[cell]["y"] - theirs.cells[cell]["y"]) > 0.005]
        shift = max((abs(mine.cells[cell]["x"] - theirs.cells[cell]["x"]) + abs(mine.cells[cell]["y"] - theirs.cells[cell]["y"])
                     for cell in moved), default=0.0)
        rows.append([name, reference, len(mine.cells), len(set(mine.cells) ^ set(theirs.cells)),
                     sum(mine.cells[cell]["master"] != theirs.cells[cell]["master"] for cell in shared),
                     sum(mine.cells[cell]["parent"] != theirs.cells[cell]["parent"] for cell in shared),
                     sum(mine.sinks[sink]["parent"] != theirs.sinks[sink]["parent"] for sink in set(mine.sinks) & set(theirs.sinks)),
                     len(moved), f"{shift:.2f}"])
lines.append("clock tree of each routed view against the clock-tree stage")
table(lines, ["view", "against", "tree cells", "not in both", "other master", "other parent", "sinks on another net",
              "cells moved", "most moved (um)"], rows)

routes = clock_routes(routed[focus])
clock_nets = {net.replace("\\", "") for net in data[corners[0]][focus].nets}
parasitics = {focus: spef_nets(f"{arguments.out}/{focus}/weevil.spef", clock_nets)}
for name in references:
    parasitics[name] = spef_nets(f"{arguments.out}/{name}/estimate_{corners[0]}.spef", clock_nets)

for corner in corners:
    view = data[corner][focus]
    order = sorted(view.flops, key=lambda sink: view.sinks[sink]["arrival"])
    size = max(1, round(len(order) * arguments.share / 100))
    groups = {"earliest": order[:size], "latest": order[-size:]}
    missing = [sink for sink in view.flops if any(sink not in data[corner][name].sinks for name in references)]
    if missing:
        fail(f"{len(missing)} flops of {focus} not in the tree stage, for example {missing[0]}")

    # per-flop change against each tree-stage view, by level and by part
    for reference in references:
        base = data[corner][reference]
        changes = {}
        for sink in view.flops:
            stages, leaf = view.stages(sink)
            old, old_leaf = base.stages(sink)
            if [cell for cell, _, _ in stages] != [cell for cell, _, _ in old]:
                fail(f"clock path of {sink} differs between {focus} and {reference}")
            change = {"leaf": leaf - old_leaf}
            for level, ((_, wire, delay), (_, old_wire, old_delay)) in enumerate(zip(stages, old), 1):
                change[f"wire {level}"] = wire - old_wire
                change[f"cell {level}"] = delay - old_delay
            changes[sink] = change
        totals = [sum(change.values()) for change in changes.values()]
        total_mean = mean(totals)
        variance = statistics.pvariance(totals)
        keys = sorted({key for change in changes.values() for key in change},
                      key=lambda key: (key == "leaf", int(key.split()[-1]) if key != "leaf" else 0, key.startswith("cell")))
        rows = []
        for key in keys:
            values = [changes[sink].get(key, 0.0) for sink in view.flops]
            average = mean(values)
            share = sum((value - average) * (total - total_mean) for value, total in zip(values, totals)) / len(values)
            cells = {view.sinks[sink]["parent"] if key == "leaf" else view.chain(sink)[int(key.split()[-1]) - 1]
                     for sink in view.flops if key in changes[sink]}
            rows.append([key, len(cells), f"{average:+.2f}", f"{min(values):+.1f}", f"{max(values):+.1f}",
                         f"{100 * share / variance:+.1f}" if variance else "-"])
        lines.append(f"{focus} against {reference} at {corner}: change of each flop's arrival by level, mean "
                     f"{total_mean:+.1f} ps, spread of the change {max(totals) - min(totals):.1f} ps")
        lines.append("wire N is the net into the cell at level N (level 1 is the root buffer), cell N that cell's delay; "
                     "share is the part of the variance of the change that the term carries")
        table(lines, ["term", "cells", "mean (ps)", "least", "most", "share (%)"], rows)

    # early and late flops
    rows = []
    for label, group in groups.items():
        for name in [focus] + references:
            other = data[corner][name]
            parts = [other.parts(sink) for sink in group]
            rows.append([label, name, f"{mean(other.sinks[sink]['arrival'] for sink in group):.1f}"]
                        + [f"{mean(part[key] for part in parts):.1f}" for key in PARTS])
    lines.append(f"the {size} earliest and {size} latest flops of {focus} at {corner}, mean arrival and its parts (ps): "
                 "the tree above the clock gate, the gate and the wire into it, the tree below it, the leaf wire")
    table(lines, ["flops", "view", "arrival"] + PARTS, rows)
    rows = []
    for label, group in groups.items():
        xs = [view.sinks[sink]["x"] for sink in group]
        ys = [view.sinks[sink]["y"] for sink in group]
        units = collections.Counter(unit(sink) for sink in group).most_common(4)
        gates = collections.Counter(view.gate_of(sink).replace("\\", "") for sink in group).most_common(3)
        rows.append([label, f"{min(xs):.0f} to {max(xs):.0f}", f"{mean(xs):.0f}", f"{min(ys):.0f} to {max(ys):.0f}", f"{mean(ys):.0f}",
                     ", ".join(f"{name} {count}" for name, count in units), ", ".join(f"{name} {count}" for name, count in gates)])
    lines.append(f"where they sit (um) and what clocks them")
    table(lines, ["flops", "x", "mean x", "y", "mean y", "units", "clock gates"], rows)

    # nets that move the late and early flops
    for reference in references:
        base = data[corner][reference]
        rows = []
        for label, group in groups.items():
            added = collections.Counter()
            counts = collections.Counter()
            for sink in group:
                now = view.by_net(sink)
                before = base.by_net(sink)
                for net, delay in now.items():
                    added[net] += delay - before[net]
                    counts[net] += 1
            for net, total in sorted(added.items(), key=lambda item: -abs(item[1]))[:6]:
                plain = net.split(" ")[0]
                route = routes.get(plain, {"lengths": {}, "rule": ""})
                rows.append([label, net, counts[net], f"{total / counts[net]:+.1f}", f"{total / len(group):+.1f}",
                             f"{sum(route['lengths'].values()):.0f}", route["rule"] or "-"])
        lines.append(f"nets that add the most to the early and late flops of {focus} against {reference} at {corner}: "
                     "each net's wire and the cell it drives, over the flops it clocks and over the group")
        table(lines, ["flops", "net", "clocks", "per flop (ps)", "per group flop", "routed (um)", "rule"], rows)

    # clock gates
    rows = []
    for name in [focus] + references:
        other = data[corner][name]
        members = collections.defaultdict(list)
        for sink in other.flops:
            members[other.gate_of(sink)].append(other.sinks[sink]["arrival"])
        gated = [mean(values) for gate, values in members.items() if gate != "none"]
        free = members.get("none", [])
        inside = max(max(values) - min(values) for values in members.values())
        delays = [other.cells[gate]["output_arrival"] - other.cells[gate]["input_arrival"] for gate in members if gate != "none"]
        rows.append([name, len(gated), sum(len(values) for gate, values in members.items() if gate != "none"), len(free),
                     f"{min(gated):.1f} to {max(gated):.1f}", f"{min(free):.1f} to {max(free):.1f}" if free else "-",
                     f"{inside:.1f}", f"{mean(delays):.1f}"])
    lines.append(f"clock gates of core_clk at {corner}: mean arrival of each gate's flops, the ungated flops, "
                 "the widest spread behind one gate or among the ungated, and the gates' own delay (ps)")
    table(lines, ["view", "gates", "gated flops", "ungated", "gate means", "ungated arrivals", "widest within", "gate delay"], rows)

# clock nets after routing
first = data[corners[0]][focus]
leaf_nets = {row["net"] for row in first.sinks.values()}
rows = []
for kind in ["trunk", "leaf"]:
    nets = [net for net in first.nets if (net in leaf_nets) == (kind == "leaf")]
    missing = [net for net in nets if net not in routes]
    if missing:
        fail(f"{len(missing)} clock nets of {focus} not in its DEF, for example {missing[0]}")
    layers = collections.Counter()
    for net in nets:
        layers.update(routes[net]["lengths"])
    length = sum(layers.values())
    direct = sum(spanning_length([(first.cells[first.nets[net]]["x"], first.cells[first.nets[net]]["y"])]
                                 + [(x, y) for _, _, x, y in first.loads(net)]) for net in nets)
    totals = {name: [sum(parasitics[name][net.replace("\\", "")][key] for net in nets) for key in ("res", "ground", "coupling")]
              for name in parasitics}
    resistance, ground, coupling = totals[focus]
    rows.append([kind, len(nets), sum(1 for net in nets if routes[net]["rule"]), f"{length:.0f}", f"{length / direct:.2f}",
                 " ".join(f"{layer} {100 * value / length:.0f}%" for layer, value in sorted(layers.items()) if value >= 0.005 * length),
                 f"{sum(routes[net]['vias'] for net in nets) / len(nets):.0f}", f"{100 * coupling / (ground + coupling):.0f}%"]
                + [f"{totals[name][0] / 1000:.0f}" for name in parasitics]
                + [f"{totals[name][1] + totals[name][2]:.0f}" for name in parasitics])
lines.append(f"clock nets of {focus}: trunk nets drive tree cells, leaf nets drive flops or macros. Routed length against "
             "a spanning tree over the pins, layers, vias a net, the coupling share of the extracted capacitance, and the "
             "wire resistance and capacitance of the extraction and of each tree-stage estimate")
table(lines, ["nets", "count", "with a rule", "routed (um)", "to spanning", "layers", "vias", "coupling"]
      + [f"kohm {name}" for name in parasitics] + [f"fF {name}" for name in parasitics], rows)

# trunk nets whose wire delay grew most
for corner in corners:
    view = data[corner][focus]
    growth = []
    for net, driver in view.nets.items():
        if net in leaf_nets:
            continue
        worst = {}
        for name in [focus] + references:
            other = data[corner][name]
            start = other.cells[driver]["output_arrival"]
            worst[name] = max(arrival - start for _, arrival, _, _ in other.loads(net))
        loads = view.loads(net)
        latest = max(loads, key=lambda load: load[1])
        target = latest[0].replace("\\", "").rsplit("/", 1)[0] if latest[0] in view.sinks else latest[0].replace("\\", "")
        plain = net.replace("\\", "")
        route = routes[net]
        direct = spanning_length([(view.cells[driver]["x"], view.cells[driver]["y"])] + [(x, y) for _, _, x, y in loads])
        reach = abs(latest[2] - view.cells[driver]["x"]) + abs(latest[3] - view.cells[driver]["y"])
        growth.append([worst[focus] - worst[references[-1]], net, int(view.cells[driver]["level"]), len(loads),
                       f"{view.cells[driver]['x']:.0f},{view.cells[driver]['y']:.0f}", f"{direct:.0f}",
                       f"{sum(route['lengths'].values()):.0f}",
                       " ".join(f"{layer} {value:.0f}" for layer, value in sorted(route["lengths"].items()) if value >= 1),
                       route["rule"] or "-", f"{reach:.0f}"]
                      + [f"{parasitics[name][plain]['ground'] + parasitics[name][plain]['coupling']:.1f}" for name in parasitics]
                      + [f"{parasitics[name][plain]['to'].get(target, float('nan')):.0f}" for name in parasitics]
                      + [f"{worst[name]:.1f}" for name in [focus] + references])
    growth.sort(key=lambda row: -row[0])
    grown = [row for row in growth if row[0] > 5.0]
    places = [tuple(float(value) for value in row[4].split(",")) for row in grown]
    if places:
        lines.append(f"trunk nets of {focus} at {corner} whose wire delay grew by more than 5 ps against {references[-1]}: "
                     f"{len(grown)} of {len(growth)}, drivers at x {min(x for x, _ in places):.0f} to {max(x for x, _ in places):.0f} "
                     f"and y {min(y for _, y in places):.0f} to {max(y for _, y in places):.0f} um")
    lines.append(f"trunk nets of {focus} at {corner} whose wire delay to their latest load grew most against "
                 f"{references[-1]}: the driver's level and place, spanning and routed length and the distance to that "
                 "load (um), wire capacitance (fF), resistance from the driver to that load (ohm) and wire delay (ps)")
    table(lines, ["net", "level", "loads", "driver at", "spanning", "routed", "layers (um)", "rule", "reach"]
          + [f"fF {name}" for name in parasitics] + [f"ohm {name}" for name in parasitics]
          + [f"wire {name}" for name in [focus] + references], [row[1:] for row in growth[:12]])

# clock terms of the worst setup paths, routed against the tree stage, at the slow corner
for corner in corners[:1]:
    for name in routed:
        path = f"{arguments.out}/{name}/paths_{corner}.tsv"
        worst = read_table(path, PATH_COLUMNS, ["slack", "capture", "crpr"])
        stages = []
        for reference in arguments.tree:
            pairs_path = f"{arguments.out}/{reference}/pairs_{corner}.tsv"
            if not os.path.exists(pairs_path):
                continue
            pairs = read_table(pairs_path, PATH_COLUMNS, [])
            if [(row["start"], row["end"]) for row in pairs] == [(row["start"], row["end"]) for row in worst]:
                stages.append((reference, pairs))
        if not stages:
            continue
        rows = []
        for index, row in enumerate(worst):
            line = [row["start"].replace("\\", ""), row["end"].replace("\\", ""), f"{row['slack']:.1f}", row["launch"],
                    f"{row['capture']:.1f}", f"{row['crpr']:.1f}", row["term"]]
            for reference, pairs in stages:
                other = pairs[index]["term"]
                line.append(other)
                numbers = [re.fullmatch(r"-?[0-9.]+", value) for value in (row["term"], other)]
                line.append(f"{float(other) - float(row['term']):+.1f}" if all(numbers) else "-")
            rows.append(line)
        lines.append(f"worst setup endpoints of {name} at {corner} ({data[corner][name].period:.0f} ps): launch latency (late), "
                     "capture latency (early) and the pessimism given back (crpr), in ps; term is capture - launch + crpr, "
                     "and cost is the term at the tree stage less the routed term")
        header = ["start", "end", "slack", "launch", "capture", "crpr", "term"]
        for reference, _ in stages:
            header += [f"term {reference}", f"cost {reference}"]
        table(lines, header, rows)

open(arguments.report, "w").write("\n".join(lines))
print(f"skew_breakdown: {arguments.report}, {len(views)} views at {', '.join(corners)}, broken down on {focus}")
