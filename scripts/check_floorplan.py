#!/usr/bin/env python3
"""Hold a placed DEF of weevil and the flow's settings to the floorplan and scan targets."""

import argparse
import bisect
import math
import os
import re
import sys
from collections import defaultdict

WEST_PORTS = ("llr_",)
EAST_PORTS = ("dec_",)
NORTH_PORTS = ("ahb_", "irq", "core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n")
SOUTH_PORTS = ("scan_",)
ORIENTATIONS = {"N": "R0", "FN": "MY"}


def read_setup(path):
    """Read the plain `set name value` lines of a Tcl settings file."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        value = value.replace("$::env(FLOW_HOME)", os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
        value = re.sub(r"\$(\w+)", lambda m: str(settings.get(m.group(1), m.group(0))), value)
        if value.startswith("{") and value.endswith("}"):
            settings[name] = value[1:-1].split()
            continue
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = value
    return settings


def read_lef(path, cells, vias):
    """Sizes, classes, pin directions and M7 shapes of cells, and the fixed vias."""
    cell = None
    via = None
    pin = None
    layer = None
    for raw in open(path):
        words = raw.split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            cell = {"size": (0.0, 0.0), "class": "", "pins": {}, "m7": []}
            cells[words[1]] = cell
        elif key == "VIA" and cell is None and len(words) >= 2:
            via = vias.setdefault(words[1], [])
        elif key == "END" and len(words) > 1 and cell is None and via is not None:
            via = None
        elif cell is None:
            if via is not None and key == "LAYER":
                layer = words[1]
            elif via is not None and key == "RECT" and layer == "M7":
                via.append(tuple(float(w) for w in words[1:5]))
            continue
        elif key == "CLASS" and pin is None:
            cell["class"] = " ".join(w for w in words[1:] if w != ";")
        elif key == "SIZE":
            cell["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            cell["pins"][pin] = "INPUT"
        elif key == "DIRECTION" and pin is not None:
            cell["pins"][pin] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and layer == "M7":
            cell["m7"].append(tuple(float(w) for w in words[1:5]))
        elif key == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif cell is not None and words[1] in cells:
                cell = None
    return cells


def statements(lines):
    """Join the lines of a DEF section into statements that end with a semicolon."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path, lef_vias, wanted=("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")):
    design = {"components": {}, "pins": {}, "nets": {}, "m7_blockages": [], "m7_shapes": [],
              "tracks_m7": None, "vias": dict(lef_vias), "layers_used": set()}
    sections = defaultdict(list)
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers
        elif words[0] == "TRACKS" and words[-2] == "M7" and words[1] == "X":
            design["tracks_m7"] = (float(words[2]), int(words[4]), float(words[6]))
        elif words[0] in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section in wanted:
            sections[section].append(line)

    dbu = design["dbu"]
    design["die"] = [n / dbu for n in design["die"]]

    for text in statements(sections["VIAS"]):
        match = re.match(r"- (\S+)", text)
        if not match:
            continue
        name = match.group(1)
        if "LAYERS" in text and " M7 " in text + " ":
            cut = [float(n) for n in re.search(r"CUTSIZE (\d+) (\d+)", text).groups()]
            spacing = [float(n) for n in re.search(r"CUTSPACING (\d+) (\d+)", text).groups()]
            enclosure = [float(n) for n in re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
            rows, columns = [int(n) for n in re.search(r"ROWCOL (\d+) (\d+)", text).groups()]
            width = columns * cut[0] + (columns - 1) * spacing[0] + 2 * enclosure[2]
            height = rows * cut[1] + (rows - 1) * spacing[1] + 2 * enclosure[3]
            design["vias"][name] = [(-width / 2 / dbu, -height / 2 / dbu, width / 2 / dbu, height / 2 / dbu)]
        else:
            rects = re.findall(r"RECT M7 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if rects:
                design["vias"][name] = [tuple(float(n) / dbu for n in rect) for rect in rects]

    for text in statements(sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+)(.*)", text)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        component = {"master": master, "placed": place is not None}
        if place:
            component["status"] = place.group(1)
            component["x"] = float(place.group(2)) / dbu
            component["y"] = float(place.group(3)) / dbu
            component["orient"] = place.group(4)
        design["components"][unescape(name)] = component

    for text in statements(sections["PINS"]):
        match = re.match(r"- (\S+) \+ NET (\S+)", text)
        if not match:
            continue
        name = unescape(match.group(1))
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        pin = {"net": unescape(match.group(2)), "layers": re.findall(r"\+ LAYER (\S+)", text),
               "special": "+ SPECIAL" in text, "direction": direction.group(1) if direction else ""}
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if place:
            pin["x"] = float(place.group(2)) / dbu
            pin["y"] = float(place.group(3)) / dbu
            for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                if layer == "M7":
                    left, bottom, right, top = (float(n) / dbu for n in corners)
                    design["m7_shapes"].append((pin["x"] + left, pin["y"] + bottom, pin["x"] + right, pin["y"] + top))
        design["pins"][name] = pin

    for text in statements(sections["BLOCKAGES"]):
        match = re.search(r"LAYER M7 .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            design["m7_blockages"].append(tuple(float(n) / dbu for n in match.groups()))

    for text in statements(sections["SPECIALNETS"]):
        wire_shapes(text, design, special=True)

    for text in statements(sections["NETS"]):
        match = re.match(r"- (\S+)", text)
        if not match:
            continue
        name = unescape(match.group(1))
        head = text.split(" + ")[0]
        connections = [(unescape(c), p) for c, p in re.findall(r"\( (\S+) (\S+) \)", head)]
        design["nets"][name] = connections
        if "ROUTED" in text:
            wire_shapes(text, design, special=False)
    return design


def wire_shapes(text, design, special):
    """Collect M7 shapes and the layers that wires use."""
    dbu = design["dbu"]
    for segment in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
        words = segment.split()
        layer = words[0]
        design["layers_used"].add((layer, special))
        width = float(words[1]) / dbu if special and re.match(r"^\d+$", words[1]) else 0.032
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
            previous = points[-1] if points else (0.0, 0.0)
            points.append((previous[0] if x == "*" else float(x) / dbu, previous[1] if y == "*" else float(y) / dbu))
        via = re.search(r"\) (\w+)\s*$", segment.strip())
        if via and via.group(1) in design["vias"] and points:
            x, y = points[-1]
            for left, bottom, right, top in design["vias"][via.group(1)]:
                design["m7_shapes"].append((x + left, y + bottom, x + right, y + top))
        if layer != "M7" or len(points) < 2:
            continue
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            half = width / 2
            design["m7_shapes"].append((min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))


def union_area(rects):
    """Area of a union of rectangles, by compressed coordinates."""
    rects = [r for r in rects if r[2] > r[0] and r[3] > r[1]]
    if not rects:
        return 0.0
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0.0
        top = -math.inf
        for bottom, upper in spans:
            if upper <= top:
                continue
            covered += upper - max(bottom, top)
            top = upper
        area += covered * (right - left)
    return area


def clip(rect, box):
    return (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))


class Report:
    def __init__(self):
        self.misses = []

    def figure(self, label, value, passed, target=""):
        status = "ok" if passed else "MISS"
        print(f"{status:4}  {label:44} {value:>14}  {target}")
        if not passed:
            self.misses.append(label)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--reference", help="A0 DEF that a B0 DEF is held to, in place of the rules taken from its die")
    parser.add_argument("--moved-macro", action="append", default=[], help="macro that B0 may move off its A0 place")
    arguments = parser.parse_args()

    setup = read_setup(arguments.setup)
    cells = {}
    vias = {}
    lef_dir = setup["lef_dir"]
    tags = dict(zip(setup["vt_tags"][0::2], setup["vt_tags"][1::2]))
    lefs = [setup["tech_lef"]]
    lefs += [f"{lef_dir}/asap7sc7p5t_28_{tags[vt]}_1x_220121a.lef" for vt in setup["vt_list"]]
    lefs += [f"{lef_dir}/{master}.lef" for master in setup["macro_masters"]]
    for path in lefs + arguments.lef:
        read_lef(path, cells, vias)
    design = read_def(arguments.def_path, vias)
    report = Report()
    reference = None
    if arguments.reference:
        if not setup.get("b0_strip"):
            sys.exit(f"check_floorplan: b0_strip is not set in {arguments.setup}")
        reference = read_def(arguments.reference, {}, wanted=("COMPONENTS", "PINS"))

    die_width = design["die"][2] - design["die"][0]
    die_height = design["die"][3] - design["die"][1]
    margin = setup["core_margin"]
    site = setup["site_width"]
    row = setup["row_height"]
    core = (margin, margin,
            margin + math.floor((die_width - 2 * margin) / site + 1e-6) * site,
            margin + math.floor((die_height - 2 * margin) / row + 1e-6) * row)
    halo = setup["macro_halo"]
    strip = setup["band_strip"]
    print(f"die {die_width:.2f} x {die_height:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")

    # B0 has given up the strip, so its die is A0's less the strip and the check's bands end at its own core edge
    b0_strip = setup.get("b0_strip", 0.0)
    cut = b0_strip
    if reference:
        cut = 0.0
        a0_die = reference["die"]
        print(f"reference {arguments.reference}, die {a0_die[2] - a0_die[0]:.2f} x {a0_die[3] - a0_die[1]:.2f} um, "
              f"strip {b0_strip:g} um")
        expected = (a0_die[0], a0_die[1], a0_die[2] - b0_strip, a0_die[3])
        offset = max(abs(have - want) for have, want in zip(design["die"], expected))
        report.figure("die off A0's less the strip (um)", f"{offset:.3f}", offset < 5e-4, "0")

    # macros
    tap_width = cells[setup["tap_master"]]["size"][0] if setup.get("tap_master") in cells else 0.0
    strip_edge = core[2] - cut - tap_width if b0_strip else core[2]
    strip_cells = 0
    macros = []
    cell_area = defaultdict(float)
    cell_total = 0.0
    unplaced = 0
    for name, component in design["components"].items():
        master = cells.get(component["master"])
        if master is None:
            report.figure(f"master of {name} known", component["master"], False)
            continue
        if not component["placed"]:
            unplaced += 1
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macros.append((name, component, width, height))
            continue
        if master["class"] == "CORE SPACER":
            continue
        area = width * height
        cell_total += area
        cell_area[component["x"] + width / 2] += area
        if master["class"] != "CORE WELLTAP":
            if component["x"] + width > strip_edge + 1e-6:
                strip_cells += 1
    report.figure("unplaced instances", unplaced, unplaced == 0, "0")
    if b0_strip:
        area = "the endcap column" if reference else "the B0 strip"
        report.figure(f"standard cells reaching {area} east of {strip_edge:.3f} um", strip_cells,
                      strip_cells == 0, "0")

    wrong_orient = [name for name, component, _, _ in macros if component["orient"] not in ORIENTATIONS]
    report.figure("macros", len(macros), len(macros) > 0)
    report.figure("macros not in R0 or MY", len(wrong_orient), not wrong_orient, "0")
    off_grid = []
    for name, component, width, height in macros:
        dx = (component["x"] - core[0]) / site
        dy = (component["y"] - core[1]) / row
        if abs(dx - round(dx)) > 1e-3 or abs(dy - round(dy)) > 1e-3:
            off_grid.append(name)
    report.figure("macros off the placement grid", len(off_grid), not off_grid, "0")
    if reference:
        check_macro_places(macros, reference, cells, arguments.moved_macro, report)
    else:
        east_gap = min((die_width - (component["x"] + width) for _, component, width, _ in macros), default=die_width)
        report.figure("least distance macro to east edge (um)", f"{east_gap:.2f}", east_gap >= strip - 1e-6,
                      f">= {strip:g}")
    outside = [name for name, component, width, height in macros
               if component["x"] < core[0] - 1e-6 or component["y"] < core[1] - 1e-6
               or component["x"] + width > core[2] + 1e-6 or component["y"] + height > core[3] + 1e-6]
    report.figure("macros outside the core", len(outside), not outside, "0")

    # utilization against the free area, overall and by band
    keepouts = [clip((c["x"] - halo, c["y"] - halo, c["x"] + w + halo, c["y"] + h + halo), core) for _, c, w, h in macros]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(keepouts)
    utilization = cell_total / free
    report.figure("standard-cell area (um2)", f"{cell_total:.0f}", True)
    report.figure("free placement area (um2)", f"{free:.0f}", True)
    report.figure("utilization", f"{100 * utilization:.1f}%", utilization <= setup.get("utilization_limit", 0.70),
                  f"<= {100 * setup.get('utilization_limit', 0.70):.0f}%")
    west = core[0] + setup["band_west"]
    engine = west + setup["band_engine"]
    lanes = core[2] - cut - strip
    bands = [("west", core[0], west), ("engine", west, engine), ("lanes", engine, lanes),
             ("east strip", lanes, core[2] - cut)]
    for label, left, right in bands:
        box = (left, core[1], right, core[3])
        band_free = (right - left) * (core[3] - core[1]) - union_area([clip(k, box) for k in keepouts])
        band_cells = sum(area for x, area in cell_area.items() if left <= x < right)
        share = band_cells / band_free if band_free > 0 else math.inf
        limit = setup.get("band_utilization_limit", 0.75)
        report.figure(f"utilization, {label} band ({right - left:.1f} um)", f"{100 * share:.1f}%", share <= limit,
                      f"<= {100 * limit:.0f}%")

    # pins
    clearance = setup["pin_east_clearance"]
    wrong_side = []
    near_east = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if "x" not in pin:
            wrong_side.append(name)
            continue
        x, y = pin["x"], pin["y"]
        sides = {"west": abs(x) < 0.5, "east": abs(x - die_width) < 0.5,
                 "south": abs(y) < 0.5, "north": abs(y - die_height) < 0.5}
        side = next((s for s, on in sides.items() if on), "inside")
        expected = ("west" if name.startswith(WEST_PORTS) else "east" if name.startswith(EAST_PORTS)
                    else "north" if name.startswith(NORTH_PORTS) else "south" if name.startswith(SOUTH_PORTS) else "?")
        if side != expected:
            wrong_side.append(f"{name} ({side})")
        if side in ("north", "south") and die_width - x < clearance:
            near_east.append(name)
    report.figure("signal pins", sum(1 for p in design["pins"].values() if not p["special"]), True)
    report.figure("pins on the wrong side", len(wrong_side), not wrong_side, "0")
    for name in wrong_side[:10]:
        print(f"        {name}")
    if reference:
        check_pin_places(design, reference, b0_strip, report)
    else:
        report.figure(f"north and south pins within {clearance:g} um of east", len(near_east), not near_east, "0")
        clock = design["pins"].get("core_clk", {})
        offset = abs(clock.get("x", -1e9) - die_width / 2)
        report.figure("core_clk from the north centre (um)", f"{offset:.2f}", offset <= 1.0, "<= 1")

    # layers
    top = setup["max_signal_layer"]
    level = lambda layer: int(layer[1:]) if re.match(r"^M\d+$", layer) else 0
    high_wires = sorted({layer for layer, _ in design["layers_used"] if level(layer) > level(top)})
    high_pins = sorted({name for name, pin in design["pins"].items() for layer in pin["layers"] if level(layer) > level(top)})
    report.figure("flow's top signal layer", top, top == "M7", "M7")
    report.figure(f"wires above {top}", ",".join(high_wires) or "none", not high_wires, "none")
    report.figure(f"pins above {top}", len(high_pins), not high_pins, "0")

    # M7 tracks kept for the chip
    start, count, step = design["tracks_m7"]
    tracks = [(start + i * step) / design["dbu"] for i in range(count)]
    tracks = [x for x in tracks if design["die"][0] <= x <= design["die"][2]]
    half_width = 0.016

    # shapes merged into x spans, because a routed design has too many to scan for each track
    spans = []
    for left, _, right, _ in sorted(design["m7_shapes"]):
        if spans and left - half_width < spans[-1][1]:
            spans[-1][1] = max(spans[-1][1], right + half_width)
        else:
            spans.append([left - half_width, right + half_width])
    starts = [left for left, _ in spans]

    def touched(x):
        index = bisect.bisect_left(starts, x) - 1
        return index >= 0 and x < spans[index][1]

    def blocked(x):
        return any(left <= x - half_width and x + half_width <= right for left, _, right, _ in design["m7_blockages"])

    free_tracks = [x for x in tracks if not touched(x)]
    kept = [x for x in free_tracks if blocked(x)]
    share_free = len(free_tracks) / len(tracks)
    share_kept = len(kept) / len(tracks)
    report.figure("M7 tracks", len(tracks), True)
    report.figure("M7 tracks free of block shapes", f"{100 * share_free:.1f}%", share_free >= 1 / 3, ">= 33.3%")
    report.figure("M7 tracks kept free by routing blockages", f"{100 * share_kept:.1f}%", share_kept >= 1 / 3, ">= 33.3%")
    reserved_hit = [x for x in tracks if blocked(x) and touched(x)]
    report.figure("shapes inside the kept M7 bands", len(reserved_hit), not reserved_hit, "0")

    check_chains(design, cells, setup, report)

    print()
    if report.misses:
        print(f"FAIL: {len(report.misses)} of the figures above miss their target")
        return 1
    print("PASS")
    return 0


def check_macro_places(macros, reference, cells, listed, report):
    """Macros of B0 where A0 has them, apart from those that may move."""
    a0_macros = {name: component for name, component in reference["components"].items()
                 if cells.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    b0_macros = {name: component for name, component, _, _ in macros}
    unmatched = sorted(set(a0_macros) ^ set(b0_macros))
    report.figure("macros of A0 missing or new", len(unmatched), not unmatched, "0")
    for name in unmatched[:10]:
        print(f"        {name}")
    unknown = sorted(set(listed) - set(a0_macros))
    report.figure("listed macros that A0 does not have", len(unknown), not unknown, "0")
    moved = []
    for name, b0 in b0_macros.items():
        a0 = a0_macros.get(name)
        if a0 is None or name in listed:
            continue
        if abs(b0["x"] - a0["x"]) > 5e-4 or abs(b0["y"] - a0["y"]) > 5e-4 or b0["orient"] != a0["orient"]:
            moved.append(f"{name} at {b0['x']:.3f} {b0['y']:.3f} {b0['orient']}, "
                         f"A0 {a0['x']:.3f} {a0['y']:.3f} {a0['orient']}")
    report.figure("macros off their A0 place, not listed", len(moved), not moved, "0")
    for line in moved[:10]:
        print(f"        {line}")


def check_pin_places(design, reference, strip, report):
    """Signal pins of B0 where A0 has them, the east pins moved west by the strip."""
    a0_width = reference["die"][2]
    wanted = {}
    for name, pin in reference["pins"].items():
        if pin["special"] or "x" not in pin:
            continue
        shift = strip if abs(pin["x"] - a0_width) < 0.5 else 0.0
        wanted[name] = (pin["x"] - shift, pin["y"], pin["layers"])
    found = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    unmatched = sorted(set(wanted) ^ set(found))
    report.figure("signal pins of A0 missing or new", len(unmatched), not unmatched, "0")
    for name in unmatched[:10]:
        print(f"        {name}")
    off = []
    for name, (x, y, layers) in wanted.items():
        pin = found.get(name)
        if pin is None:
            continue
        if "x" not in pin or abs(pin["x"] - x) > 5e-4 or abs(pin["y"] - y) > 5e-4 or pin["layers"] != layers:
            where = f"{pin['x']:.3f} {pin['y']:.3f}" if "x" in pin else "unplaced"
            off.append(f"{name} at {where} {' '.join(pin['layers'])}, wanted {x:.3f} {y:.3f} {' '.join(layers)}")
    report.figure("pins off their A0 place, east by the strip", len(off), not off, "0")
    for line in off[:10]:
        print(f"        {line}")
    clock = found.get("core_clk", {})
    a0_clock = wanted.get("core_clk", (1e9, 1e9, []))
    offset = math.hypot(clock.get("x", -1e9) - a0_clock[0], clock.get("y", -1e9) - a0_clock[1])
    report.figure("core_clk from its A0 place (um)", f"{offset:.3f}", offset < 5e-4, "0")


def check_chains(design, cells, setup, report):
    """Trace each chain from scan_in[i] through SI and QN to scan_out[i]."""
    nets = design["nets"]
    components = design["components"]
    pin_net = {}
    for net, connections in nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
    prefix = setup["scan_master_prefix"]

    def direction(component, pin):
        master = cells.get(components[component]["master"], {"pins": {}})
        return master["pins"].get(pin, "INPUT")

    def is_repeater(master):
        return re.match(r"^(BUF|INV|CKINVDC|HB)", master) is not None

    def driver(net):
        for component, pin in nets.get(net, []):
            if component == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return component, pin
            elif direction(component, pin) == "OUTPUT":
                return component, pin
        return None

    def clock_of(component):
        net = pin_net.get((component, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            through = "CLK" if master.startswith("ICG") else "A" if is_repeater(master) else None
            if through is None:
                return None
            net = pin_net.get((source[0], through))
        return None

    def next_stage(net, seen):
        """Loads of a net that continue a chain: an SI pin, or the port, through repeaters."""
        frontier = [net]
        found = []
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in nets.get(current, []):
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = components[component]["master"]
                if pin == "SI" and master.startswith(prefix):
                    found.append((component, pin))
                elif is_repeater(master) and pin == "A":
                    out = pin_net.get((component, "Y"))
                    if out:
                        frontier.append(out)
        return found

    scan_flops = {name for name, c in components.items() if c["master"].startswith(prefix)}
    chained = set()
    lengths = []
    mixed = []
    broken = []
    for index in range(int(setup["scan_chains"])):
        net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        flops = []
        clocks = set()
        seen = set()
        end = None
        while net:
            stages = next_stage(net, seen)
            flop = next((s for s in stages if s[0] != "PIN"), None)
            port = next((s for s in stages if s[0] == "PIN"), None)
            if flop is None:
                end = port[1] if port else None
                break
            if flop[0] in chained:
                break
            chained.add(flop[0])
            flops.append(flop[0])
            clocks.add(clock_of(flop[0]))
            net = pin_net.get((flop[0], "QN"))
        lengths.append(len(flops))
        if end != f"scan_out[{index}]":
            broken.append(index)
        if len(clocks) != 1 or None in clocks:
            mixed.append(index)
    limit = int(setup["scan_chain_limit"])
    report.figure("scan chains from scan_in to scan_out", len(lengths) - len(broken), not broken,
                  f"{int(setup['scan_chains'])}")
    report.figure("chains on more than one clock", len(mixed), not mixed, "0")
    report.figure("longest chain (flops)", max(lengths, default=0), max(lengths, default=0) <= limit, f"<= {limit}")
    report.figure("shortest chain (flops)", min(lengths, default=0), min(lengths, default=0) > 0, "> 0")
    report.figure("scan flops outside every chain", len(scan_flops - chained), not scan_flops - chained, "0")


if __name__ == "__main__":
    sys.exit(main())
