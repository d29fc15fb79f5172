#!/usr/bin/env python3
"""Hold B2 to the routed B1: cells, pins, nets and their wires by layer, clock wires, masks, chains,
spares, clock spread and macro clock leads."""

import argparse
import os
import re
import sys
from collections import defaultdict

from check_floorplan import Report
from compare_b1 import listing, read_nets, segments_of
from compare_fast import read_chain_table, read_survey
from compare_revisions import read_revision, revision_note, table

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CLOCKS = ("core_clk", "fabric_clk")
# the bound on a change of the flops' clock spread and of each macro clock pin's lead, in ps
CLOCK_CHANGE_LIMIT = 2.0
LOW_LAYERS = ("M1", "M2", "M3", "M4")
SEGMENT = re.compile(r"^(M\d) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
VIA = re.compile(r"^(M\d) \( (-?\d+) (-?\d+) \) (\S+)$")


def fail(message):
    sys.exit(f"compare_b2: {message}")


def wire_by_layer(body, dbu):
    """Wire length in um and via count of a net's wiring, by layer."""
    lengths = defaultdict(float)
    for part in segments_of(body):
        segment = SEGMENT.match(part)
        via = VIA.match(part)
        if segment:
            layer, x, y, x2, y2 = segment.groups()
            x2 = x if x2 == "*" else x2
            y2 = y if y2 == "*" else y2
            lengths[layer] += (abs(int(x2) - int(x)) + abs(int(y2) - int(y))) / dbu
        elif via and " RECT " not in part:
            lengths[via.group(4)] += 1
    return lengths


def layer_names(lyp):
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)@", open(lyp).read()):
        words = name.split()
        if "drawing" in words[1:]:
            names[source.strip()] = words[words.index("drawing") - 1]
    if not names:
        fail(f"no drawing layers in {lyp}")
    return names


def compare_masks(paths, lyp, report):
    """Layers that differ between two GDS files of one top cell, shape by shape."""
    import klayout.db as db

    names = layer_names(lyp)
    layouts = []
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.top_cell() for layout in layouts]

    # cell instances, vias among them, by cell name and place
    instances = []
    via_layers = {}
    for layout, top in zip(layouts, tops):
        found = defaultdict(set)
        for instance in top.each_inst():
            cell = instance.cell
            found[cell.name].add(str(instance.cplx_trans))
            if cell.name.startswith("VIA_") and cell.name not in via_layers:
                via_layers[cell.name] = {f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
                                         for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
        instances.append(found)
    differing = defaultdict(set)
    cells_changed = []
    for name in sorted(instances[0].keys() | instances[1].keys()):
        if instances[0].get(name, set()) == instances[1].get(name, set()):
            continue
        if name in via_layers:
            for layer in via_layers[name]:
                differing[layer].add(f"via {name}")
        else:
            cells_changed.append(name)

    # shapes of the top cell, layer by layer
    keys = set()
    for layout in layouts:
        keys |= {f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}" for index in layout.layer_indexes()}
    for key in sorted(keys):
        layer, datatype = (int(value) for value in key.split("/"))
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region(top.shapes(index)) if index is not None else db.Region())
        if not (regions[0] ^ regions[1]).is_empty():
            differing[key].add("wires")
    rows = [[names.get(key, key), key, ", ".join(sorted(why))] for key, why in
            sorted(differing.items(), key=lambda item: tuple(int(v) for v in item[0].split("/")))]
    upper = [row[0] for row in rows if row[0] not in LOW_LAYERS + ("V1", "V2", "V3")]
    report.figure("cells of the GDS placed otherwise than in B1", len(cells_changed), not cells_changed, "0")
    listing(cells_changed)
    report.figure("mask layers that differ from B1", ", ".join(row[0] for row in rows) or "none", True)
    report.figure("  of them above M4", ", ".join(upper) or "none", not upper, "none")
    return {"rows": rows, "upper": upper, "cells": cells_changed}


def compare_cells(designs, report):
    b1, b2 = (design["components"] for design in designs)
    added = sorted(b2.keys() - b1.keys())
    removed = sorted(b1.keys() - b2.keys())
    changed = sorted(name for name in b1.keys() & b2.keys() if b1[name] != b2[name])
    report.figure("B1 cells", f"{len(b1):,}", True)
    report.figure("cells added, removed, or off B1's master or place", len(added) + len(removed) + len(changed),
                  not (added or removed or changed), "0")
    listing(added + removed + changed)
    pins_changed = sorted(name for name in designs[0]["pins"].keys() | designs[1]["pins"].keys()
                          if designs[0]["pins"].get(name) != designs[1]["pins"].get(name))
    report.figure("pins off their B1 shape", len(pins_changed), not pins_changed, "0")
    listing(pins_changed)
    return {"cells": len(b1), "added": added, "removed": removed, "changed": changed, "pins": pins_changed}


def read_changed(path):
    kinds = {}
    for line in open(path).read().splitlines():
        words = line.split()
        if len(words) != 2 or words[0] not in ("routed", "tapped"):
            fail(f"unparsed line in {path}: {line}")
        kinds[words[1].replace("\\", "")] = words[0]
    return kinds


def compare_nets(paths, changed, dbu, report):
    nets = [read_nets(path) for path in paths]
    b1, b2 = nets
    touched = sorted(name for name in b1.keys() & b2.keys() if b1[name][:3] != b2[name][:3])
    new = sorted(b2.keys() - b1.keys())
    gone = sorted(b1.keys() - b2.keys())
    routed = sorted(name for name, kind in changed.items() if kind == "routed")
    tapped = sorted(name for name, kind in changed.items() if kind == "tapped")
    others = [name for name in touched if name not in changed]
    clocks = sorted(name for name in touched + gone if b1[name][1] == "CLOCK")
    unwired = sorted(name for name in new + touched if b2.get(name) and b2[name][2] is None and len(b2[name][0]) > 1)

    # a tapped net keeps every B1 wire and via, and gains a branch
    lost = []
    for name in tapped:
        if name in b1 and name in b2 and not segments_of(b1[name][3]) <= segments_of(b2[name][3]):
            lost.append(name)

    layers = defaultdict(lambda: [0.0, 0.0])
    per_net = {}
    for name in sorted(set(touched) | set(new)):
        before = wire_by_layer(b1[name][3], dbu) if name in b1 else {}
        after = wire_by_layer(b2[name][3], dbu)
        per_net[name] = (before, after)
        for layer in set(before) | set(after):
            layers[layer][0] += before.get(layer, 0)
            layers[layer][1] += after.get(layer, 0)
    other_layers = sorted({layer for name in others for layer in
                           set(per_net[name][0]) | set(per_net[name][1])})
    upper = sorted({layer for name in touched + new for layer in per_net[name][1]
                    if layer not in LOW_LAYERS and not re.match(r"VIA[123]\d$", layer)
                    and per_net[name][1].get(layer) != per_net[name][0].get(layer)})

    report.figure("B1 nets", f"{len(b1):,}", True)
    report.figure("nets with changed pins or wires", len(touched) + len(new), True)
    report.figure("  routed again, of the edit list", len(routed), True)
    report.figure("  tapped with a branch, of the edit list", len(tapped), True)
    report.figure("  tapped nets that lost a B1 wire", len(lost), not lost, "0")
    listing(lost)
    report.figure("  new nets", len(new), True)
    report.figure("  changed but not in the edit list", len(others), not others, "0")
    listing(others)
    report.figure("  of them on layers", ", ".join(other_layers) or "none", True)
    report.figure("clock nets with a wire moved", len(clocks), not clocks, "0")
    listing(clocks)
    report.figure("nets removed", len(gone), not gone, "0")
    report.figure("changed nets of two or more pins without wires", len(unwired), not unwired, "0")
    listing(unwired)
    report.figure("layers above M4 on which wires changed", ", ".join(upper) or "none", not upper, "none")
    missing = sorted(name for name in changed if name not in touched and name not in new)
    report.figure("nets of the edit list left as in B1", len(missing), not missing, "0")
    listing(missing)
    return {"touched": touched, "new": new, "routed": routed, "tapped": tapped, "others": others, "clocks": clocks,
            "layers": layers, "per_net": per_net, "lost": lost, "upper": upper}


def compare_chains(paths, report):
    chains = [read_chain_table(path) for path in paths]
    differ = sorted(index for index in chains[0].keys() | chains[1].keys()
                    if chains[0].get(index) != chains[1].get(index))
    report.figure("scan chains", f"{len(chains[1])} of {len(chains[0])}", len(chains[0]) == len(chains[1]))
    report.figure("chains that differ from B1's", len(differ), not differ, "0")
    return {"count": len(chains[1]), "differ": differ, "flops": sum(len(c["flops"]) for c in chains[1].values())}


def compare_spares(path, def_nets, report):
    """Spare cells taken by the edits, by module, from the plan report, and those left."""
    used = {}
    for line in open(path).read().splitlines():
        words = line.split()
        if len(words) == 6 and words[1].startswith("spare_"):
            used[words[1]] = (words[0], words[2])
    if not used:
        fail(f"no spare gates in {path}")
    modules = defaultdict(lambda: [0, 0])
    spares = set()
    for name, (pins, *_rest) in def_nets.items():
        for cell, pin in pins:
            match = re.match(r"^(spare_\d+)_(\d+)$", cell)
            if match and match.group(2) != "0":
                spares.add(cell)
    for cell in spares:
        module = cell.rsplit("_", 1)[0]
        modules[module][0] += 1
        if cell in used:
            modules[module][1] += 1
    unknown = sorted(cell for cell in used if cell not in spares)
    report.figure("spare gates taken", len(used), not unknown)
    listing(unknown)
    report.figure("spare gates left", len(spares) - len(used), True)
    report.figure("modules drawn on", sum(1 for count in modules.values() if count[1]), True)
    return {"used": used, "modules": modules, "left": len(spares) - len(used)}


def read_surveys(folders, report):
    surveys = {}
    faults = []
    for label, folder in zip(("B1", "B2"), folders):
        for corner in CORNERS:
            for mode in MODES:
                path = os.path.join(folder, f"survey_{corner}_{mode}.txt")
                survey, found = read_survey(path, corner, mode)
                faults += found
                if survey and not found:
                    surveys[(label, corner, mode)] = survey
    total = 2 * len(CORNERS) * len(MODES)
    report.figure("surveys read", f"{len(surveys)} of {total}", not faults and len(surveys) == total, str(total))
    listing(faults)
    return surveys


def check_clocks(surveys, report):
    skew_rows, lead_rows = [], []
    moved = []
    for corner in ("SS", "FF"):
        for mode in MODES:
            sides = [surveys.get((label, corner, mode)) for label in ("B1", "B2")]
            if None in sides:
                moved.append(f"{corner} {mode}: no survey")
                continue
            for clock in CLOCKS:
                values = [side["clocks"].get(clock) for side in sides]
                if None in values or values[0]["skew"] is None or values[1]["skew"] is None:
                    moved.append(f"{clock} at {corner} ({mode}): not read")
                    continue
                change = values[1]["skew"] - values[0]["skew"]
                skew_rows.append([clock, corner, mode, values[1]["flops"], f"{values[0]['skew']:.2f}",
                                  f"{values[1]['skew']:.2f}", f"{change:+.2f}"])
                if abs(change) > CLOCK_CHANGE_LIMIT:
                    moved.append(f"{clock} spread at {corner} ({mode}) {change:+.2f} ps")
            leads = [side["macros"] for side in sides]
            changes = []
            for pin in leads[0].keys() | leads[1].keys():
                if pin not in leads[0] or pin not in leads[1]:
                    moved.append(f"macro clock pin {pin[1]} at {corner} ({mode}) in one survey only")
                    continue
                changes.append((leads[1][pin][1] - leads[0][pin][1], pin))
            if changes and mode == "func":
                worst = max(changes, key=lambda item: abs(item[0]))
                lead_rows.append([corner, len(changes), f"{min(l[1] for l in leads[1].values()):.2f}",
                                  f"{max(l[1] for l in leads[1].values()):.2f}", f"{worst[0]:+.2f}"])
            moved += [f"macro clock pin {pin[1]} at {corner} ({mode}) {change:+.2f} ps" for change, pin in changes
                      if abs(change) > CLOCK_CHANGE_LIMIT]
    report.figure(f"clock spread or macro lead moved over {CLOCK_CHANGE_LIMIT:g} ps", len(moved), not moved, "0")
    listing(moved)
    return {"skew": skew_rows, "leads": lead_rows, "moved": moved}


def slack_rows(surveys):
    rows = []
    for corner in CORNERS:
        for mode in MODES:
            for check, label in (("max", "setup"), ("min", "hold")):
                values = []
                for side in ("B1", "B2"):
                    survey = surveys.get((side, corner, mode))
                    worst = None
                    if survey:
                        found = [value[0] for key, value in survey["slack"].items()
                                 if key[2] == check and value[0] is not None]
                        worst = min(found) if found else None
                    values.append(worst)
                rows.append([corner, mode, label] + [f"{value:+.1f}" if value is not None else "-" for value in values])
    return rows


def write_report(path, arguments, cells, nets, masks, chains, spares, clocks, surveys, report):
    lines = ["B2 against B1", "=============", "",
             f".. generated by scripts/compare_b2.py (make b2-compare) at {revision_note()}", "",
             f"B2 is held to the routed B1 layout ({arguments.b1_def}). It passes when every item below is "
             + ("met." if not report.misses else f"met, and it fails on: {', '.join(report.misses)}."), ""]
    lines += table("Cells, pins and chains", ["item", "B2"], [
        ["B1 cells", f"{cells['cells']:,}"],
        ["added, removed, or off master or place", len(cells["added"]) + len(cells["removed"]) + len(cells["changed"])],
        ["pins off their B1 shape", len(cells["pins"])],
        ["scan chains, flops", f"{chains['count']}, {chains['flops']:,}"],
        ["chains that differ from B1's", len(chains["differ"])]])
    module_rows = [[module, count[1], count[0] - count[1]] for module, count in
                   sorted(spares["modules"].items(), key=lambda item: int(item[0].split("_")[1])) if count[1]]
    lines += [f"The edits take {len(spares['used'])} spare gates and leave {spares['left']} (the spare flops and ties "
              "apart). The spare map is written again in the integration notes' spare map.", ""]
    lines += table("Spare gates by module", ["module", "taken", "left"], module_rows)
    lines += table("Spare gates taken", ["gate", "spare", "master"],
                   [[gate, spare, master.split("_ASAP7")[0]] for spare, (gate, master) in sorted(spares["used"].items())])
    lines += [f"Nets with changed pins or wires: {len(nets['touched']) + len(nets['new'])}, of which "
              f"{len(nets['routed'])} are routed again on M1 to M4 and {len(nets['tapped'])} keep their B1 wires "
              f"with a branch ({', '.join(nets['tapped']) or 'none'}). Other nets that the router touched: "
              f"{len(nets['others'])}. Clock nets with a wire moved: {len(nets['clocks'])}.", ""]
    layer_rows = []
    for layer in sorted(nets["layers"], key=lambda name: (not name.startswith("M"), name)):
        before, after = nets["layers"][layer]
        unit = "um" if layer.startswith("M") else "vias"
        layer_rows.append([layer, unit, f"{before:.1f}" if unit == "um" else int(before),
                           f"{after:.1f}" if unit == "um" else int(after),
                           f"{after - before:+.1f}" if unit == "um" else f"{int(after - before):+d}"])
    lines += table("Wire of the changed nets by layer", ["layer", "unit", "B1", "B2", "added"], layer_rows)
    net_rows = []
    for name in sorted(nets["per_net"]):
        before, after = nets["per_net"][name]
        metal = sorted(layer for layer in set(before) | set(after) if layer.startswith("M"))
        added = sum(after.get(layer, 0) - before.get(layer, 0) for layer in metal)
        net_rows.append([name, "tapped" if name in nets["tapped"] else "routed", f"{sum(before.get(l, 0) for l in metal):.1f}",
                         f"{sum(after.get(l, 0) for l in metal):.1f}", f"{added:+.1f}",
                         " ".join(f"{layer} {after.get(layer, 0) - before.get(layer, 0):+.1f}" for layer in metal)])
    lines += table("Wire of each changed net (um)", ["net", "kind", "B1", "B2", "added", "by layer"], net_rows)
    lines += ["The masks that B2 needs are the layers whose shapes differ between B1's and B2's GDS, compared "
              "layer by layer on the top cell's wires and via placements, with every cell placement equal: "
              f"{', '.join(row[0] for row in masks['rows']) or 'none'}.", ""]
    lines += table("Mask layers that differ from B1", ["layer", "GDS layer", "what differs"], masks["rows"])
    lines += table("Flop clock spread (ps)", ["clock", "corner", "mode", "flops", "B1", "B2", "change"], clocks["skew"])
    lines += table("Macro clock pins' lead on the flops' mean, func (ps)",
                   ["corner", "pins", "least lead", "greatest lead", "largest change from B1"], clocks["leads"])
    lines += table("Worst slack on sign-off's extraction (ps)", ["corner", "mode", "check", "B1", "B2"],
                   slack_rows(surveys))
    with open(path, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--b1-def", required=True)
    parser.add_argument("--b2-def", required=True)
    parser.add_argument("--b1-gds", required=True)
    parser.add_argument("--b2-gds", required=True)
    parser.add_argument("--lyp", required=True, help="KLayout layer properties, for the layer names")
    parser.add_argument("--b1-chains", required=True)
    parser.add_argument("--b2-chains", required=True)
    parser.add_argument("--b1-surveys", required=True, help="folder of B1's surveys")
    parser.add_argument("--b2-surveys", required=True, help="folder of B2's surveys")
    parser.add_argument("--nets", required=True, help="changed nets of the patch stage")
    parser.add_argument("--plan", required=True, help="plan report with the spare gates taken")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    report = Report()
    designs = [read_revision(arguments.b1_def), read_revision(arguments.b2_def)]
    cells = compare_cells(designs, report)
    nets = compare_nets([arguments.b1_def, arguments.b2_def], read_changed(arguments.nets), designs[0]["dbu"], report)
    chains = compare_chains([arguments.b1_chains, arguments.b2_chains], report)
    spares = compare_spares(arguments.plan, read_nets(arguments.b2_def), report)
    masks = compare_masks([arguments.b1_gds, arguments.b2_gds], arguments.lyp, report)
    surveys = read_surveys([arguments.b1_surveys, arguments.b2_surveys], report)
    clocks = check_clocks(surveys, report)
    write_report(arguments.out, arguments, cells, nets, masks, chains, spares, clocks, surveys, report)
    if report.misses:
        print(f"compare_b2: FAIL on {len(report.misses)} items, report in {arguments.out}")
        return 1
    print(f"compare_b2: PASS, report in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
