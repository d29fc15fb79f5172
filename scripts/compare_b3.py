#!/usr/bin/env python3
"""Hold the B3 layout of weevil to the routed B2: cells, renames, new registers, removed gates,
pins, nets, clock nets and chains, against the patch's change list."""

import argparse
import re
import sys
from collections import defaultdict

from check_floorplan import Report
from compare_b1 import ANCHOR_BUCKET, MAKE_WAY_UM, make_way_distance, points_of, read_nets, segments_of
from compare_revisions import read_revision, table

FILL = ("FILLER", "TAP", "DECAP")
FILL_MASTERS = ("FILLER", "FILLERxp", "DECAP", "TAPCELL")
LOGIC_PREFIX = "eco3_"
LISTED = 20


def fail(message):
    sys.exit(f"compare_b3: {message}")


def listing(names):
    for name in list(names)[:LISTED]:
        print(f"        {name}")


def is_fill(name, master):
    return name.startswith(FILL) or master.startswith(FILL_MASTERS)


def read_changes(path):
    changes = {"added": {}, "removed": {}, "renamed": {}, "reconnected": [], "clock": [], "summary": {}}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if line.startswith(("cells added", "cells removed", "cells renamed", "nets to route again", "nets removed")):
            changes["summary"][" ".join(words[:-1])] = int(words[-1])
        elif words[0] == "added" and len(words) == 3:
            changes["added"][words[1].replace("\\", "")] = words[2]
        elif words[0] == "removed" and len(words) == 3:
            changes["removed"][words[1].replace("\\", "")] = words[2]
        elif words[0] == "renamed" and len(words) == 3:
            changes["renamed"][words[1]] = words[2]
        elif words[0] == "reconnected" and len(words) == 4:
            changes["reconnected"].append(words[1].replace("\\", ""))
        elif words[:2] == ["clock", "sink"] and len(words) == 4:
            changes["clock"].append((words[2], words[3].replace("\\", "")))
        else:
            fail(f"cannot read '{line.strip()}' in {path}")
    return changes


def read_chains(path, renamed):
    """Each chain's clock and its flops in order, with the parity ahead of each, from the chain trace."""
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words or words[0] == "chain":
            continue
        if not line.startswith(" ") and len(words) == 4:
            current = chains[words[0]] = [words[1]]
        elif line.startswith(" ") and len(words) == 3 and current is not None:
            name = words[1].replace("\\", "")
            current.append((renamed.get(name, name), words[2]))
        else:
            fail(f"cannot read '{line.strip()}' in {path}")
    if not chains:
        fail(f"no chain in {path}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--b2", required=True, help="B2 DEF")
    parser.add_argument("--b3", required=True, help="B3 DEF")
    parser.add_argument("--changes", required=True, help="change list of the B3 patch")
    parser.add_argument("--b2-chains", required=True)
    parser.add_argument("--b3-chains", required=True)
    parser.add_argument("--new-register", action="append", default=[], help="register that B3 adds")
    parser.add_argument("--report", help="comparison to write, in reStructuredText")
    arguments = parser.parse_args()

    b2 = read_revision(arguments.b2)
    b3 = read_revision(arguments.b3)
    changes = read_changes(arguments.changes)
    renamed = changes["renamed"]
    report = Report()

    # cells: every B2 cell kept in place under its B3 name, or removed as the change list says
    kept = moved = resized = 0
    missing, wrong_removed, stray = [], [], []
    for name, cell in b2["components"].items():
        if is_fill(name, cell["master"]):
            continue
        new = renamed.get(name, name)
        other = b3["components"].get(new)
        if other is None:
            if name in changes["removed"]:
                continue
            missing.append(name)
        elif other["master"] != cell["master"]:
            resized += 1
            stray.append(f"{name} {cell['master']} -> {other['master']}")
        elif other["place"] != cell["place"]:
            moved += 1
            stray.append(f"{name} moved")
        else:
            kept += 1
        if other is not None and name in changes["removed"]:
            wrong_removed.append(name)
    renamed_back = [old for old in renamed if old in b3["components"]]
    added = {name: cell["master"] for name, cell in b3["components"].items()
             if not is_fill(name, cell["master"]) and name not in b2["components"] and name not in renamed.values()}
    unclaimed = sorted(name for name in added if name not in changes["added"])
    claimed_missing = sorted(name for name in changes["added"] if name not in added)
    new_registers = sorted(name for name in added if not name.startswith(LOGIC_PREFIX))
    expected_registers = sorted(arguments.new_register)
    report.figure("B2 cells kept in place, fill aside", kept, True)
    report.figure("B2 cells moved", moved, moved == 0, "0")
    report.figure("B2 cells resized or swapped", resized, resized == 0, "0")
    listing(stray)
    report.figure("B2 cells missing and not listed as removed", len(missing), not missing, "0")
    listing(missing)
    report.figure("cells listed as removed and still there", len(wrong_removed), not wrong_removed, "0")
    listing(wrong_removed)
    report.figure("B2 cells removed", len(changes["removed"]), len(changes["removed"]) == changes["summary"].get("cells removed"))
    report.figure("cells renamed, same master and place", len(renamed), len(renamed) == changes["summary"].get("cells renamed") and not renamed_back)
    listing(renamed_back)
    report.figure(f"cells added, copied logic ({LOGIC_PREFIX}*)", sum(name.startswith(LOGIC_PREFIX) for name in added), True)
    report.figure("cells added, new registers", len(new_registers), new_registers == expected_registers,
                  " ".join(expected_registers))
    listing(new_registers)
    report.figure("added cells not in the change list", len(unclaimed), not unclaimed, "0")
    listing(unclaimed)
    report.figure("change list cells not in the layout", len(claimed_missing), not claimed_missing, "0")
    listing(claimed_missing)

    # pins
    pin_changes = sorted(name for name in b2["pins"].keys() | b3["pins"].keys()
                         if b2["pins"].get(name) != b3["pins"].get(name))
    report.figure("pins changed", len(pin_changes), not pin_changes, "0")
    listing(pin_changes)
    report.figure("die", " ".join(str(value) for value in b3["die"]), b3["die"] == b2["die"], "B2's")

    # nets: pins under the new names, wiring, and how far the router moved the wires of unchanged nets
    nets = [read_nets(arguments.b2), read_nets(arguments.b3)]

    def mapped(pins):
        return frozenset((renamed.get(cell, cell), pin) for cell, pin in pins)

    pins_changed = set()
    rerouted = []
    for name in nets[0].keys() & nets[1].keys():
        (pins, use, wires, _), (pins_b3, use_b3, wires_b3, _) = nets[0][name], nets[1][name]
        pins_b3 = frozenset((cell, pin) for cell, pin in pins_b3 if not is_fill(cell, ""))
        if mapped(pins) != pins_b3:
            pins_changed.add(name)
        if wires != wires_b3 or use != use_b3:
            rerouted.append(name)
    unchanged = sorted(name for name in rerouted if name not in pins_changed)
    dbu = b3["dbu"]
    anchors = defaultdict(list)
    for side, design, names in ((1, b3, added), (0, b2, changes["removed"])):
        for name in names:
            place = design["components"][name]["place"]
            if place:
                anchors[(place[0] // ANCHOR_BUCKET, place[1] // ANCHOR_BUCKET)].append(place[:2])
    for name in pins_changed | (nets[1].keys() - nets[0].keys()):
        for x, y in points_of(segments_of(nets[1][name][3])):
            anchors[(x // ANCHOR_BUCKET, y // ANCHOR_BUCKET)].append((x, y))
    make_way, far = {}, []
    for name in unchanged:
        distance = make_way_distance(nets[0][name][3], nets[1][name][3], anchors, dbu)
        if distance is not None and distance <= MAKE_WAY_UM:
            make_way[name] = distance
        else:
            far.append(name)
    clock_nets = {name for name, (_, use, _, _) in nets[1].items() if use == "CLOCK"}
    clock_pin_changes = sorted(name for name in pins_changed if name in clock_nets)
    expected_clock = sorted({net for net, _ in changes["clock"]})
    sinks_ok = all(tuple(pin.rsplit("/", 1)) in nets[1][net][0] for net, pin in changes["clock"])
    clock_moved = sorted(name for name in make_way if name in clock_nets)
    new_nets = sorted(nets[1].keys() - nets[0].keys())
    unrouted_new = [name for name in new_nets if nets[1][name][2] is None and len(nets[1][name][0]) > 1]
    report.figure("nets with changed pins", len(pins_changed), True)
    report.figure("  of them clock nets, each only gaining new registers", len(clock_pin_changes),
                  clock_pin_changes == expected_clock and sinks_ok, " ".join(expected_clock))
    report.figure("nets routed again", len(rerouted), True)
    report.figure(f"  moved by the router to make way, within {MAKE_WAY_UM:g} um", len(make_way), True)
    report.figure("    farthest from the change, um", f"{max(make_way.values(), default=0):.1f}", True)
    report.figure("    of them clock nets", len(clock_moved), True)
    listing(clock_moved)
    report.figure("  routed again with unchanged pins away from the change", len(far), not far, "0")
    listing(far)
    report.figure("nets added", len(new_nets), True)
    report.figure("  added nets of two or more pins without wires", len(unrouted_new), not unrouted_new, "0")
    report.figure("nets removed", len(nets[0].keys() - nets[1].keys()), True)

    # chains: B2's chains, flop for flop, under the new names
    chains = [read_chains(arguments.b2_chains, renamed), read_chains(arguments.b3_chains, {})]
    chain_changes = sorted(name for name in chains[0].keys() | chains[1].keys()
                           if chains[0].get(name) != chains[1].get(name))
    report.figure("scan chains", len(chains[1]), True)
    report.figure("chains other than B2's", len(chain_changes), not chain_changes, "0")
    listing(chain_changes)

    if arguments.report:
        rows = [["B2 cells kept in place", kept], ["B2 cells moved or resized", moved + resized],
                ["B2 cells removed", len(changes["removed"])], ["cells renamed", len(renamed)],
                ["cells added, copied logic", sum(name.startswith(LOGIC_PREFIX) for name in added)],
                ["cells added, new registers", len(new_registers)],
                ["pins changed", len(pin_changes)], ["nets with changed pins", len(pins_changed)],
                ["clock nets with new sinks", len(clock_pin_changes)],
                ["nets moved by the router to make way", len(make_way)],
                ["farthest such move, um", f"{max(make_way.values(), default=0):.1f}"],
                ["clock nets among them", len(clock_moved)],
                ["scan chains as B2's", len(chains[1]) - len(chain_changes)]]
        with open(arguments.report, "w") as handle:
            handle.write("B3 against B2\n=============\n\n")
            handle.write(f"Written by scripts/compare_b3.py (make b3-compare) from {arguments.b2} and {arguments.b3}.\n\n")
            handle.write("\n".join(table("Comparison", ["item", "count"], rows)))
            handle.write("\nNew registers: " + ", ".join(f"``{name}``" for name in new_registers) + ".\n")
            if clock_moved:
                handle.write("\nClock nets whose wires the router moved: " + ", ".join(f"``{name}``" for name in clock_moved) + ".\n")
            handle.write(f"\nVerdict: {'PASS' if not report.misses else 'FAIL'}.\n")
    if report.misses:
        print(f"compare_b3: FAIL, {len(report.misses)} misses")
        sys.exit(1)
    print("compare_b3: PASS")


if __name__ == "__main__":
    main()
