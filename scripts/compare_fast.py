#!/usr/bin/env python3
"""Hold the fast grade of B1 to the routed B1: cells, nets, pins, chains, spares, clock tree, timing and power."""

import argparse
import hashlib
import json
import os
import re
import sys
import types
from collections import Counter, defaultdict

import scan_chains
from check_floorplan import Report, read_setup, unescape
from compare_b1 import (ANCHOR_BUCKET, MAKE_WAY_UM, SEQUENTIAL, finish_checks, floorplan_rows, listing,
                        make_way_distance, names_block, points_of, read_nets, segments_of, start_checks)
from compare_revisions import family, is_repeater, kind_of, read_revision, revision_note, share, table, um

CORNERS = ("SS", "FF")
MODES = ("func", "shift")
CLOCKS = ("core_clk", "fabric_clk")
# the plan's bound on the change of each macro clock pin's lead on the flops, in ps
LEAD_CHANGE_LIMIT = 2.0
SKEW_CHANGE_LIMIT = 2.0
WORST_LISTED = 5
SUPPLY_NETS = ("VDD", "VSS")

SLACK_HEADER = re.compile(r"^clock\s+corner\s+check\s+WNS \(ps\)\s+TNS \(ps\)\s+ends$")
SLACK_ROW = re.compile(r"^(\w+)\s+(\w+)\s+(max|min)\s+(-?\d+\.\d+|none)\s+(-?\d+\.\d+|none)\s+(\d+)$")
MODE_LINE = re.compile(r"^mode (\w+), corner (\w+), drivers without parasitics (\d+)$")
NUMBER = r"(-?\d+(?:\.\d+)?)"
CLOCK_LINE = re.compile(rf"^clock (\S+) flops (\d+)(?: min {NUMBER} mean {NUMBER} max {NUMBER} skew {NUMBER})?$")
MACRO_LINE = re.compile(rf"^macro_clock (\S+) (\S+) arrival {NUMBER} lead {NUMBER}$")
HOLD_LINE = re.compile(rf"^launch_hold (\S+) (?:none|{NUMBER} (\S+))$")
HOLD_COUNT = re.compile(r"^launch_hold_registers (\d+) of (\d+) listed cells$")

CHANGE_LINE = re.compile(r"^(swapped|resized|moved) (\S+) (\S+) (\S+)$|^added (\S+) - (\S+)$|^removed (\S+) (\S+)$")
CHANGE_TOTAL = re.compile(r"^cells (Vt-swapped|resized|added|removed) (\d+)$|^cells moved (\d+) of (\d+) standard cells$")
CHANGE_NOTE = re.compile(r"^(setup margin .*|nets rerouted \d+|router markers \d+|step .*)$")
TOTAL_KIND = {"Vt-swapped": "swapped", "resized": "resized", "added": "added", "removed": "removed"}


def fail(message):
    sys.exit(f"compare_fast: {message}")


def where(place, dbu):
    return f"{um(place[0], dbu)} {um(place[1], dbu)} {place[2]}" if place else "unplaced"


def read_frame(path):
    """Digests of what lies outside the components, pins and nets: the head (die, rows, tracks,
    vias), the routing blockages and the supply nets."""
    digests = {"head": hashlib.blake2b(digest_size=12)}
    section = "head"
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section in ("head", None) and words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                section = words[0]
                if section in ("BLOCKAGES", "SPECIALNETS"):
                    digests[section] = hashlib.blake2b(digest_size=12)
            if section in digests:
                digests[section].update(line.strip().encode() + b"\n")
            if words[0] == "END" and words[1:2] == [section]:
                section = None
    return {name: digests[name].hexdigest() if name in digests else None for name in ("head", "BLOCKAGES", "SPECIALNETS")}


# cells

def compare_cells(designs, setup, move_limit, report):
    b1, fast = designs
    dbu = b1["dbu"]
    kinds = [{name: kind_of(component["master"], setup) for name, component in design["components"].items()}
             for design in designs]
    standard = [{name for name, kind in side.items() if kind == "standard"} for side in kinds]
    total = len(standard[0])
    if not total:
        fail(f"no standard cells in {b1['path']}")

    both = standard[0] & standard[1]
    moved = sorted(name for name in both if b1["components"][name]["place"] != fast["components"][name]["place"])
    distances = []
    for name in moved:
        before, after = b1["components"][name]["place"], fast["components"][name]["place"]
        if before and after:
            distances.append((abs(after[0] - before[0]) + abs(after[1] - before[1])) / dbu)
    resized, swapped, other_function = [], [], []
    for name in sorted(both):
        before, after = b1["components"][name]["master"], fast["components"][name]["master"]
        if before == after:
            continue
        (function, drive, vt), (function_fast, drive_fast, vt_fast) = family(before), family(after)
        if function != function_fast or not vt or not vt_fast:
            other_function.append(f"{name}: {before} to {after}")
        elif drive != drive_fast:
            resized.append(name)
        else:
            swapped.append(name)
    swapped_registers = sorted(name for name in swapped if fast["components"][name]["master"].startswith(SEQUENTIAL))

    kept = {name for name, kind in kinds[0].items() if kind != "fill"}
    added = defaultdict(list)
    for name, component in sorted(fast["components"].items()):
        kind = kinds[1][name]
        if kind == "fill" or name in kept:
            continue
        function = family(component["master"])[0]
        if kind != "standard":
            added["other"].append(f"{name} {component['master']}")
        elif function.startswith(("BUF", "HB")):
            added["buffers"].append(name)
        elif function.startswith(("INV", "CKINVDC")):
            added["inverters"].append(name)
        else:
            added["other"].append(f"{name} {component['master']}")
    removed = sorted(kept - fast["components"].keys())
    removed_logic = [f"{name} {b1['components'][name]['master']}" for name in removed
                     if kinds[0][name] != "standard" or not is_repeater(b1["components"][name]["master"])]
    other_kind = sorted(f"{name}: {b1['components'][name]['master']} to {fast['components'][name]['master']}"
                        for name in kept & fast["components"].keys() if kinds[0][name] != kinds[1][name])
    fixed = sorted(name for name in kept & fast["components"].keys()
                   if kinds[0][name] in ("tap", "macro") and kinds[1][name] == kinds[0][name]
                   and b1["components"][name] != fast["components"][name])
    unplaced = sorted(name for name, component in fast["components"].items() if component["place"] is None)

    report.figure("B1 standard cells", f"{total:,}", True)
    report.figure("fast-grade standard cells", f"{len(standard[1]):,}", True)
    report.figure("standard cells moved", f"{len(moved)}, {share(len(moved), total)}", len(moved) <= move_limit * total,
                  f"<= {100 * move_limit:.0f}%")
    report.figure("standard cells resized", len(resized), True)
    report.figure("standard cells Vt-swapped", len(swapped), True)
    report.figure("  of them registers", len(swapped_registers), True)
    report.figure("cells of another function under their B1 name", len(other_function), not other_function, "0")
    listing(other_function)
    report.figure("cells added, buffers", len(added["buffers"]), True)
    report.figure("cells added, inverters", len(added["inverters"]), True)
    report.figure("cells added, other", len(added["other"]), not added["other"], "0")
    listing(added["other"])
    report.figure("cells removed", len(removed), True)
    report.figure("  removed cells other than buffers and inverters", len(removed_logic), not removed_logic, "0")
    listing(removed_logic)
    report.figure("cells of another kind under their B1 name", len(other_kind), not other_kind, "0")
    listing(other_kind)
    report.figure("macros and taps off their B1 place or master", len(fixed), not fixed, "0")
    listing(f"{name} at {where(fast['components'][name]['place'], dbu)}, B1 {where(b1['components'][name]['place'], dbu)}"
            for name in fixed)
    report.figure("fast-grade cells unplaced", len(unplaced), not unplaced, "0")
    listing(unplaced)
    counts = [Counter(side.values()) for side in kinds]
    return {"total": total, "fast_total": len(standard[1]), "moved": moved, "distances": distances, "resized": resized,
            "swapped": swapped, "swapped_registers": swapped_registers, "other_function": other_function,
            "added": added, "removed": removed, "removed_logic": removed_logic, "other_kind": other_kind,
            "fixed": fixed, "unplaced": unplaced, "kinds": kinds, "counts": counts, "standard": standard}


def compare_frame(paths, designs, report):
    frames = [read_frame(path) for path in paths]
    rows = []
    for key, label in (("head", "die, rows, tracks and vias"), ("BLOCKAGES", "routing blockages (M7 bands)"),
                       ("SPECIALNETS", "supply nets")):
        same = frames[0][key] is not None and frames[0][key] == frames[1][key]
        report.figure(f"{label} against B1's", "same" if same else "other", same, "same")
        rows.append([label, "same" if same else "other"])
    same_die = designs[0]["die"] == designs[1]["die"]
    report.figure("die against B1's", "same" if same_die else " ".join(um(n, designs[1]["dbu"]) for n in designs[1]["die"]),
                  same_die, "same")
    return rows


# change list of the ECO, round by round

def read_changes(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"change list: {error}")
    rounds = []
    unparsed = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("setup margin") or not rounds:
            rounds.append({"changes": [], "totals": {}})
        current = rounds[-1]
        change = CHANGE_LINE.match(text)
        total = CHANGE_TOTAL.match(text)
        if change:
            if change.group(1):
                current["changes"].append((change.group(1), unescape(change.group(2)), change.group(3), change.group(4)))
            elif change.group(5):
                current["changes"].append(("added", unescape(change.group(5)), None, change.group(6)))
            else:
                current["changes"].append(("removed", unescape(change.group(7)), change.group(8), None))
        elif total and total.group(1):
            current["totals"][TOTAL_KIND[total.group(1)]] = int(total.group(2))
        elif total:
            current["totals"]["moved"] = int(total.group(3))
        elif not CHANGE_NOTE.match(text):
            unparsed.append(f"line {number}: {text}")
    return rounds, unparsed


def check_claims(path, designs, cells, report):
    """The change list, held round by round to the masters of B1 and at the end to the fast grade."""
    b1, fast = designs
    rounds, unparsed = read_changes(path)
    misses = [f"unparsed {line}" for line in unparsed]
    current = {name: component["master"] for name, component in b1["components"].items() if cells["kinds"][0][name] != "fill"}
    listed = defaultdict(set)
    for number, part in enumerate(rounds, 1):
        updates = {}
        moved = []
        tally = Counter()
        for kind, name, old, new in part["changes"]:
            tally[kind] += 1
            listed[kind].add(name)
            if kind == "added":
                if name in current:
                    misses.append(f"round {number}: added {name}, which is already there as {current[name]}")
            elif current.get(name) != old:
                misses.append(f"round {number}: {kind} {name} {old}, but it is {current.get(name, 'not there')}")
            if kind in ("swapped", "resized"):
                (function, drive, vt), (function_new, drive_new, vt_new) = family(old), family(new)
                vt_only = function == function_new and drive == drive_new and vt != vt_new
                resize = function == function_new and drive != drive_new
                if (kind == "swapped" and not vt_only) or (kind == "resized" and not resize):
                    misses.append(f"round {number}: {kind} {name} {old} {new} is no such change")
            if kind == "moved":
                moved.append((name, old, new))
                continue
            target = None if kind == "removed" else new
            if name in updates and updates[name] != target:
                misses.append(f"round {number}: {name} listed as both {updates[name]} and {target}")
            updates[name] = target
        for kind, count in part["totals"].items():
            if tally[kind] != count:
                misses.append(f"round {number}: cells {kind} {count}, but {tally[kind]} lines name them")
        for name, master in updates.items():
            if master is None:
                current.pop(name, None)
            else:
                current[name] = master
        # a moved line gives the master at the end of its round
        misses += [f"round {number}: moved {name} {old} {new}, but it is {current.get(name, 'not there')}"
                   for name, old, new in moved if current.get(name) != new]

    final = {name: component["master"] for name, component in fast["components"].items()
             if cells["kinds"][1][name] != "fill"}
    for name in sorted(set().union(*listed.values())):
        if current.get(name) != final.get(name):
            misses.append(f"{name}: {current.get(name, 'removed')} by the list, {final.get(name, 'missing')} in the fast grade")
    changed = listed["swapped"] | listed["resized"]
    for name in cells["swapped"] + cells["resized"]:
        if name not in changed:
            misses.append(f"{name}: {b1['components'][name]['master']} to {final[name]} in the DEFs, not listed")
    for name in cells["added"]["buffers"] + cells["added"]["inverters"]:
        if name not in listed["added"]:
            misses.append(f"{name}: added in the DEFs, not listed")
    for name in cells["removed"]:
        if name not in listed["removed"]:
            misses.append(f"{name}: removed in the DEFs, not listed")
    for name in cells["moved"]:
        if name not in listed["moved"]:
            misses.append(f"{name}: moved in the DEFs, not listed")
    unmoved = sorted((listed["moved"] & cells["standard"][0] & cells["standard"][1]) - set(cells["moved"]))
    misses += [f"{name}: listed as moved, at its B1 place" for name in unmoved]

    counts = {kind: len(names) for kind, names in listed.items()}
    report.figure("change list rounds", len(rounds), bool(rounds), ">= 1")
    report.figure("change list claims not borne out", len(misses), not misses, "0")
    listing(misses)
    return {"rounds": len(rounds), "counts": counts, "misses": misses}


# nets

def wires_of(body):
    """Wire and via segments of a net's wiring, without the patches (RECT) that the router adds."""
    return {part for part in segments_of(body) if " RECT " not in part}


def compare_nets(paths, designs, cells, report):
    nets = [read_nets(path) for path in paths]
    b1, fast = designs
    shifted = set(cells["moved"]) | set(cells["resized"])
    both = nets[0].keys() & nets[1].keys()
    rerouted = sorted(name for name in both if nets[0][name][2] != nets[1][name][2] or nets[0][name][1] != nets[1][name][1])
    pins_changed, pins_moved, others, patched = [], [], [], []
    for name in rerouted:
        if nets[0][name][0] != nets[1][name][0]:
            pins_changed.append(name)
        elif any(cell in shifted for cell, _ in nets[1][name][0]):
            pins_moved.append(name)
        elif wires_of(nets[0][name][3]) == wires_of(nets[1][name][3]):
            patched.append(name)
        else:
            others.append(name)
    clock_patched = [name for name in patched if nets[0][name][1] == "CLOCK"]

    # how far the router went from the change: new, moved and resized cells and the wiring of nets
    # whose pins changed or moved
    dbu = b1["dbu"]
    anchors = defaultdict(list)
    for name in list(shifted) + cells["added"]["buffers"] + cells["added"]["inverters"]:
        place = fast["components"][name]["place"]
        if place:
            anchors[(place[0] // ANCHOR_BUCKET, place[1] // ANCHOR_BUCKET)].append(place[:2])
    for name in pins_changed + pins_moved + sorted(nets[1].keys() - nets[0].keys()):
        for x, y in points_of(segments_of(nets[1][name][3])):
            anchors[(x // ANCHOR_BUCKET, y // ANCHOR_BUCKET)].append((x, y))
    distances = {name: make_way_distance(nets[0][name][3], nets[1][name][3], anchors, dbu) for name in others}
    far = sorted(name for name, distance in distances.items() if distance is None or distance > MAKE_WAY_UM)
    clock_rerouted = [name for name in rerouted if nets[0][name][1] == "CLOCK" and name not in clock_patched]
    new = sorted(nets[1].keys() - nets[0].keys())
    gone = sorted(nets[0].keys() - nets[1].keys())
    unrouted = sorted(name for name in new + rerouted if nets[1][name][2] is None and len(nets[1][name][0]) > 1
                      and nets[1][name][1] not in ("POWER", "GROUND"))
    report.figure("B1 nets", f"{len(nets[0]):,}", True)
    report.figure("nets routed again", len(rerouted), True)
    report.figure("  with changed pins", len(pins_changed), True)
    report.figure("  with pins on moved or resized cells", len(pins_moved), True)
    report.figure("  other, with other wires or vias", len(others), True)
    report.figure(f"    farther than {MAKE_WAY_UM:g} um from the change", len(far), True)
    listing(far)
    report.figure("    farthest from the change, um",
                  f"{max((d for d in distances.values() if d is not None), default=0):.1f}", True)
    report.figure("  other, with only their patches changed", len(patched), True)
    report.figure("  clock nets, with other wires or vias", len(clock_rerouted), True)
    listing(clock_rerouted)
    report.figure("  clock nets, with only their patches changed", len(clock_patched), True)
    report.figure("nets added", len(new), True)
    report.figure("nets removed", len(gone), True)
    report.figure("changed or added nets of two or more pins without wires", len(unrouted), not unrouted, "0")
    listing(unrouted)
    return {"nets": nets, "counts": (len(nets[0]), len(nets[1])), "rerouted": rerouted, "pins_changed": pins_changed,
            "pins_moved": pins_moved, "others": others, "far": far, "patched": patched, "clock_rerouted": clock_rerouted,
            "clock_patched": clock_patched, "new": new, "gone": gone, "unrouted": unrouted}


# pins, chains and spares

def compare_pins(designs, report):
    b1, fast = designs
    differ = []
    for name in sorted(b1["pins"].keys() | fast["pins"].keys()):
        before, after = b1["pins"].get(name), fast["pins"].get(name)
        if before is None or after is None:
            differ.append(f"{name}: only in {'the fast grade' if before is None else 'B1'}")
        elif before != after:
            place = " ".join(um(n, b1["dbu"]) for n in after["location"]) if after["location"] else "unplaced"
            differ.append(f"{name} at {place}, {len(after['shapes'])} shapes, net {after['net']}")
    report.figure("pins", len(b1["pins"]), True)
    report.figure("pins off their B1 shape, place or net", len(differ), not differ, "0")
    listing(differ)
    return differ


def read_chain_table(path):
    """Chains of a scan_chains.txt: clock, inversions and the flops in order with their inversion."""
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"chain table: {error}")
    if not lines or lines[0].split() != ["chain", "clock", "flops", "inversions"]:
        fail(f"{path} is no chain table")
    current = None
    for line in lines[1:]:
        head = re.match(r"^(\d+) (\S+) (\d+) (\d+)$", line)
        flop = re.match(r"^  (\d+) (\S+) ([01])$", line)
        if head:
            current = {"clock": head.group(2), "length": int(head.group(3)), "inversions": int(head.group(4)),
                       "flops": []}
            chains[int(head.group(1))] = current
        elif flop and current is not None and int(flop.group(1)) == len(current["flops"]):
            current["flops"].append((unescape(flop.group(2)), flop.group(3)))
        elif line.strip():
            fail(f"unparsed line in {path}: {line}")
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            fail(f"chain {index} of {path} lists {len(chain['flops'])} flops under a count of {chain['length']}")
    return chains


def compare_chains(paths, spare_prefix, spare_flops, report):
    tables = [read_chain_table(path) for path in paths]
    differ = []
    for index in sorted(tables[0].keys() | tables[1].keys()):
        before, after = tables[0].get(index), tables[1].get(index)
        if before is None or after is None:
            differ.append((index, f"only in {'the fast grade' if before is None else 'B1'}"))
        elif before["clock"] != after["clock"]:
            differ.append((index, f"on {after['clock']}, B1 on {before['clock']}"))
        elif before["flops"] != after["flops"]:
            first = next((place for place, (x, y) in enumerate(zip(before["flops"], after["flops"])) if x != y),
                         min(before["length"], after["length"]))
            differ.append((index, f"first difference at position {first}"))
        elif before["inversions"] != after["inversions"]:
            differ.append((index, f"{after['inversions']} inversions to scan_out, B1 {before['inversions']}"))
    chained = [{flop for chain in side.values() for flop, _ in chain["flops"]} for side in tables]
    spares_chained = sorted(name for side in chained for name in side if name.startswith(spare_prefix))
    report.figure("chains", len(tables[0]), bool(tables[0]), "> 0")
    report.figure("chains other than B1's in clock, flops or order", len(differ), not differ, "0")
    listing(f"chain {index}: {note}" for index, note in differ)
    report.figure("spare flops, B1 and fast grade", f"{spare_flops[0]}, {spare_flops[1]}", True)
    report.figure("spare flops on a chain", len(spares_chained), not spares_chained, "0")
    listing(spares_chained)
    return {"chains": [len(side) for side in tables], "flops": [len(side) for side in chained], "differ": differ,
            "spares_chained": spares_chained}


def compare_spares(designs, prefix, report):
    b1, fast = designs
    spares = [{name: component for name, component in design["components"].items() if name.startswith(prefix)}
              for design in designs]
    differ = []
    for name in sorted(spares[0].keys() | spares[1].keys()):
        before, after = spares[0].get(name), spares[1].get(name)
        if before is None or after is None:
            differ.append(f"{name}: only in {'the fast grade' if before is None else 'B1'}")
        elif before != after:
            differ.append(f"{name} {after['master']} at {where(after['place'], b1['dbu'])}, "
                          f"B1 {before['master']} at {where(before['place'], b1['dbu'])}")
    report.figure(f"spare cells ({prefix}*)", len(spares[0]), True)
    report.figure("spare cells off their B1 place, orientation or master", len(differ), not differ, "0")
    listing(differ)
    return {"cells": len(spares[0]), "differ": differ}


# clock tree

def compare_clock_tree(designs, nets, report):
    b1, fast = designs
    clock_nets = [{name: net for name, net in side.items() if net[1] == "CLOCK"} for side in nets]
    drivers = set()
    for pins, _, _, _ in clock_nets[0].values():
        for cell, pin in pins:
            component = b1["components"].get(cell)
            if cell != "PIN" and component and scan_chains.is_output(component["master"], pin):
                drivers.add(cell)
    cells_differ = []
    for name in sorted(drivers):
        before, after = b1["components"][name], fast["components"].get(name)
        if after is None:
            cells_differ.append(f"{name}: not in the fast grade")
        elif after != before:
            cells_differ.append(f"{name} {after['master']} at {where(after['place'], b1['dbu'])}, "
                                f"B1 {before['master']} at {where(before['place'], b1['dbu'])}")
    nets_differ = []
    for name in sorted(clock_nets[0].keys() | clock_nets[1].keys()):
        before, after = clock_nets[0].get(name), nets[1].get(name)
        if before is None:
            nets_differ.append(f"{name}: a clock net only in the fast grade")
        elif after is None:
            nets_differ.append(f"{name}: not in the fast grade")
        elif after[1] != "CLOCK":
            nets_differ.append(f"{name}: USE {after[1]} in the fast grade")
        elif after[0] != before[0]:
            gone, new = sorted(before[0] - after[0]), sorted(after[0] - before[0])
            example = " ".join((new + gone)[0])
            nets_differ.append(f"{name}: {len(gone)} pins gone, {len(new)} new, such as {example}")
    sinks = sum(len(pins) for pins, _, _, _ in clock_nets[0].values())
    report.figure("clock nets in B1", len(clock_nets[0]), bool(clock_nets[0]), "> 0")
    report.figure("cells driving them", len(drivers), True)
    report.figure("clock tree cells off their B1 master or place", len(cells_differ), not cells_differ, "0")
    listing(cells_differ)
    report.figure("clock nets other than B1's in pins", len(nets_differ), not nets_differ, "0")
    listing(nets_differ)
    return {"nets": len(clock_nets[0]), "cells": len(drivers), "pins": sinks, "cells_differ": cells_differ,
            "nets_differ": nets_differ}


# timing surveys

def read_survey(path, corner, mode):
    """Slack rows, clock lines, macro leads and launch holds of a survey, or a list of faults."""
    survey = {"path": path, "slack": {}, "clocks": {}, "macros": {}, "holds": {}, "hold_count": None}
    faults = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, [f"{path}: {error.strerror}"]
    if not lines or not SLACK_HEADER.match(lines[0].strip()):
        return None, [f"{path}: no slack table on the first line"]
    index = 1
    while index < len(lines) and SLACK_ROW.match(lines[index].strip()):
        clock, scene, check, worst, total, ends = SLACK_ROW.match(lines[index].strip()).groups()
        survey["slack"][(clock, scene, check)] = (None if worst == "none" else float(worst),
                                                  None if total == "none" else float(total), int(ends))
        index += 1
    stated = None
    for line in lines[index:]:
        if line.startswith("Startpoint:"):
            break
        word = line.split(" ", 1)[0]
        if word == "mode":
            stated = MODE_LINE.match(line)
            if not stated:
                faults.append(f"{path}: unparsed line: {line}")
        elif word == "clock":
            match = CLOCK_LINE.match(line)
            if not match or (match.group(3) is None and match.group(2) != "0"):
                faults.append(f"{path}: unparsed line: {line}")
                continue
            numbers = [float(n) for n in match.groups()[2:]] if match.group(3) else [None] * 4
            survey["clocks"][match.group(1)] = dict(zip(("flops", "min", "mean", "max", "skew"),
                                                        [int(match.group(2))] + numbers))
        elif word == "macro_clock":
            match = MACRO_LINE.match(line)
            if not match:
                faults.append(f"{path}: unparsed line: {line}")
                continue
            survey["macros"][(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
        elif word == "launch_hold":
            match = HOLD_LINE.match(line)
            if not match:
                faults.append(f"{path}: unparsed line: {line}")
                continue
            survey["holds"][match.group(1)] = (float(match.group(2)) if match.group(2) else None, match.group(3))
        elif word == "launch_hold_registers":
            match = HOLD_COUNT.match(line)
            if not match:
                faults.append(f"{path}: unparsed line: {line}")
                continue
            survey["hold_count"] = (int(match.group(1)), int(match.group(2)))
    if stated is None:
        faults.append(f"{path}: no mode and corner line")
    elif stated.groups()[:2] != (mode, corner):
        faults.append(f"{path}: mode {stated.group(1)} and corner {stated.group(2)}, expected {mode} and {corner}")
    for clock in CLOCKS:
        for check in ("max", "min"):
            if (clock, corner, check) not in survey["slack"]:
                faults.append(f"{path}: no {check} slack of {clock} at {corner}")
        if clock not in survey["clocks"]:
            faults.append(f"{path}: no clock line of {clock}")
    if survey["hold_count"] and survey["hold_count"][0] != len(survey["holds"]):
        faults.append(f"{path}: {len(survey['holds'])} launch_hold lines under a count of {survey['hold_count'][0]}")
    return survey, faults


def read_surveys(folders, report):
    surveys = {}
    faults = []
    for label, folder in zip(("start", "fast"), folders):
        for corner in CORNERS:
            for mode in MODES:
                path = os.path.join(folder, f"survey_{corner}_{mode}.txt")
                survey, found = read_survey(path, corner, mode)
                faults += found
                if survey and not found:
                    surveys[(label, corner, mode)] = survey
    report.figure("surveys read", f"{len(surveys)} of {2 * len(CORNERS) * len(MODES)}", not faults,
                  f"{2 * len(CORNERS) * len(MODES)}")
    listing(faults)
    return surveys


def check_skew(surveys, limit, waiver, report):
    rows = []
    over = []
    moved = []
    for corner in CORNERS:
        for mode in MODES:
            for clock in CLOCKS:
                values = [surveys.get((label, corner, mode), {}).get("clocks", {}).get(clock) for label in ("start", "fast")]
                if values[1] is None:
                    continue
                skews = [value["skew"] if value else None for value in values]
                if values[1]["flops"] and skews[1] > limit:
                    over.append(f"{clock} at {corner} ({mode}): {skews[1]:.2f} ps, B1 "
                                + (f"{skews[0]:.2f} ps" if skews[0] is not None else "not read"))
                if values[1]["flops"] and (skews[0] is None or abs(skews[1] - skews[0]) > SKEW_CHANGE_LIMIT):
                    moved.append(f"{clock} at {corner} ({mode}): {skews[1]:.2f} ps, B1 "
                                 + (f"{skews[0]:.2f} ps" if skews[0] is not None else "not read"))
                rows.append([clock, corner, mode, values[1]["flops"]] +
                            [f"{skew:.2f}" if skew is not None else "-" for skew in skews])
    report.figure(f"flop skew changed from B1 by over {SKEW_CHANGE_LIMIT:g} ps", len(moved) if rows else "no survey",
                  not moved and bool(rows), "0")
    listing(moved)
    # B1's own spread over the plan's figure is no fault of the ECO, which may not touch the tree.
    # It is waived only where the make fragment says why, and the waiver is printed.
    if over and waiver and not moved:
        print(f"{'waived':4}  {f'flop skew over {limit:g} ps':44} {len(over):>14}  0")
        listing(over)
        print(f"        waived: {waiver}")
    else:
        report.figure(f"flop skew over {limit:g} ps", len(over) if rows else "no survey", not over and bool(rows), "0")
        listing(over)
    return {"rows": rows, "over": over, "waived": bool(over and waiver and not moved), "waiver": waiver}


def check_leads(surveys, report):
    changes = []
    unmatched = []
    for corner in CORNERS:
        for mode in MODES:
            sides = [surveys.get((label, corner, mode)) for label in ("start", "fast")]
            if None in sides:
                continue
            before, after = sides[0]["macros"], sides[1]["macros"]
            unmatched += [f"{clock} {pin} at {corner} ({mode})" for clock, pin in sorted(before.keys() ^ after.keys())]
            for key in sorted(before.keys() & after.keys()):
                change = after[key][1] - before[key][1]
                changes.append((abs(change), change, key[0], key[1], corner, mode, before[key][1], after[key][1]))
    changes.sort(reverse=True)
    over = [row for row in changes if row[0] > LEAD_CHANGE_LIMIT + 1e-9]
    report.figure("macro clock pins compared, by corner and mode", len(changes), bool(changes), "> 0")
    report.figure("macro clock pins in only one survey", len(unmatched), not unmatched, "0")
    listing(unmatched)
    report.figure(f"macro clock leads changed by more than {LEAD_CHANGE_LIMIT:g} ps", len(over), not over, "0")
    listing(f"{pin} ({clock}) at {corner} ({mode}): {change:+.2f} ps" for _, change, clock, pin, corner, mode, _, _ in over)
    return {"changes": changes, "over": over, "unmatched": unmatched}


def check_launch_holds(surveys, registers, report):
    rows = []
    negative = []
    missing = []
    for corner in CORNERS:
        survey = surveys.get(("fast", corner, "shift"))
        if survey is None:
            missing.append(f"no survey of the fast grade at {corner} in shift mode")
            continue
        holds = survey["holds"]
        if not holds and registers:
            missing.append(f"{survey['path']} lists no launch holds, and {len(registers)} registers were Vt-swapped")
        absent = [name for name in registers if name not in holds]
        if holds and absent:
            missing.append(f"{survey['path']} lists {len(absent)} of the swapped registers nowhere, such as {absent[0]}")
        timed = [(slack, name, end) for name, (slack, end) in holds.items() if slack is not None]
        worst = min(timed) if timed else None
        negative += [f"{name} at {corner}: {slack:.2f} ps to {end}" for slack, name, end in sorted(timed) if slack < 0]
        rows.append([corner, len(holds), len(holds) - len(timed),
                     f"{worst[0]:.2f}" if worst else "-", f"``{worst[1]}``" if worst else "-"])
    report.figure("swapped registers, shift-mode launch holds read", " ".join(str(row[1]) for row in rows) or "none",
                  not missing, f"{len(registers)} a corner")
    listing(missing)
    report.figure("negative launch holds of swapped registers", len(negative), not negative, "0")
    listing(negative)
    return {"rows": rows, "negative": negative, "missing": missing}


def slack_rows(surveys):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for clock in CLOCKS:
                for check in ("max", "min"):
                    row = [mode, corner, clock, "setup" if check == "max" else "hold"]
                    for label in ("start", "fast"):
                        value = surveys.get((label, corner, mode), {}).get("slack", {}).get((clock, corner, check))
                        if value is None:
                            row += ["-", "-", "-"]
                        else:
                            row += ["none" if value[0] is None else f"{value[0]:.2f}",
                                    "none" if value[1] is None else f"{value[1]:.2f}", value[2]]
                    rows.append(row)
    return rows


# power and IR drop from sign-off's reports

def read_power(path):
    """Power at the workload (mW), the workload's core_clk period and the static IR drop of each supply
    net (%), from a report.json."""
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{path}: {error}"
    data = data if isinstance(data, dict) else {}
    figures = data.get("figures") if isinstance(data.get("figures"), dict) else {}
    checks = data.get("checks") if isinstance(data.get("checks"), dict) else {}

    def items(name):
        check = checks.get(name)
        found = check.get("items") if isinstance(check, dict) else None
        return [item for item in found if isinstance(item, dict)] if isinstance(found, list) else []

    drops = {}
    for item in items("ir"):
        name = re.match(r"drop/(\S+)$", str(item.get("name", "")))
        value = re.match(r"(\d+(?:\.\d+)?) %", str(item.get("text", "")))
        if name and value:
            drops[name.group(1)] = float(value.group(1))
    texts = {str(item.get("name")): str(item.get("text", "")) for item in items("power")}
    period = re.search(r"runs core_clk at (\d+(?:\.\d+)?) ns", texts.get("period/core_clk", ""))
    power = figures.get("power_mw")
    faults = []
    if not isinstance(power, (int, float)) or isinstance(power, bool):
        faults.append("no figure power_mw")
    faults += [f"no IR drop of {net}" for net in SUPPLY_NETS if net not in drops]
    if faults:
        return None, f"{path}: {', '.join(faults)}"
    return {"path": path, "power": float(power), "drops": drops, "workload": texts.get("total", ""),
            "period": float(period.group(1)) if period else None}, None


def compare_power(paths, report):
    if not all(paths):
        print(f"{'--':4}  {'power and IR drop against B1':44} {'not compared':>14}  "
              f"{'no fast-grade report' if paths[0] else 'no B1 report'}")
        return None
    sides = []
    faults = []
    for path in paths:
        side, fault = read_power(path)
        sides.append(side)
        if fault:
            faults.append(fault)
    report.figure("sign-off power and IR reports read", f"{sum(1 for side in sides if side)} of 2", not faults, "2")
    listing(faults)
    if faults:
        return {"faults": faults}
    b1, fast = sides
    report.figure("power at the workload, B1 and fast grade (mW)", f"{b1['power']:.1f}, {fast['power']:.1f}", True)
    for net in SUPPLY_NETS:
        report.figure(f"IR drop of {net}, B1 and fast grade", f"{b1['drops'][net]:.2f}%, {fast['drops'][net]:.2f}%", True)
    return {"sides": sides, "faults": []}


# report

def write_report(path, arguments, designs, setup, cells, frame, claims, nets, pins, chains, spares, clock, surveys,
                 skew, leads, holds, vt, checks, power, report):
    b1, fast = designs
    dbu = b1["dbu"]
    die = f"{um(b1['die'][2] - b1['die'][0], dbu)} x {um(b1['die'][3] - b1['die'][1], dbu)}"
    lines = [f".. generated by scripts/compare_fast.py (make fast-compare) from {arguments.b1} (B1) and "
             f"{arguments.fast} (fast grade), the surveys in {arguments.start_surveys} and {arguments.fast_surveys}"
             + (f", the change list {arguments.changes}" if arguments.changes else "")
             + (f", and the sign-off reports {arguments.b1_signoff} and {arguments.fast_signoff}" if power else "")
             + f", {revision_note()}", "",
             "Fast grade against B1", "=====================", "",
             "The fast grade is B1 timed with core_clk at 870 ps, made by Vt swaps, sizing and buffering on the "
             "routed B1 layout. It is held to B1 cell by cell, pin by pin, net by net and chain by chain. The spare "
             "cells and every cell that drives a clock net keep their B1 master, place and orientation, and the "
             f"clock nets keep their pins. At most {100 * arguments.move_limit:.0f}% of the standard cells may move, "
             f"and each macro clock pin must keep its lead on the flops within {LEAD_CHANGE_LIMIT:g} ps.", ""]
    if report.misses:
        figures = "figure" if len(report.misses) == 1 else "figures"
        lines += [f"The comparison misses {len(report.misses)} {figures}: "
                  f"{'; '.join(miss.strip() for miss in report.misses)}.", ""]
    elif power is None:
        lines += ["Every compared figure meets its rule. Power and IR drop were not compared in this run, so the "
                  "comparison is not complete.", ""]
    else:
        lines += ["Every figure of the comparison meets its rule"
                  + (f" except the plan's flop skew of {setup['clock_skew_limit']:g} ps, which is waived below."
                     if skew["waived"] else "."), ""]

    counts = cells["counts"]
    lines += table("Outlines", ["layout", "die (um)", "standard cells", "taps and endcaps", "fill and decap", "macros"],
                   [[label, die, f"{count['standard']:,}", f"{count['tap']:,}", f"{count['fill']:,}", count["macro"]]
                    for label, count in (("B1", counts[0]), ("fast grade", counts[1]))])
    lines += table("Layout outside the cells and nets", ["part", "against B1"], frame)

    total = cells["total"]
    added = cells["added"]
    rows = [["moved (other place or orientation)", len(cells["moved"])],
            ["resized (other drive)", len(cells["resized"])],
            ["Vt-swapped", len(cells["swapped"])],
            ["Vt-swapped registers", len(cells["swapped_registers"])],
            ["other function or kind under the B1 name", len(cells["other_function"]) + len(cells["other_kind"])],
            ["added, buffers", len(added["buffers"])],
            ["added, inverters", len(added["inverters"])],
            ["added, other", len(added["other"])],
            ["removed", len(cells["removed"])],
            ["removed, other than buffers and inverters", len(cells["removed_logic"])],
            ["unplaced in the fast grade", len(cells["unplaced"])]]
    lines += table(f"Cells of the fast grade against the {total:,} standard cells of B1", ["change", "cells", "share of B1"],
                   [[label, f"{count:,}", share(count, total)] for label, count in rows])
    if cells["distances"]:
        distances = cells["distances"]
        lines += [f"The moved cells travel {sum(distances) / len(distances):.2f} um on average and "
                  f"{max(distances):.2f} um at most (x and y added).", ""]
    vt_rows = [["SLVT share of the standard cells", f"{100 * vt[0]:.2f}%", f"{100 * vt[1]:.2f}%",
                f"<= {100 * setup['slvt_share_limit']:.0f}% (specification), "
                f"<= {100 * setup['fast_slvt_share']:.0f}% (plan)"]]
    lines += table("Threshold voltage", ["figure", "B1", "fast grade", "rule"], vt_rows)
    if claims:
        counts = claims["counts"]
        lines += [f"The change list names {counts.get('swapped', 0)} swapped, {counts.get('resized', 0)} resized, "
                  f"{counts.get('added', 0)} added, {counts.get('moved', 0)} moved and {counts.get('removed', 0)} "
                  f"removed cells in {claims['rounds']} rounds, and {len(claims['misses'])} of its claims differ "
                  "from what the DEFs show.", ""]
        lines += names_block("Claims of the change list not borne out", claims["misses"][:100], wrap=False)
    else:
        lines += ["No change list was given, so none was held to the DEFs.", ""]

    lines += table("Nets", ["figure", "count"],
                   [["B1 nets", f"{nets['counts'][0]:,}"], ["fast-grade nets", f"{nets['counts'][1]:,}"],
                    ["routed again", f"{len(nets['rerouted']):,}"],
                    ["routed again, with changed pins", f"{len(nets['pins_changed']):,}"],
                    ["routed again, with pins on moved or resized cells", f"{len(nets['pins_moved']):,}"],
                    ["routed again, other, with other wires or vias", f"{len(nets['others']):,}"],
                    [f"routed again, other, farther than {MAKE_WAY_UM:g} um from the change",
                     f"{len(nets['far']):,}"],
                    ["routed again, other, with only their patches changed", f"{len(nets['patched']):,}"],
                    ["clock nets with other wires or vias", len(nets["clock_rerouted"])],
                    ["clock nets with only their patches changed", len(nets["clock_patched"])],
                    ["added", f"{len(nets['new']):,}"], ["removed", f"{len(nets['gone']):,}"],
                    ["changed or added without wires", len(nets["unrouted"])]])
    lines += names_block(f"Nets with their pins in place and other wires or vias, farther than {MAKE_WAY_UM:g} um "
                         "from the change", nets["far"])
    lines += names_block(f"Nets with their pins in place and other wires or vias (first {arguments.listed})",
                         nets["others"][:arguments.listed])
    lines += names_block("Clock nets with other wires or vias", nets["clock_rerouted"])
    lines += names_block("Clock nets with only their patches changed", nets["clock_patched"])

    lines += table("Pins, scan, spares and clock tree", ["figure", "B1", "fast grade", "differences"],
                   [["pins (signal and supply)", len(b1["pins"]), len(fast["pins"]), len(pins)],
                    ["scan chains", chains["chains"][0], chains["chains"][1], len(chains["differ"])],
                    ["flops on the scan chains", f"{chains['flops'][0]:,}", f"{chains['flops'][1]:,}", "-"],
                    ["spare flops, on a chain", f"{arguments.spare_flops[0]}", f"{arguments.spare_flops[1]}",
                     len(chains["spares_chained"])],
                    [f"spare cells ({setup['spare_prefix']}*)", spares["cells"], "-", len(spares["differ"])],
                    ["clock nets", clock["nets"], "-", len(clock["nets_differ"])],
                    ["cells driving clock nets", clock["cells"], "-", len(clock["cells_differ"])]])
    lines += names_block("Pins that differ", pins[:50], wrap=False)
    lines += names_block("Chains that differ", [f"chain {index}: {note}" for index, note in chains["differ"]], wrap=False)
    lines += names_block("Spare cells that differ", spares["differ"][:50], wrap=False)
    lines += names_block("Clock tree cells that differ", clock["cells_differ"][:50], wrap=False)
    lines += names_block("Clock nets that differ", clock["nets_differ"][:50], wrap=False)

    lines += [f"Clock arrivals are read from the surveys of the routed B1 layout and of the fast grade at 870 ps. "
              f"The flop skew (the spread of the flops' clock arrivals) must stay within {SKEW_CHANGE_LIMIT:g} ps of "
              f"B1's and within the plan's {setup['clock_skew_limit']:g} ps.", ""]
    if skew["waived"]:
        lines += [f"The plan's {setup['clock_skew_limit']:g} ps is missed in {len(skew['over'])} views and waived: "
                  f"{skew['waiver']}", ""]
    lines += table("Flop skew (ps)", ["clock", "corner", "mode", "flops", "B1", "fast grade"], skew["rows"])
    changes = leads["changes"]
    if changes:
        lines += [f"The lead of {len(changes)} macro clock pins (counted once a corner and mode) was compared, "
                  f"{len(leads['over'])} changed by more than {LEAD_CHANGE_LIMIT:g} ps, and the largest change is "
                  f"{changes[0][1]:+.2f} ps.", ""]
        lines += table("Largest changes of the macro clock lead (ps)",
                       ["pin", "clock", "corner", "mode", "B1", "fast grade", "change"],
                       [[f"``{pin}``", clock_name, corner, mode, f"{before:.2f}", f"{after:.2f}", f"{change:+.2f}"]
                        for _, change, clock_name, pin, corner, mode, before, after in
                        (leads["over"] or changes)[:max(WORST_LISTED, len(leads["over"]))]])
    else:
        lines += ["No macro clock lead was compared.", ""]
    lines += [f"The ECO swapped the Vt of {len(cells['swapped_registers'])} registers. The paths that start at each "
              "of them are timed for hold in shift mode, where the scan path to the next flop is shortest.", ""]
    lines += table("Shift-mode hold of the paths from swapped registers",
                   ["corner", "registers", "without a hold path", "worst slack (ps)", "register"], holds["rows"])
    lines += table("Slack at 870 ps, routed B1 and fast grade (ps)",
                   ["mode", "corner", "clock", "check", "B1 WNS", "B1 TNS", "B1 failing ends", "fast WNS", "fast TNS",
                    "fast failing ends"],
                   slack_rows(surveys))

    if power is None:
        lines += ["Power and IR drop were not compared in this run, because "
                  f"{'no sign-off report of the fast grade' if arguments.b1_signoff else 'no sign-off report of B1'} "
                  "was given.", ""]
    elif power["faults"]:
        lines += names_block("Sign-off reports that could not be read", power["faults"], wrap=False)
    else:
        b1_power, fast_power = power["sides"]
        periods = [f"{side['period']:g}" if side["period"] else "-" for side in (b1_power, fast_power)]
        rows = [["core_clk period of the workload (ns)"] + periods + ["-"],
                ["power at the workload (mW)", f"{b1_power['power']:.1f}", f"{fast_power['power']:.1f}",
                 f"{fast_power['power'] - b1_power['power']:+.1f}"]]
        rows += [[f"static IR drop, {net} (%)", f"{b1_power['drops'][net]:.2f}", f"{fast_power['drops'][net]:.2f}",
                  f"{fast_power['drops'][net] - b1_power['drops'][net]:+.2f}"] for net in SUPPLY_NETS]
        lines += table("Power and IR drop from sign-off", ["figure", "B1", "fast grade", "change"], rows)
        lines += [f"Sign-off states the power of B1 as {b1_power['workload'] or 'no run'}, and that of the fast "
                  f"grade as {fast_power['workload'] or 'no run'}. The IR drop is static, at the workload's power.", ""]

    lines += table("Floorplan and placed count of the fast grade, with B1's settings", ["figure", "fast grade", "rule",
                                                                                       "status"],
                   floorplan_rows(checks, int(setup["placed_cell_limit"])))
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--b1", required=True, help="B1 DEF, routed with fill")
    parser.add_argument("--fast", required=True, help="fast-grade DEF")
    parser.add_argument("--b1-chains", required=True, help="scan_chains.txt of B1")
    parser.add_argument("--fast-chains", required=True, help="scan_chains.txt of the fast grade")
    parser.add_argument("--start-surveys", required=True, help="folder of the surveys of the routed B1 layout")
    parser.add_argument("--fast-surveys", required=True, help="folder of the surveys of the fast grade")
    parser.add_argument("--setup", required=True, help="the fast grade's settings")
    parser.add_argument("--checks-setup", required=True, help="settings of B1's checks")
    parser.add_argument("--a0", required=True, help="A0 DEF, the reference of the floorplan check as for B1")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items for the placed count")
    parser.add_argument("--changes", help="change list of the ECO, held to what the DEFs show")
    parser.add_argument("--b1-signoff", help="sign-off report.json of B1 with power and IR drop")
    parser.add_argument("--fast-signoff", help="sign-off report.json of the fast grade with power and IR drop")
    parser.add_argument("--moved-macro", action="append", default=[], help="macro that B0 moved off its A0 place")
    parser.add_argument("--listed", type=int, default=60, help="nets routed again with unchanged pins to list")
    parser.add_argument("--report", help="comparison to write, in reStructuredText")
    parser.add_argument("--waive-skew", help="reason for which a flop skew over the plan's figure, unchanged from B1, "
                                             "is waived")
    arguments = parser.parse_args()

    setup = read_setup(arguments.checks_setup)
    own = read_setup(arguments.setup)
    for name in ("spare_prefix", "fast_slvt_share", "fast_move_limit"):
        if name not in own:
            fail(f"{name} is not set in {arguments.setup}")
    setup.update(own)
    for name in ("macro_masters", "scan_master_prefix", "placed_cell_limit", "slvt_share_limit", "clock_skew_limit"):
        if name not in setup:
            fail(f"{name} is not set in {arguments.checks_setup}")
    arguments.move_limit = setup["fast_move_limit"]
    for path in (arguments.b1, arguments.fast, arguments.b1_chains, arguments.fast_chains, arguments.a0,
                 arguments.pending) + tuple(path for path in (arguments.changes,) if path):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    started = start_checks(types.SimpleNamespace(b1=arguments.fast, setup=arguments.checks_setup, a0=arguments.a0,
                                                 moved_macro=arguments.moved_macro, pending=arguments.pending))
    report = Report()
    print(f"B1 {arguments.b1}\nfast grade {arguments.fast}")
    designs = (read_revision(arguments.b1), read_revision(arguments.fast))
    if designs[0]["dbu"] != designs[1]["dbu"]:
        fail(f"database units differ: {designs[0]['dbu']} in B1, {designs[1]['dbu']} in the fast grade")

    cells = compare_cells(designs, setup, arguments.move_limit, report)
    frame = compare_frame((arguments.b1, arguments.fast), designs, report)
    claims = check_claims(arguments.changes, designs, cells, report) if arguments.changes else None
    nets = compare_nets((arguments.b1, arguments.fast), designs, cells, report)
    pins = compare_pins(designs, report)
    prefix = setup["scan_master_prefix"]
    spare_prefix = setup["spare_prefix"]
    arguments.spare_flops = [sum(1 for name, component in design["components"].items()
                                 if name.startswith(spare_prefix) and component["master"].startswith(prefix))
                             for design in designs]
    chains = compare_chains((arguments.b1_chains, arguments.fast_chains), spare_prefix, arguments.spare_flops, report)
    spares = compare_spares(designs, spare_prefix, report)
    clock = compare_clock_tree(designs, nets["nets"], report)
    nets.pop("nets")

    surveys = read_surveys((arguments.start_surveys, arguments.fast_surveys), report)
    skew = check_skew(surveys, setup["clock_skew_limit"], arguments.waive_skew, report)
    leads = check_leads(surveys, report)
    holds = check_launch_holds(surveys, cells["swapped_registers"], report)

    vt = []
    for side, design in zip(cells["standard"], designs):
        slvt = sum(1 for name in side if design["components"][name]["master"].endswith("_ASAP7_75t_SL"))
        vt.append(slvt / len(side) if side else 0.0)
    report.figure("SLVT share of the standard cells", f"{100 * vt[1]:.2f}%", vt[1] <= setup["slvt_share_limit"],
                  f"<= {100 * setup['slvt_share_limit']:.0f}%")
    print(f"{'':4}  {'  the plan keeps it within':44} {100 * setup['fast_slvt_share']:>13.0f}%  "
          f"{'within' if vt[1] <= setup['fast_slvt_share'] else 'over'}")

    power = compare_power((arguments.b1_signoff, arguments.fast_signoff), report)
    checks = finish_checks(started, arguments.spare_flops[1], report)

    if arguments.report:
        write_report(arguments.report, arguments, designs, setup, cells, frame, claims, nets, pins, chains, spares, clock,
                     surveys, skew, leads, holds, vt, checks, power, report)
        print(f"comparison written to {arguments.report}")
    print()
    if report.misses:
        print(f"FAIL: {len(report.misses)} of the figures above miss their target")
        for miss in report.misses:
            print(f"    {miss.strip()}")
        return 1
    if power is None:
        print("INCOMPLETE: every compared figure meets its target, but power and IR drop were not compared")
        return 0
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
