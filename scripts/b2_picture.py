#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db

from check_floorplan import read_setup
from layout_picture import (CELLS, DIE, INK, WHITE, Canvas, classify, fit_label, layout_lefs, legend, macro_label,
                            placed_box, read_def, read_lef)

MACRO = (0.72, 0.72, 0.70)
WIRE_COLOURS = {"M2": (0.13, 0.47, 0.71), "M3": (0.84, 0.15, 0.16), "M4": (0.17, 0.63, 0.17)}
TAKEN = (0.58, 0.40, 0.74)
SPARE = (0.50, 0.50, 0.50)
SEGMENT = re.compile(r"(?:NEW|\+ ROUTED) (M\d) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


def changed_wires(path, names):
    """Wire segments of the named nets, by layer, as boxes of the layer's width."""
    half = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16}
    wires = {}
    inside = False
    current = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith("- "):
            current = text.split()[1].replace("\\", "")
        if current not in names:
            continue
        for layer, x, y, x2, y2 in SEGMENT.findall(text):
            x, y = int(x), int(y)
            x2 = x if x2 == "*" else int(x2)
            y2 = y if y2 == "*" else int(y2)
            width = half.get(layer, 9)
            box = db.Box(min(x, x2) - width, min(y, y2) - width, max(x, x2) + width, max(y, y2) + width)
            wires.setdefault(layer, db.Region()).insert(box)
    return wires


def main():
    parser = argparse.ArgumentParser(description="marks the wires and spare gates of the B2 ECO over its layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="changed nets of the patch stage")
    parser.add_argument("--plan", required=True, help="plan report with the spare gates taken")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--zoom-out", required=True, help="second picture, of the window")
    parser.add_argument("--window", required=True, type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="window of the second picture, in um")
    parser.add_argument("--width", type=int, default=1800)
    arguments = parser.parse_args()

    settings = read_setup(arguments.setup)
    cells = read_lef(layout_lefs(settings))
    design = read_def(arguments.def_path)
    dbu = design["dbu"]
    names = {line.split()[1].replace("\\", "") for line in open(arguments.nets) if len(line.split()) == 2}
    taken = {line.split()[1] for line in open(arguments.plan)
             if len(line.split()) == 6 and line.split()[1].startswith("spare_")}
    if not names or not taken:
        raise ValueError("no changed nets or no spare gates taken")
    wires = changed_wires(arguments.def_path, names)
    if not wires:
        raise ValueError(f"no wires of the changed nets in {arguments.def_path}")
    cell_region, macros = classify(design, cells)
    spares = {"taken": db.Region(), "left": db.Region()}
    for name, master, x, y, orient in design["components"]:
        if re.match(r"spare_\d+_(\d+|tie)$", name):
            box = placed_box(cells[master], dbu, x, y, orient)
            spares["taken" if name in taken else "left"].insert(box)

    around = db.Box(*(round(value * dbu) for value in arguments.window))
    die = db.Box(*design["die"])
    total = sum(region.merged().area() for region in wires.values())
    for window, path, width in ((die, arguments.out, arguments.width), (around, arguments.zoom_out, arguments.width)):
        canvas = Canvas(window, width, 14, 66)
        least = 3 * canvas.pixel
        canvas.paint(db.Region(window), DIE)
        canvas.paint(cell_region & db.Region(window), CELLS, 0.35, blur=3)
        labels = db.Region()
        for macro in macros:
            if not macro["box"].overlaps(window):
                continue
            canvas.paint(db.Region(macro["box"]) & db.Region(window), MACRO)
            group, index = macro_label(macro["name"])
            label = fit_label(canvas, f"{group} {index}".strip(), macro["box"] & window)
            if label is not None:
                labels += label
        canvas.paint(labels, WHITE)
        for kind, colour in (("left", SPARE), ("taken", TAKEN)):
            region = db.Region()
            for polygon in spares[kind].each():
                box = polygon.bbox()
                centre = box.center()
                region.insert(db.Box(centre.x - max(box.width(), least) // 2, centre.y - max(box.height(), least) // 2,
                                     centre.x + max(box.width(), least) // 2, centre.y + max(box.height(), least) // 2))
            canvas.paint(region.merged() & db.Region(window), colour)
        # each wire drawn at least two pixels wide
        for layer in ("M2", "M3", "M4"):
            if layer in wires:
                grown = wires[layer].merged()
                if canvas.pixel > 9:
                    grown = grown.sized(canvas.pixel)
                canvas.paint(grown & db.Region(window), WIRE_COLOURS[layer])
        canvas.paint(canvas.frame(window), INK)
        legend(canvas, [(WIRE_COLOURS["M2"], "fill", "ECO wire on M2"), (WIRE_COLOURS["M3"], "fill", "on M3"),
                        (WIRE_COLOURS["M4"], "fill", "on M4"), (TAKEN, "fill", f"spare gates taken ({len(taken)})"),
                        (SPARE, "fill", "spare cells left"), (CELLS, "fill", "standard cells"),
                        (MACRO, "fill", "macros")],
               canvas.height - 58)
        title = "weevil B2: wires of the nets that the metal-only ECO changed, and the spare gates that it took"
        if window is around:
            title += f", around the counter ({window.width() / dbu:.0f} x {window.height() / dbu:.0f} um)"
        canvas.paint(canvas.text(title, 11, canvas.point(16, canvas.height - 28), align="left"), INK)
        source = canvas.text(f"generated by scripts/b2_picture.py from {arguments.def_path}", 9,
                             canvas.point(16, canvas.height - 12), align="left")
        canvas.paint(source, (0.45, 0.45, 0.45))
        canvas.save(path)
    print(f"{arguments.out}, {arguments.zoom_out}: {len(names)} nets, {total / dbu / dbu:.2f} um2 of wire, "
          f"{len(taken)} spare gates")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, RuntimeError) as error:
        sys.exit(f"b2_picture: {error}")
