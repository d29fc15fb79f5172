#!/usr/bin/env python3
"""Hold the B0 layout of weevil to the routed A0, cell by cell, pin by pin and chain by chain."""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

import scan_chains
from check_floorplan import Report, read_setup, unescape
from pin_order import EDGES, edge_orders, order_lines

# the specification's bound on the standard cells that B0 may move
MOVE_LIMIT = 0.20

CELL_NAME = re.compile(r"^(\w+?)(x\d+(?:p\d+)?(?:f|DC)?|xp\d+)_ASAP7_75t_([A-Z]+)$")
PLACE = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
SHAPE = re.compile(r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)? "
                   r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
ORIENTS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
           "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def fail(message):
    sys.exit(f"compare_revisions: {message}")


def read_component(statement, design):
    match = re.match(r"- (\S+) (\S+)", statement)
    if not match:
        fail(f"unparsed component in {design['path']}: {statement[:120]}")
    place = PLACE.search(statement)
    component = {"master": match.group(2), "place": None}
    if place:
        component["place"] = (int(place.group(2)), int(place.group(3)), place.group(4))
    design["components"][unescape(match.group(1))] = component


def read_pin(statement, design):
    match = re.match(r"- (\S+) \+ NET (\S+)", statement)
    if not match or "+ POLYGON" in statement or "+ VIA" in statement:
        fail(f"unparsed pin in {design['path']}: {statement[:120]}")
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    pin = {"net": unescape(match.group(2)), "direction": direction.group(1) if direction else "",
           "special": "+ SPECIAL" in statement, "shapes": [], "location": None}
    ports = re.split(r"\+ PORT\b", statement)
    for port in ports[1:] if len(ports) > 1 else ports:
        place = PLACE.search(port)
        shapes = SHAPE.findall(port)
        if place is None:
            if shapes:
                fail(f"pin {match.group(1)} in {design['path']} has shapes but no place")
            continue
        x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
        if pin["location"] is None:
            pin["location"] = (x, y)
        a, b, c, d = ORIENTS[orient]
        for layer, *corners in shapes:
            left, bottom, right, top = (int(n) for n in corners)
            xs = [x + a * u + b * v for u, v in ((left, bottom), (right, top))]
            ys = [y + c * u + d * v for u, v in ((left, bottom), (right, top))]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    pin["shapes"].sort()
    design["pins"][unescape(match.group(1))] = pin


def read_revision(path):
    """Die, components and pins of a DEF, in database units."""
    design = {"path": path, "components": {}, "pins": {}}
    readers = {"COMPONENTS": read_component, "PINS": read_pin}
    declared = {}
    counted = Counter()
    section = None
    text = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(n) for n in re.findall(r"-?\d+", line)]
                elif words[0] in readers:
                    section = words[0]
                    declared[section] = int(words[1])
                elif len(declared) == len(readers):
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                readers[section](" ".join(text), design)
                counted[section] += 1
                text = []
    if "dbu" not in design or len(design.get("die", [])) != 4:
        fail(f"no UNITS or DIEAREA in {path}")
    for name in readers:
        if name not in declared or counted[name] != declared[name]:
            fail(f"{counted[name]} statements in the {name} section of {path}, header {declared.get(name)}")
    return design


def family(master):
    """Function, drive and Vt tag of a kit cell."""
    match = CELL_NAME.match(master)
    return match.groups() if match else (master, "", "")


def is_repeater(master):
    function = family(master)[0]
    return function in ("BUF", "INV", "CKINVDC") or re.match(r"HB\d$", function) is not None


def kind_of(master, setup):
    if master in setup["macro_masters"]:
        return "macro"
    if master == setup.get("tap_master") or master.startswith("TAPCELL"):
        return "tap"
    if master in setup.get("fill_masters", []) or master.startswith(("FILLER", "DECAP")):
        return "fill"
    return "standard"


def share(count, total):
    return f"{100 * count / total:.2f}%" if total else "n/a"


def um(value, dbu):
    return f"{value / dbu:.3f}"


def compare_cells(a0, b0, setup, report, moved_macros):
    kinds = {}
    for label, design in (("A0", a0), ("B0", b0)):
        kinds[label] = {kind: {name: c for name, c in design["components"].items() if kind_of(c["master"], setup) == kind}
                        for kind in ("standard", "tap", "fill", "macro")}
    a0_cells, b0_cells = kinds["A0"]["standard"], kinds["B0"]["standard"]
    total = len(a0_cells)
    if total == 0:
        fail(f"no standard cells in {a0['path']}")
    dbu = a0["dbu"]

    both = a0_cells.keys() & b0_cells.keys()
    moved = sorted(name for name in both if b0_cells[name]["place"] != a0_cells[name]["place"])
    distances = []
    for name in moved:
        if a0_cells[name]["place"] and b0_cells[name]["place"]:
            (xa, ya, _), (xb, yb, _) = a0_cells[name]["place"], b0_cells[name]["place"]
            distances.append((abs(xb - xa) + abs(yb - ya)) / dbu)
    changes = Counter()
    other_function = []
    for name in both:
        before, after = a0_cells[name]["master"], b0_cells[name]["master"]
        if before == after:
            continue
        (function, drive, vt), (function_b0, drive_b0, vt_b0) = family(before), family(after)
        if function != function_b0:
            other_function.append(f"{name}: {before} to {after}")
        elif drive != drive_b0 and vt != vt_b0:
            changes["resized and Vt-swapped"] += 1
        elif drive != drive_b0:
            changes["resized"] += 1
        else:
            changes["Vt-swapped"] += 1
    added = sorted(b0_cells.keys() - a0_cells.keys())
    removed = sorted(a0_cells.keys() - b0_cells.keys())
    added_logic = [f"{name} {b0_cells[name]['master']}" for name in added if not is_repeater(b0_cells[name]["master"])]
    removed_logic = [f"{name} {a0_cells[name]['master']}" for name in removed if not is_repeater(a0_cells[name]["master"])]
    unplaced = [name for name, cell in b0_cells.items() if cell["place"] is None]
    other_kind = sorted(name for name in a0["components"].keys() & b0["components"].keys()
                        if kind_of(a0["components"][name]["master"], setup) != kind_of(b0["components"][name]["master"], setup))

    report.figure("A0 standard cells", total, True)
    report.figure("B0 standard cells", len(b0_cells), True)
    moved_share = len(moved) / total
    report.figure("standard cells moved", f"{len(moved)}, {share(len(moved), total)}", moved_share <= MOVE_LIMIT,
                  f"<= {100 * MOVE_LIMIT:.0f}%")
    report.figure("standard cells added", len(added), True)
    report.figure("  added cells other than buffers and inverters", len(added_logic), not added_logic, "0")
    report.figure("standard cells resized or Vt-swapped", sum(changes.values()), True)
    report.figure("  cells of another function under their A0 name", len(other_function), not other_function, "0")
    report.figure("standard cells removed", len(removed), True)
    report.figure("  removed cells other than buffers and inverters", len(removed_logic), not removed_logic, "0")
    report.figure("standard cells unplaced in B0", len(unplaced), not unplaced, "0")
    report.figure("cells of another kind under their A0 name", len(other_kind), not other_kind, "0")
    for line in (other_function + added_logic + removed_logic + unplaced + other_kind)[:10]:
        print(f"        {line}")

    taps = kinds["A0"]["tap"], kinds["B0"]["tap"]
    tap_moved = [name for name in taps[0].keys() & taps[1].keys() if taps[0][name]["place"] != taps[1][name]["place"]]
    macros = kinds["A0"]["macro"], kinds["B0"]["macro"]
    macro_unmatched = sorted(macros[0].keys() ^ macros[1].keys())
    macro_moved = sorted(name for name in macros[0].keys() & macros[1].keys()
                         if macros[0][name]["place"] != macros[1][name]["place"])
    macro_unlisted = [name for name in macro_moved if name not in moved_macros]
    unknown = sorted(set(moved_macros) - macros[0].keys())
    report.figure("macros of A0 missing or new", len(macro_unmatched), not macro_unmatched, "0")
    report.figure("listed macros that A0 does not have", len(unknown), not unknown, "0")
    report.figure("macros moved, not listed", len(macro_unlisted), not macro_unlisted, "0")
    for name in (macro_unmatched + unknown + macro_unlisted)[:10]:
        print(f"        {name}")

    return {
        "total": total, "b0_total": len(b0_cells), "moved": moved, "distances": distances, "changes": changes,
        "other_function": other_function, "added": added, "added_logic": added_logic, "removed": removed,
        "removed_logic": removed_logic, "unplaced": unplaced, "other_kind": other_kind,
        "taps": (len(taps[0]), len(taps[1]), len(taps[0].keys() - taps[1].keys()),
                 len(taps[1].keys() - taps[0].keys()), len(tap_moved)),
        "fill": (len(kinds["A0"]["fill"]), len(kinds["B0"]["fill"])),
        "macros": (len(macros[0]), len(macros[1]), macro_moved, macro_unlisted),
    }


def compare_pins(a0, b0, strip, report):
    dbu = a0["dbu"]
    a0_box = [n / dbu for n in a0["die"]]
    b0_box = [n / dbu for n in b0["die"]]
    signal = {label: {name: pin for name, pin in design["pins"].items() if not pin["special"]}
              for label, design in (("A0", a0), ("B0", b0))}
    locations = {label: {name: tuple(n / dbu for n in pin["location"]) if pin["location"] else None
                         for name, pin in pins.items()} for label, pins in signal.items()}
    orders = {}
    for label, box in (("A0", a0_box), ("B0", b0_box)):
        orders[label], stray = edge_orders(box, locations[label])
        report.figure(f"{label} signal pins on no single edge", len(stray), not stray, "0")
        for name in stray[:10]:
            print(f"        {name}")

    edge_now = {name: edge for edge, names in orders["A0"].items() for name in names}
    off = {edge: [] for edge in EDGES}
    shifts = {edge: set() for edge in EDGES}
    for name, pin in signal["A0"].items():
        edge = edge_now.get(name)
        other = signal["B0"].get(name)
        if edge is None or other is None:
            continue
        dx = -strip if edge == "east" else 0
        wanted = [(layer, x0 + dx, y0, x1 + dx, y1) for layer, x0, y0, x1, y1 in pin["shapes"]]
        if other["location"]:
            shifts[edge].add((other["location"][0] - pin["location"][0], other["location"][1] - pin["location"][1]))
        if other["shapes"] != wanted or other["net"] != pin["net"] or other["direction"] != pin["direction"]:
            where = " ".join(um(n, dbu) for n in other["location"]) if other["location"] else "unplaced"
            off[edge].append(f"{name} at {where}, A0 at {' '.join(um(n, dbu) for n in pin['location'])}")
    unmatched = sorted(signal["A0"].keys() ^ signal["B0"].keys())
    report.figure("signal pins of A0 missing or new", len(unmatched), not unmatched, "0")
    for name in unmatched[:10]:
        print(f"        {name}")
    for edge in EDGES:
        rule = "moved west by the strip" if edge == "east" else "at their A0 shapes"
        report.figure(f"{edge} pins not {rule}", len(off[edge]), not off[edge], "0")
        for line in off[edge][:10]:
            print(f"        {line}")
        reordered = orders["A0"][edge] != orders["B0"][edge]
        report.figure(f"{edge} pin order against A0", "other" if reordered else "same", not reordered, "same")

    supply = []
    edge_x = b0["die"][2]
    for name in sorted(set(a0["pins"]) | set(b0["pins"])):
        pins = a0["pins"].get(name), b0["pins"].get(name)
        if not any(pin and pin["special"] for pin in pins):
            continue
        before = set(pins[0]["shapes"]) if pins[0] else set()
        after = set(pins[1]["shapes"]) if pins[1] else set()
        kept = {shape for shape in before if shape[3] <= edge_x}
        differ = sorted(kept ^ after)
        supply.append((name, len(before), len(before) - len(kept), len(after), len(differ)))
        report.figure(f"{name} shapes other than A0's inside the B0 die", len(differ), not differ, "0")
        for layer, x0, y0, x1, y1 in differ[:5]:
            side = "B0 only" if (layer, x0, y0, x1, y1) in after else "A0 only"
            print(f"        {layer} {um(x0, dbu)} {um(y0, dbu)} {um(x1, dbu)} {um(y1, dbu)} ({side})")

    return {"orders": orders, "locations": locations, "off": off, "shifts": shifts, "supply": supply,
            "unmatched": unmatched}


def compare_chains(paths, setup, report, moved):
    traced = []
    count = int(setup["scan_chains"])
    for label, path in zip(("A0", "B0"), paths):
        try:
            netlist = scan_chains.Netlist(path)
        except (OSError, ValueError, IndexError) as error:
            fail(f"{path}: {error}")
        chains, flops, errors = scan_chains.trace_chains(netlist, count, setup["scan_master_prefix"],
                                                         int(setup["scan_chain_limit"]))
        report.figure(f"{label} chain trace errors", len(errors), not errors, "0")
        for error in errors[:10]:
            print(f"        {error}")
        traced.append(chains)
    rows = []
    position = [{}, {}]
    for index in range(count):
        chains = traced[0][index], traced[1][index]
        for side, chain in enumerate(chains):
            for place, flop in enumerate(chain[4] if chain else []):
                position[side][flop] = (index, place)
        if None in chains:
            rows.append((index, None, None, "not traced"))
            continue
        (_, clock, length, _, flops), (_, clock_b0, length_b0, _, flops_b0) = chains
        first = next((place for place, (x, y) in enumerate(zip(flops, flops_b0)) if x != y), None)
        if first is None and length != length_b0:
            first = min(length, length_b0)
        note = "" if first is None and clock == clock_b0 else (
            f"{clock_b0}, A0 {clock}" if clock != clock_b0 else f"first at position {first}")
        rows.append((index, length, length_b0, note))
    differ = [row for row in rows if row[3]]
    report.figure("chains other than A0's in flops or order", len(differ), not differ, "0")
    for index, _, _, note in differ[:10]:
        print(f"        chain {index}: {note}")
    moved_flops = [name for name in moved if name in position[0]]
    off_place = [name for name in moved_flops if position[1].get(name) != position[0][name]]
    report.figure("moved scan flops off their A0 chain place", len(off_place), not off_place, "0")
    return {"rows": rows, "moved_flops": len(moved_flops), "off_place": len(off_place),
            "flops": (len(position[0]), len(position[1]))}


def revision_note():
    here = os.path.dirname(os.path.abspath(__file__))
    try:
        commit = subprocess.run(["git", "-C", here, "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", here, "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.rstrip()
    except (OSError, subprocess.CalledProcessError):
        return "no known commit"
    if not dirty:
        return f"commit {commit}"
    paths = sorted(line[3:].split(" -> ")[-1] for line in dirty.splitlines() if line.strip())
    return f"commit {commit} with uncommitted changes in {', '.join(paths)}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def write_report(path, arguments, a0, b0, strip_sites, cells, pins, chains, misses):
    dbu = a0["dbu"]
    total = cells["total"]
    die = lambda design: f"{um(design['die'][2] - design['die'][0], dbu)} x {um(design['die'][3] - design['die'][1], dbu)}"
    lines = [f".. generated by scripts/compare_revisions.py (make b0-compare) from {arguments.a0} (A0) "
             f"and {arguments.b0} (B0), {revision_note()}", "",
             "B0 against A0", "=============", "",
             f"B0 is held to A0 cell by cell and pin by pin. The strip is {strip_sites} sites "
             f"({um(strip_sites * round(arguments.site_width * dbu), dbu)} um) at the east edge. "
             f"At most {100 * MOVE_LIMIT:.0f}% of A0's standard cells may move. "
             "Taps, fill and decap are counted apart from the standard cells.", ""]
    if misses:
        lines += [f"The comparison misses {len(misses)} figures: {'; '.join(misses)}.", ""]
    else:
        lines += ["Every figure of the comparison meets its rule.", ""]

    taps, fill, macros = cells["taps"], cells["fill"], cells["macros"]
    lines += table("Outlines", ["revision", "die (um)", "standard cells", "taps and endcaps", "fill and decap", "macros"],
                   [["A0", die(a0), f"{total:,}", f"{taps[0]:,}", f"{fill[0]:,}", macros[0]],
                    ["B0", die(b0), f"{cells['b0_total']:,}", f"{taps[1]:,}", f"{fill[1]:,}", macros[1]]])

    changes = cells["changes"]
    rows = [["moved (other place or orientation)", f"{len(cells['moved']):,}", share(len(cells["moved"]), total)]]
    if chains:
        rows.append(["moved scan flops, off their A0 chain place", f"{chains['moved_flops']:,}, {chains['off_place']}",
                     share(chains["moved_flops"], total)])
    rows += [["added", f"{len(cells['added']):,}", share(len(cells["added"]), total)],
             ["added, other than buffers and inverters", len(cells["added_logic"]), share(len(cells["added_logic"]), total)],
             ["resized", changes["resized"], share(changes["resized"], total)],
             ["Vt-swapped", changes["Vt-swapped"], share(changes["Vt-swapped"], total)],
             ["resized and Vt-swapped", changes["resized and Vt-swapped"], share(changes["resized and Vt-swapped"], total)],
             ["other function under the A0 name", len(cells["other_function"]), share(len(cells["other_function"]), total)],
             ["removed", f"{len(cells['removed']):,}", share(len(cells["removed"]), total)],
             ["removed, other than buffers and inverters", len(cells["removed_logic"]),
              share(len(cells["removed_logic"]), total)],
             ["unplaced in B0", len(cells["unplaced"]), share(len(cells["unplaced"]), total)]]
    lines += table(f"Standard cells of B0 against the {total:,} of A0", ["change", "cells", "share of A0"], rows)
    if cells["distances"]:
        distances = cells["distances"]
        lines += [f"The moved cells travel {sum(distances) / len(distances):.2f} um on average and "
                  f"{max(distances):.2f} um at most (x and y added).", ""]
    lines += table("Taps and endcaps", ["A0", "B0", "removed", "added", "moved"], [[f"{n:,}" for n in taps]])
    moved_macros = ", ".join(macros[2]) or "none"
    lines += [f"Macros moved: {moved_macros}. Moved without being listed: {len(macros[3])}.", ""]

    orders, locations, shifts = pins["orders"], pins["locations"], pins["shifts"]
    rows = []
    for edge in EDGES:
        found = sorted(shifts[edge])
        x_shift = ", ".join(sorted({um(dx, dbu) for dx, _ in found})) or "none"
        y_shift = ", ".join(sorted({um(dy, dbu) for _, dy in found})) or "none"
        rows.append([edge, len(orders["A0"][edge]), len(orders["B0"][edge]), x_shift, y_shift, len(pins["off"][edge])])
    lines += table("Signal pins by edge", ["edge", "A0 pins", "B0 pins", "x shift (um)", "y shift (um)", "pins off"], rows)

    def where(label, name):
        location = locations[label].get(name)
        return f"{location[0]:.3f}, {location[1]:.3f}" if location else "missing"
    rows = []
    for edge in EDGES:
        names = orders["A0"][edge]
        for end, name in (("first", names[0] if names else None), ("last", names[-1] if names else None)):
            if name:
                rows.append([f"{edge}, {end}", f"``{name}``", where("A0", name), where("B0", name)])
    lines += table("First and last pin of each edge, from its west or south end",
                   ["edge", "pin", "A0 x, y (um)", "B0 x, y (um)"], rows)
    lines += table("Supply pin shapes", ["pin", "A0 shapes", "A0 shapes past the B0 edge", "B0 shapes", "differences"],
                   [list(row) for row in pins["supply"]])

    if chains:
        differ = [row for row in chains["rows"] if row[3]]
        lines += [f"The scan chains were traced in {arguments.a0_netlist} and {arguments.b0_netlist}: "
                  f"{chains['flops'][0]:,} and {chains['flops'][1]:,} flops on {len(chains['rows'])} chains, "
                  f"{len(chains['rows']) - len(differ)} chains the same in flops and order.", ""]
        if differ:
            lines += table("Chains that differ", ["chain", "A0 flops", "B0 flops", "difference"],
                           [[index, length if length is not None else "-", length_b0 if length_b0 is not None else "-", note]
                            for index, length, length_b0, note in differ])
    else:
        lines += ["No netlists were given, so the scan chains were not compared.", ""]
    if arguments.pin_order:
        written = "written" if not any(pins["off"].values()) and not pins["unmatched"] else "not written, because pins differ"
        lines += [f"The B0 pin order ({arguments.pin_order}) was {written}.", ""]
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0", required=True, help="A0 DEF")
    parser.add_argument("--b0", required=True, help="B0 DEF")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--a0-netlist")
    parser.add_argument("--b0-netlist")
    parser.add_argument("--moved-macro", action="append", default=[], help="macro that B0 may move off its A0 place")
    parser.add_argument("--report", help="comparison to write, in reStructuredText")
    parser.add_argument("--pin-order", help="B0 pin order to write, when every pin meets its rule")
    arguments = parser.parse_args()
    if bool(arguments.a0_netlist) != bool(arguments.b0_netlist):
        fail("give both netlists or neither")

    setup = read_setup(arguments.setup)
    for name in ("b0_strip", "site_width", "macro_masters", "scan_chains", "scan_master_prefix", "scan_chain_limit"):
        if name not in setup:
            fail(f"{name} is not set in {arguments.setup}")
    arguments.site_width = setup["site_width"]
    strip_sites = round(setup["b0_strip"] / setup["site_width"])
    if abs(strip_sites * setup["site_width"] - setup["b0_strip"]) > 1e-6:
        fail(f"b0_strip {setup['b0_strip']} um is no whole number of sites")

    a0 = read_revision(arguments.a0)
    b0 = read_revision(arguments.b0)
    if a0["dbu"] != b0["dbu"]:
        fail(f"database units differ: {a0['dbu']} in A0, {b0['dbu']} in B0")
    dbu = a0["dbu"]
    strip = strip_sites * round(setup["site_width"] * dbu)
    report = Report()
    print(f"A0 {arguments.a0}\nB0 {arguments.b0}\nstrip {strip_sites} sites, {um(strip, dbu)} um")

    wanted = [a0["die"][0], a0["die"][1], a0["die"][2] - strip, a0["die"][3]]
    report.figure("B0 die against A0's less the strip", "same" if b0["die"] == wanted else
                  " ".join(um(n, dbu) for n in b0["die"]), b0["die"] == wanted, " ".join(um(n, dbu) for n in wanted))
    cells = compare_cells(a0, b0, setup, report, arguments.moved_macro)
    pins = compare_pins(a0, b0, strip, report)
    chains = None
    if arguments.a0_netlist:
        chains = compare_chains((arguments.a0_netlist, arguments.b0_netlist), setup, report, cells["moved"])

    if arguments.pin_order:
        if any(pins["off"].values()) or pins["unmatched"]:
            print(f"pin order not written to {arguments.pin_order}, because pins differ")
        else:
            os.makedirs(os.path.dirname(arguments.pin_order) or ".", exist_ok=True)
            lines = [f"# generated by scripts/compare_revisions.py (make b0-compare) from {arguments.b0}, "
                     f"held to the pins of {arguments.a0}"]
            with open(arguments.pin_order, "w") as out:
                out.write("\n".join(lines + order_lines(pins["orders"]["B0"], pins["locations"]["B0"])) + "\n")
            print(f"pin order written to {arguments.pin_order}")
    if arguments.report:
        write_report(arguments.report, arguments, a0, b0, strip_sites, cells, pins, chains, report.misses)
        print(f"comparison written to {arguments.report}")

    print()
    if report.misses:
        print(f"FAIL: {len(report.misses)} of the figures above miss their target")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
