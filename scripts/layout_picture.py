#!/usr/bin/env python3

import math
import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

from check_floorplan import read_setup

FONT = db.TextGenerator.default_generator()

WHITE = (1.0, 1.0, 1.0)
INK = (0.13, 0.13, 0.13)
DIE = (0.95, 0.95, 0.93)
CELLS = (0.45, 0.60, 0.78)
BAND = (0.98, 0.78, 0.22)
BAND_EDGE = (0.80, 0.56, 0.00)
M7_STRAP = (0.10, 0.10, 0.10)
M6_STRAP = (0.30, 0.30, 0.30)
PIN = (0.35, 0.35, 0.35)
MACRO_COLOURS = [(0.31, 0.60, 0.32), (0.50, 0.39, 0.64), (0.23, 0.52, 0.65), (0.80, 0.42, 0.22),
                 (0.69, 0.31, 0.54), (0.55, 0.45, 0.30)]


def read_lef(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        supply = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = {"size": None, "class": "", "pin_x": []}
                cells[words[1]] = cell
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                supply = False
            elif words[0] == "USE" and pin is not None:
                supply = words[1] in ("POWER", "GROUND")
            elif words[0] == "RECT" and pin is not None and not supply:
                cell["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] in cells:
                    cell = None
    return cells


def layout_lefs(settings):
    lef_dir = settings["lef_dir"]
    tags = dict(zip(settings["vt_tags"][0::2], settings["vt_tags"][1::2]))
    paths = [f"{lef_dir}/asap7sc7p5t_28_{tags[vt]}_1x_220121a.lef" for vt in settings["vt_list"]]
    paths += [f"{lef_dir}/{master}.lef" for master in settings["macro_masters"]]
    return paths


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"rows": [], "components": [], "pins": [], "blockages": [], "straps": []}
    sections = {name: [] for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS")}
    declared = {}
    section = None
    complete = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(n) for n in re.findall(r"-?\d+", line)]
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in sections:
                section = words[0]
                declared[section] = int(words[1])
            elif words[0] == "NETS":
                complete = True
                break
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        else:
            sections[section].append(line)

    # signal wiring is never drawn, so reading stops at the nets
    if not complete:
        raise ValueError(f"{path}: ends before its nets" + (f", inside {section}" if section else ""))
    if "dbu" not in design or len(design.get("die", [])) != 4:
        raise ValueError(f"{path}: no UNITS or DIEAREA")

    components = list(statements(sections["COMPONENTS"]))
    if len(components) != declared.get("COMPONENTS", 0):
        raise ValueError(f"{path}: {len(components)} components of {declared.get('COMPONENTS', 0)} declared")
    for text in components:
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))

    for text in statements(sections["PINS"]):
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if match:
            design["pins"].append((int(match.group(1)), int(match.group(2))))

    for text in statements(sections["BLOCKAGES"]):
        match = re.search(r"LAYER (\S+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            design["blockages"].append((match.group(1), db.Box(*(int(n) for n in match.groups()[1:]))))

    wire = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+)(?: \+ SHAPE \S+)? \( (\S+) (\S+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)")
    for text in statements(sections["SPECIALNETS"]):
        for layer, width, xa, ya, xb, yb in wire.findall(text):
            half = int(width) // 2
            xa, ya = int(xa), int(ya)
            xb = xa if xb == "*" else int(xb)
            yb = ya if yb == "*" else int(yb)
            if xa == xb:
                box = db.Box(xa - half, min(ya, yb), xa + half, max(ya, yb))
            else:
                box = db.Box(min(xa, xb), ya - half, max(xa, xb), ya + half)
            design["straps"].append((layer, box))

    if not design["components"]:
        raise ValueError(f"{path}: no placed components")
    return design


def placed_box(cell, dbu, x, y, orient):
    width, height = (round(v * dbu) for v in cell["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def macro_label(name):
    """Group and index of a macro, from the last generate scope in its name (g_bank[3] gives bank 3)."""
    scopes = name.split(".")
    for scope in reversed(scopes):
        match = re.match(r"g_(\w+)\[(\d+)\]$", scope)
        if match:
            return re.sub(r"_(ram|rf)$", "", match.group(1)), match.group(2)
    scope = [s for s in scopes if s not in ("u_macro", "u_ram", "u_rf")][-1]
    return re.sub(r"_(ram|rf)$", "", re.sub(r"^[ug]_", "", scope)), ""


def classify(design, cells):
    dbu = design["dbu"]
    cell_region = db.Region()
    macros = []
    unknown = set()
    for name, master, x, y, orient in design["components"]:
        cell = cells.get(master)
        if cell is None or cell["size"] is None:
            unknown.add(master)
            continue
        box = placed_box(cell, dbu, x, y, orient)
        if cell["class"].startswith("BLOCK"):
            width = cell["size"][0]
            west = sum(cell["pin_x"]) / max(1, len(cell["pin_x"])) < width / 2
            mirrored = orient in ("FN", "S")
            macros.append({"name": name, "master": master, "box": box,
                           "pin_edge": "west" if west != mirrored else "east"})
        elif cell["class"] != "CORE SPACER":
            cell_region.insert(box)
    if unknown:
        raise ValueError(f"masters without LEF: {' '.join(sorted(unknown))}")
    return cell_region, macros


class Canvas:
    """An RGB picture of a window of the layout, each pixel a square of `pixel` database units."""

    def __init__(self, window, width, margin, footer):
        self.pixel = math.ceil(window.width() / (width - 2 * margin))
        self.width = width
        self.height = math.ceil(window.height() / self.pixel) + 2 * margin + footer
        spare = width * self.pixel - window.width()
        self.origin = db.Point(window.left - spare // 2, window.bottom - (margin + footer) * self.pixel)
        self.image = numpy.ones((self.height, self.width, 3))

    def point(self, column, row):
        """Layout point at a pixel position counted from the top left."""
        return db.Point(self.origin.x + column * self.pixel, self.origin.y + (self.height - row) * self.pixel)

    def window(self, box):
        """Rows and columns of the pixels that a layout box touches."""
        left = max(0, (box.left - self.origin.x) // self.pixel)
        right = min(self.width, -(-(box.right - self.origin.x) // self.pixel))
        bottom = max(0, (box.bottom - self.origin.y) // self.pixel)
        top = min(self.height, -(-(box.top - self.origin.y) // self.pixel))
        return self.height - top, self.height - bottom, left, right

    def coverage(self, region, box):
        first_row, last_row, left, right = self.window(box)
        corner = db.Point(self.origin.x + left * self.pixel, self.origin.y + (self.height - last_row) * self.pixel)
        raster = region.rasterize(corner, db.Vector(self.pixel, self.pixel), right - left, last_row - first_row)
        return numpy.array(raster)[::-1] / float(self.pixel * self.pixel)

    def paint(self, region, colour, alpha=1.0, blur=0):
        if region.is_empty():
            return
        box = region.bbox().enlarged(blur * self.pixel, blur * self.pixel)
        first_row, last_row, left, right = self.window(box)
        weight = numpy.clip(self.coverage(region, box), 0.0, 1.0)
        if blur:
            kernel = numpy.ones(2 * blur + 1) / (2 * blur + 1)
            weight = numpy.apply_along_axis(numpy.convolve, 0, weight, kernel, "same")
            weight = numpy.apply_along_axis(numpy.convolve, 1, weight, kernel, "same")
        weight = weight[..., None] * alpha
        target = self.image[first_row:last_row, left:right]
        target[...] = target * (1.0 - weight) + numpy.array(colour) * weight

    def text(self, string, height, anchor, vertical=False, align="centre"):
        """Text `height` pixels high, centred on the layout point `anchor` or starting at it."""
        region = FONT.text(string, 1.0, height * self.pixel / FONT.dheight())
        box = region.bbox()
        shift_x = -box.left if align == "left" else -box.center().x
        region.move(shift_x, -box.center().y)
        if vertical:
            region.transform(db.Trans(db.Trans.R90))
        return region.moved(anchor.x, anchor.y)

    def text_size(self, string):
        """Width of the text in pixels for a height of one pixel."""
        box = FONT.text(string, 1.0, 1.0).bbox()
        return box.width() / box.height()

    def frame(self, box, width=1):
        step = width * self.pixel
        outer = db.Region(box.enlarged(step // 2, step // 2))
        return outer - db.Region(box.enlarged(-(step - step // 2), -(step - step // 2)))

    def save(self, path):
        pixels = numpy.clip(numpy.rint(self.image * 255), 0, 255).astype(numpy.uint32)
        argb = (0xFF << 24) | (pixels[..., 0] << 16) | (pixels[..., 1] << 8) | pixels[..., 2]
        buffer = lay.PixelBuffer(self.width, self.height)
        for row in range(self.height):
            for column, value in enumerate(argb[row].tolist()):
                buffer.set_pixel(column, row, value)

        # written beside the target and moved, so a failed run leaves no partial picture
        partial = path + ".partial.png"
        buffer.write_png(partial)
        os.replace(partial, path)


def fit_label(canvas, string, box):
    """Largest text that fits the macro, across or along its long side, at most 16 pixels high."""
    width = box.width() / canvas.pixel * 0.84
    height = box.height() / canvas.pixel * 0.84
    ratio = canvas.text_size(string)
    across = min(16.0, height, width / ratio)
    along = min(16.0, width, height / ratio)
    if max(across, along) < 6.0:
        return None
    return canvas.text(string, max(across, along), box.center(), vertical=along > across)


def legend(canvas, entries, row):
    column = 16
    swatch = 14
    text_height = 11
    for colour, style, label in entries:
        corner = canvas.point(column, row + swatch)
        box = db.Box(corner, canvas.point(column + swatch, row))
        if style == "fill":
            canvas.paint(db.Region(box), colour)
        elif style == "band":
            canvas.paint(db.Region(box), colour, 0.45)
            canvas.paint(canvas.frame(box), BAND_EDGE)
        elif style == "vertical":
            middle = box.center().x
            canvas.paint(db.Region(db.Box(middle - canvas.pixel, box.bottom, middle + canvas.pixel, box.top)), colour)
        elif style == "horizontal":
            middle = box.center().y
            canvas.paint(db.Region(db.Box(box.left, middle, box.right, middle + canvas.pixel)), colour)
        column += swatch + 6
        anchor = canvas.point(column, row + swatch / 2)
        canvas.paint(canvas.text(label, text_height, anchor, align="left"), INK)
        column += math.ceil(canvas.text_size(label) * text_height) + 22


def main():
    if not all(os.environ.get(name) for name in ("LAYOUT_DEF", "LAYOUT_PNG", "FLOW_SETUP")):
        raise ValueError("LAYOUT_DEF, LAYOUT_PNG and FLOW_SETUP must be set")
    def_path = os.environ["LAYOUT_DEF"]
    png_path = os.environ["LAYOUT_PNG"]
    width = int(os.environ.get("LAYOUT_WIDTH", "1800"))
    settings = read_setup(os.environ["FLOW_SETUP"])
    cells = read_lef(layout_lefs(settings))
    design = read_def(def_path)
    dbu = design["dbu"]
    cell_region, macros = classify(design, cells)

    die = db.Box(*design["die"])
    margin = round(settings["core_margin"] * dbu)
    core = die.enlarged(-margin, -margin)
    canvas = Canvas(die, width, 14, 48)

    canvas.paint(db.Region(die), DIE)

    # cells as a tint, so that density shows and single cells do not
    canvas.paint(cell_region, CELLS, 0.9, blur=3)

    # M7 bands
    bands = db.Region()
    for layer, box in design["blockages"]:
        if layer == "M7":
            bands.insert(box)
    bands.merge()
    canvas.paint(bands, BAND, 0.3)

    # macros, one colour a group
    groups = sorted({macro_label(m["name"])[0] for m in macros})
    if len(groups) > len(MACRO_COLOURS):
        raise ValueError(f"more macro groups than colours: {' '.join(groups)}")
    edge_width = round(0.6 * dbu)
    for group, colour in zip(groups, MACRO_COLOURS):
        bodies = db.Region()
        pin_edges = db.Region()
        frames = db.Region()
        for macro in macros:
            if macro_label(macro["name"])[0] != group:
                continue
            box = macro["box"]
            bodies.insert(box)
            if macro["pin_edge"] == "west":
                pin_edges.insert(db.Box(box.left, box.bottom, box.left + edge_width, box.top))
            else:
                pin_edges.insert(db.Box(box.right - edge_width, box.bottom, box.right, box.top))
            frames += canvas.frame(box)
        canvas.paint(bodies, colour)
        canvas.paint(pin_edges, tuple(0.55 * c for c in colour))
        canvas.paint(frames, tuple(0.5 * c for c in colour))

    # band edges go over the macros, which hide the band's tint
    band_edges = db.Region()
    for band in bands.each():
        box = band.bbox()
        for x in (box.left, box.right):
            band_edges.insert(db.Box(x - canvas.pixel // 2, box.bottom, x + canvas.pixel // 2, box.top))
    canvas.paint(band_edges, BAND_EDGE, 0.8)

    # a strap narrower than a pixel is widened to one, or half of them vanish
    straps = {"M6": db.Region(), "M7": db.Region()}
    for layer, box in design["straps"]:
        if layer in straps:
            if box.width() < canvas.pixel:
                box = db.Box(box.center().x - canvas.pixel // 2, box.bottom, box.center().x + canvas.pixel // 2, box.top)
            if box.height() < canvas.pixel:
                box = db.Box(box.left, box.center().y - canvas.pixel // 2, box.right, box.center().y + canvas.pixel // 2)
            straps[layer].insert(box)
    canvas.paint(straps["M6"], M6_STRAP, 0.35)
    canvas.paint(straps["M7"], M7_STRAP, 0.9)

    # macro names
    labels = db.Region()
    for macro in macros:
        group, index = macro_label(macro["name"])
        label = fit_label(canvas, f"{group} {index}".strip(), macro["box"])
        if label is not None:
            labels += label
    canvas.paint(labels, WHITE)

    # pins as ticks outside the die
    tick = 5 * canvas.pixel
    pins = db.Region()
    for x, y in design["pins"]:
        edge = min((x - die.left, "west"), (die.right - x, "east"), (y - die.bottom, "south"), (die.top - y, "north"))[1]
        if edge == "west":
            pins.insert(db.Box(die.left - tick, y - canvas.pixel // 2, die.left, y + canvas.pixel // 2))
        elif edge == "east":
            pins.insert(db.Box(die.right, y - canvas.pixel // 2, die.right + tick, y + canvas.pixel // 2))
        elif edge == "south":
            pins.insert(db.Box(x - canvas.pixel // 2, die.bottom - tick, x + canvas.pixel // 2, die.bottom))
        else:
            pins.insert(db.Box(x - canvas.pixel // 2, die.top, x + canvas.pixel // 2, die.top + tick))
    canvas.paint(pins, PIN)

    # outlines and legend
    canvas.paint(canvas.frame(die), INK)
    canvas.paint(canvas.frame(core), (0.55, 0.55, 0.55))
    legend(canvas, [(CELLS, "fill", "standard cells"),
                    (BAND, "band", "M7 bands kept for chip routes"),
                    (M7_STRAP, "vertical", "M7 supply straps"),
                    (M6_STRAP, "horizontal", "M6 supply straps"),
                    ((0.3, 0.3, 0.3), "fill", "macro pin edge")],
           canvas.height - 40)
    source = canvas.text(f"generated by scripts/layout_picture.py from {def_path}", 9, canvas.point(16, canvas.height - 12), align="left")
    canvas.paint(source, (0.45, 0.45, 0.45))
    canvas.save(png_path)
    print(f"{png_path}: {canvas.width} x {canvas.height} pixels, {canvas.pixel / dbu:.3f} um a pixel, "
          f"{cell_region.count()} cells, {len(macros)} macros, {bands.count()} M7 bands, "
          f"{straps['M7'].count()} M7 and {straps['M6'].count()} M6 strap shapes")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError, RuntimeError) as error:
        sys.exit(f"layout_picture: {error}")
