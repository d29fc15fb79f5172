#!/usr/bin/env python3

import argparse
import math
import sys

import numpy
import klayout.db as db

from check_floorplan import read_setup
from layout_picture import DIE, INK, Canvas, classify, layout_lefs, read_def, read_lef

NO_ROWS = (0.80, 0.80, 0.80)
MACRO = (0.62, 0.62, 0.62)
SCALE = [(0.00, (0.98, 0.98, 0.90)), (0.30, (0.99, 0.86, 0.42)), (0.50, (0.96, 0.56, 0.20)),
         (0.65, (0.84, 0.24, 0.14)), (0.80, (0.55, 0.05, 0.25)), (1.00, (0.18, 0.02, 0.20))]


def colour_map(values):
    stops = [s[0] for s in SCALE]
    values = numpy.clip(values, 0.0, 1.0)
    return numpy.stack([numpy.interp(values, stops, [s[1][channel] for s in SCALE]) for channel in range(3)], axis=-1)


def dashed(canvas, box, dash=6):
    """Outline of a box in dashes `dash` pixels long."""
    step = dash * canvas.pixel
    region = db.Region()
    half = canvas.pixel // 2
    for x in (box.left, box.right):
        for y in range(box.bottom, box.top, 2 * step):
            region.insert(db.Box(x - half, y, x + half, min(y + step, box.top)))
    for y in (box.bottom, box.top):
        for x in range(box.left, box.right, 2 * step):
            region.insert(db.Box(x, y - half, min(x + step, box.right), y + half))
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--bin", type=float, default=5.0, help="bin edge in um")
    parser.add_argument("--east-band", type=float, default=20.0, help="width of the east band in um")
    parser.add_argument("--east-cut", type=float, help="width in um that a later outline takes off the east side")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    arguments = parser.parse_args()

    settings = read_setup(arguments.setup)
    cells = read_lef(layout_lefs(settings))
    design = read_def(arguments.def_path)
    dbu = design["dbu"]
    cell_region, macros = classify(design, cells)
    if cell_region.is_empty():
        raise ValueError(f"{arguments.def_path}: no standard cells")

    # free area is the area in rows, which stop a halo short of every macro
    row_height = round(settings["row_height"] * dbu)
    rows = db.Region()
    for x, y, count, step in design["rows"]:
        rows.insert(db.Box(x, y, x + count * step, y + row_height))
    if rows.is_empty():
        raise ValueError(f"{arguments.def_path}: no rows")
    rows.merge()

    die = db.Box(*design["die"])
    margin = round(settings["core_margin"] * dbu)
    core = die.enlarged(-margin, -margin)

    # bins count from the east core edge, so the east band is a whole number of them
    size = round(arguments.bin * dbu)
    columns = math.ceil(core.width() / size)
    lines = math.ceil(core.height() / size)
    origin = db.Point(core.right - columns * size, core.bottom)
    free = numpy.array(rows.rasterize(origin, db.Vector(size, size), columns, lines))
    used = numpy.array(cell_region.rasterize(origin, db.Vector(size, size), columns, lines))

    # a bin with less than a quarter of its area in rows sits under a macro and is left out
    counted = free >= 0.25 * size * size
    density = numpy.where(counted, used / numpy.maximum(free, 1.0), numpy.nan)
    values = density[counted]

    # statistics
    print(f"bins: {arguments.bin:g} um, {columns} x {lines}, {values.size} counted, "
          f"{columns * lines - values.size} under macros")
    print(f"core: {used.sum() / free.sum():.3f} of the row area in cells "
          f"({used.sum() / dbu ** 2:.1f} of {free.sum() / dbu ** 2:.1f} um2)")
    line, column = numpy.unravel_index(numpy.nanargmax(density), density.shape)
    print(f"bin max: {values.max():.3f} in the bin from x {(origin.x + column * size) / dbu:.2f} "
          f"y {(origin.y + line * size) / dbu:.2f} um")
    print(f"bin 95th percentile: {numpy.percentile(values, 95):.3f}, median {numpy.median(values):.3f}")

    # east band and cut
    band = db.Box(core.right - round(arguments.east_band * dbu), core.bottom, core.right, core.top)
    band_free = (rows & db.Region(band)).area()
    band_used = (cell_region & db.Region(band)).area()
    band_columns = round(arguments.east_band * dbu) // size
    band_bins = density[:, columns - band_columns:][counted[:, columns - band_columns:]]
    print(f"east band {arguments.east_band:g} um (x {band.left / dbu:.2f} to {band.right / dbu:.2f}): "
          f"{band_used / max(band_free, 1):.3f} of the row area in cells "
          f"({band_used / dbu ** 2:.1f} of {band_free / dbu ** 2:.1f} um2), bin max {band_bins.max():.3f}")

    cut_edge = None
    if arguments.east_cut:
        cut_edge = die.right - round(arguments.east_cut * dbu) - margin
        strip = db.Region(db.Box(cut_edge, core.bottom, core.right, core.top))
        kept = db.Region(db.Box(core.left, core.bottom, cut_edge, core.top))
        moved = sum(1 for cell in cell_region.each() if cell.bbox().right > cut_edge)
        print(f"east cut {arguments.east_cut:g} um (core edge at x {cut_edge / dbu:.3f}): "
              f"{(cell_region & strip).area() / dbu ** 2:.1f} um2 of cells east of it in {moved} cells, "
              f"{cell_region.area() / (rows & kept).area():.3f} of the remaining row area if all move in")

    # heat map
    canvas = Canvas(die, arguments.width, 14, 84)
    canvas.paint(db.Region(die), DIE)

    # each pixel takes the colour of the bin under its centre
    first_row, last_row, left, right = canvas.window(core)
    x = canvas.origin.x + (numpy.arange(left, right) + 0.5) * canvas.pixel
    y = canvas.origin.y + (canvas.height - numpy.arange(first_row, last_row) - 0.5) * canvas.pixel
    column_index = numpy.clip(((x - origin.x) // size).astype(int), 0, columns - 1)
    line_index = numpy.clip(((y - origin.y) // size).astype(int), 0, lines - 1)
    picked = density[line_index[:, None], column_index[None, :]]
    inside = ((x >= core.left) & (x < core.right))[None, :] & ((y >= core.bottom) & (y < core.top))[:, None]
    colours = numpy.where(numpy.isnan(picked)[..., None], numpy.array(NO_ROWS), colour_map(numpy.nan_to_num(picked)))
    target = canvas.image[first_row:last_row, left:right]
    target[...] = numpy.where(inside[..., None], colours, target)

    # macros, band and outlines
    bodies = db.Region()
    frames = db.Region()
    for macro in macros:
        bodies.insert(macro["box"])
        frames += canvas.frame(macro["box"])
    canvas.paint(bodies, MACRO)
    canvas.paint(frames, (0.40, 0.40, 0.40))

    canvas.paint(dashed(canvas, band), INK)
    if cut_edge is not None:
        half = canvas.pixel
        canvas.paint(db.Region(db.Box(cut_edge - half, die.bottom, cut_edge + half, die.top)), (0.10, 0.30, 0.75))
    canvas.paint(canvas.frame(die), INK)
    canvas.paint(canvas.frame(core), (0.55, 0.55, 0.55))

    # colour scale across the footer, in tenths
    bar_left, bar_right = 16, canvas.width // 2
    bar_top = canvas.height - 76
    bar = colour_map(numpy.linspace(0.0, 1.0, bar_right - bar_left))
    canvas.image[bar_top:bar_top + 14, bar_left:bar_right] = bar[None, :, :]
    canvas.paint(canvas.frame(db.Box(canvas.point(bar_left, bar_top + 14), canvas.point(bar_right, bar_top))), INK)
    labels = db.Region()
    for tenth in range(0, 11, 2):
        column = bar_left + round(tenth / 10 * (bar_right - bar_left - 1))
        labels.insert(db.Box(canvas.point(column, bar_top + 18), canvas.point(column + 1, bar_top + 14)))
        labels += canvas.text(f"{tenth / 10:.1f}", 10, canvas.point(column, bar_top + 26))
    note = f"cell area over row area, {arguments.bin:g} um bins. grey: macros and bins without rows. " \
           f"dashed: east {arguments.east_band:g} um band"
    if cut_edge is not None:
        note += f". blue: core edge after a {arguments.east_cut:g} um east cut"
    labels += canvas.text(note, 10, canvas.point(bar_left, bar_top + 44), align="left")
    canvas.paint(labels, INK)
    source = canvas.text(f"generated by scripts/density_picture.py from {arguments.def_path}", 9,
                         canvas.point(bar_left, bar_top + 62), align="left")
    canvas.paint(source, (0.45, 0.45, 0.45))
    canvas.save(arguments.out)


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError, RuntimeError) as error:
        sys.exit(f"density_picture: {error}")
