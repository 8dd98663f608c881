#!/usr/bin/env python3
"""Congestion map of a global-routed database, from the gcell CSV of scripts/congestion_map.tcl."""

import argparse
import csv
import math
import pathlib
import struct
import sys
import zlib

import numpy
import klayout.db as kdb

BLOCKED = -1.0
NEAR_FULL = 0.9
MARGIN = 12
PANEL_GAP = 24
TEXT_SIZE = 16.0
LINE_HEIGHT = 22
RING_RADIUS = 7

PAGE = (255, 255, 255)
INK = (0, 0, 0)
NO_CAPACITY = (160, 160, 160)
OVERFLOW = (255, 0, 255)
MACRO = (255, 255, 255)
# Dark at 0 %, yellow at 75 % and red at exactly 100 %
SCALE = ((0.0, (10, 10, 40)), (0.3, (30, 80, 170)), (0.55, (30, 160, 110)), (0.75, (250, 220, 0)), (1.0, (220, 0, 0)))


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is not finite")
    return value


def read_gcells(path):
    database = None
    die = None
    grid = None
    directions = {}
    macros = []
    obstructions = []
    header = None
    rows = []
    with open(path, newline="") as stream:
        for line_number, fields in enumerate(csv.reader(stream), 1):
            where = f"{path}:{line_number}"
            if not fields:
                raise Unreadable(f"{where}: empty line")
            if fields[0].startswith("#"):
                kind = fields[0][1:].strip()
                if kind == "database" and len(fields) == 2:
                    database = fields[1]
                elif kind == "die" and len(fields) == 5:
                    die = [number(value, where) for value in fields[1:]]
                elif kind == "grid" and len(fields) == 3:
                    grid = [int(number(value, where)) for value in fields[1:]]
                elif kind == "layer" and len(fields) == 3 and fields[2] in ("HORIZONTAL", "VERTICAL"):
                    directions[fields[1]] = fields[2]
                elif kind == "macro" and len(fields) == 6:
                    macros.append((fields[1], [number(value, where) for value in fields[2:]]))
                elif kind == "obstruction" and len(fields) == 7:
                    obstructions.append((fields[2], [number(value, where) for value in fields[3:]]))
                else:
                    raise Unreadable(f"{where}: unknown comment {','.join(fields)}")
            elif header is None:
                header = fields
            elif len(fields) != len(header):
                raise Unreadable(f"{where}: {len(fields)} fields where the header has {len(header)}")
            else:
                rows.append([number(value, where) for value in fields])

    if database is None or die is None or grid is None or not directions:
        raise Unreadable(f"{path}: the database, die, grid or layer lines are missing")
    expected = ["x0", "y0", "x1", "y1"]
    for layer in directions:
        expected += [f"{layer}_capacity", f"{layer}_usage"]
    if header != expected:
        raise Unreadable(f"{path}: header {header} where {expected} was expected")
    if not rows or len(rows) != grid[0] * grid[1]:
        raise Unreadable(f"{path}: {len(rows)} gcells where the grid has {grid[0]} x {grid[1]}")
    for layer, _ in obstructions:
        if layer not in directions:
            raise Unreadable(f"{path}: obstruction on {layer}, which has no layer line")
    return database, die, directions, macros, obstructions, numpy.array(rows)


def grid_edges(starts, ends, axis):
    lows = numpy.unique(starts)
    highs = numpy.unique(ends)
    if len(lows) != len(highs) or numpy.any(lows[1:] != highs[:-1]) or numpy.any(highs <= lows):
        raise Unreadable(f"the gcells do not tile the die along {axis}")
    return numpy.append(lows, highs[-1])


def build_grid(table, layers, die):
    x_edges = grid_edges(table[:, 0], table[:, 2], "x")
    y_edges = grid_edges(table[:, 1], table[:, 3], "y")
    if [x_edges[0], y_edges[0], x_edges[-1], y_edges[-1]] != die:
        raise Unreadable("the gcells do not cover the die")
    columns = numpy.searchsorted(x_edges, table[:, 0])
    rows = numpy.searchsorted(y_edges, table[:, 1])
    seen = numpy.zeros((len(y_edges) - 1, len(x_edges) - 1), dtype=int)
    numpy.add.at(seen, (rows, columns), 1)
    if numpy.any(seen != 1):
        raise Unreadable("the CSV does not hold every gcell exactly once")

    capacity = {}
    usage = {}
    for position, layer in enumerate(layers):
        capacity[layer] = numpy.zeros(seen.shape)
        usage[layer] = numpy.zeros(seen.shape)
        capacity[layer][rows, columns] = table[:, 4 + 2 * position]
        usage[layer][rows, columns] = table[:, 5 + 2 * position]
    return x_edges, y_edges, capacity, usage


def obstructed_gcells(obstructions, layers, x_edges, y_edges, capacity, usage):
    # The router counts a macro's obstruction as usage, which would paint every macro as full on its
    # blocked layers. A gcell wholly under an obstruction is left out on that layer unless it overflows.
    inside = {layer: numpy.zeros(capacity[layer].shape, dtype=bool) for layer in layers}
    for layer, (left, bottom, right, top) in obstructions:
        if layer not in inside:
            continue
        columns = (x_edges[:-1] >= left) & (x_edges[1:] <= right)
        rows = (y_edges[:-1] >= bottom) & (y_edges[1:] <= top)
        inside[layer] |= rows[:, None] & columns[None, :]
    return {layer: inside[layer] & (usage[layer] <= capacity[layer]) for layer in layers}


def layer_ratio(capacity, usage, obstructed):
    # Usage on a layer without capacity counts as overflow, and a layer without either is left out
    ratio = numpy.full(capacity.shape, BLOCKED)
    available = capacity > 0
    ratio[available] = usage[available] / capacity[available]
    ratio[~available & (usage > 0)] = numpy.inf
    ratio[obstructed] = BLOCKED
    return ratio


def worst_by_direction(layers, capacity, usage, obstructed):
    stack = numpy.stack([layer_ratio(capacity[layer], usage[layer], obstructed[layer]) for layer in layers])
    return stack.max(axis=0), stack.argmax(axis=0)


def summarize(name, layers, ratio, worst_layer, capacity, usage, x_edges, y_edges, count):
    measured = ratio > BLOCKED
    near_full = int(numpy.count_nonzero(ratio >= NEAR_FULL))
    overflow = int(numpy.count_nonzero(ratio > 1.0))
    print(f"{name:<10} {' '.join(layers):<10} {int(measured.sum()):>8} {near_full:>8} {overflow:>8}")

    rows, columns = numpy.nonzero(measured)
    layer_index = worst_layer[rows, columns]
    excess = numpy.array([usage[layers[k]][r, c] - capacity[layers[k]][r, c]
                          for k, r, c in zip(layer_index, rows, columns)])
    order = numpy.lexsort((columns, rows, -excess, -ratio[rows, columns]))[:count]
    worst = []
    for position in order:
        r, c = rows[position], columns[position]
        layer = layers[layer_index[position]]
        worst.append((x_edges[c], y_edges[r], x_edges[c + 1], y_edges[r + 1], layer,
                      usage[layer][r, c], capacity[layer][r, c], ratio[r, c]))
    return worst


def pool(values, edges, origin, scale, pixels, axis):
    # Each pixel takes the worst gcell under it, so a single hot gcell shows at any scale
    lows, highs = edges[:-1], edges[1:]
    shape = list(values.shape)
    shape[axis] = pixels
    pooled = numpy.full(shape, BLOCKED)
    for pixel in range(pixels):
        left = origin + pixel * scale
        right = left + scale
        first = numpy.searchsorted(highs, left, side="right")
        last = numpy.searchsorted(lows, right, side="left")
        if first < last:
            window = numpy.take(values, range(first, last), axis=axis)
            index = [slice(None)] * values.ndim
            index[axis] = pixel
            pooled[tuple(index)] = window.max(axis=axis)
    return pooled


def colour(ratio):
    image = numpy.zeros(ratio.shape + (3,))
    stops = numpy.array([stop for stop, _ in SCALE])
    for channel in range(3):
        image[..., channel] = numpy.interp(ratio, stops, [rgb[channel] for _, rgb in SCALE])
    image[ratio == BLOCKED] = NO_CAPACITY
    image[ratio > 1.0] = OVERFLOW
    return image


def draw_box(image, left, top, right, bottom, rgb):
    height, width = image.shape[:2]
    left, right = max(left, 0), min(right, width - 1)
    top, bottom = max(top, 0), min(bottom, height - 1)
    if left > right or top > bottom:
        return
    image[top, left:right + 1] = rgb
    image[bottom, left:right + 1] = rgb
    image[top:bottom + 1, left] = rgb
    image[top:bottom + 1, right] = rgb


def draw_ring(image, x, y, rgb):
    height, width = image.shape[:2]
    top, left = max(int(y) - RING_RADIUS - 2, 0), max(int(x) - RING_RADIUS - 2, 0)
    bottom, right = min(int(y) + RING_RADIUS + 3, height), min(int(x) + RING_RADIUS + 3, width)
    rows, columns = numpy.ogrid[top:bottom, left:right]
    distance = numpy.hypot(columns + 0.5 - x, rows + 0.5 - y)
    area = image[top:bottom, left:right]
    area[(distance >= RING_RADIUS - 1) & (distance <= RING_RADIUS + 1)] = rgb


def text_width(text):
    return int(math.ceil(len(text) * 0.6 * TEXT_SIZE))


def draw_text(page, text, left, top, rgb=INK):
    # The layout viewer's own stroke font, which has capitals only
    region = kdb.TextGenerator.default_generator().text(text, 0.01, TEXT_SIZE)
    if region.is_empty():
        return
    width = text_width(text) + 2
    height = int(math.ceil(TEXT_SIZE)) + 2
    cover = numpy.array(region.rasterize(kdb.Point(0, -100), kdb.Vector(100, 100), kdb.Vector(100, 100),
                                         width, height)) / 10000.0
    cover = numpy.clip(cover[::-1], 0.0, 1.0)[..., None]
    bottom = min(top + height, page.shape[0])
    right = min(left + width, page.shape[1])
    cover = cover[:bottom - top, :right - left]
    area = page[top:bottom, left:right]
    page[top:bottom, left:right] = area * (1.0 - cover) + numpy.array(rgb) * cover


def write_png(path, image):
    pixels = numpy.clip(numpy.rint(image), 0, 255).astype(numpy.uint8)
    height, width = pixels.shape[:2]
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", type=pathlib.Path)
    parser.add_argument("png", type=pathlib.Path)
    parser.add_argument("--um-per-pixel", type=float, default=0.45)
    parser.add_argument("--worst", type=int, default=8, help="worst gcells listed by direction")
    parser.add_argument("--layers", nargs="+", help="only these layers (default every routing layer)")
    parser.add_argument("--over-macros", action="store_true",
                        help="leave out the gcells wholly over a macro on every layer, not only under its obstructions")
    arguments = parser.parse_args()
    if arguments.um_per_pixel <= 0:
        parser.error("--um-per-pixel must be positive")

    try:
        database, die, directions, macros, obstructions, table = read_gcells(arguments.csv)
        layers = list(directions)
        if arguments.layers:
            unknown = sorted(set(arguments.layers) - set(layers))
            if unknown:
                raise Unreadable(f"{arguments.csv} has no layer {', '.join(unknown)}")
            layers = [layer for layer in layers if layer in arguments.layers]
        x_edges, y_edges, capacity, usage = build_grid(table, layers, die)
        if arguments.over_macros:
            obstructions = obstructions + [(layer, box) for _, box in macros for layer in layers]
        obstructed = obstructed_gcells(obstructions, layers, x_edges, y_edges, capacity, usage)
    except (OSError, Unreadable) as error:
        print(f"congestion_map: {error}", file=sys.stderr)
        return 1

    scale = arguments.um_per_pixel
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    print(f"{database}: {len(x_edges) - 1} x {len(y_edges) - 1} gcells, "
          f"die {die_width:.3f} x {die_height:.3f} um, {len(macros)} macros")
    left_out = [f"{layer} {int(obstructed[layer].sum())}" for layer in layers if obstructed[layer].any()]
    print(f"gcells left out under macro obstructions: {', '.join(left_out) or 'none'}")
    print(f"{'direction':<10} {'layers':<10} {'gcells':>8} {'>=90%':>8} {'>100%':>8}")

    panels = []
    worst_lists = []
    for direction in ("HORIZONTAL", "VERTICAL"):
        group = [layer for layer in layers if directions[layer] == direction]
        if not group:
            print(f"congestion_map: no {direction.lower()} layer in {arguments.csv}", file=sys.stderr)
            return 1
        ratio, worst_layer = worst_by_direction(group, capacity, usage, obstructed)
        name = direction.lower()
        worst_lists.append((name, summarize(name, group, ratio, worst_layer, capacity, usage,
                                            x_edges, y_edges, arguments.worst)))
        panels.append((f"{name} {' '.join(group)}", ratio))

    for name, worst in worst_lists:
        print(f"worst {name} gcells:")
        for x0, y0, x1, y1, layer, used, available, ratio in worst:
            share = "no capacity" if math.isinf(ratio) else f"{100 * ratio:6.1f}%"
            print(f"  ({x0:8.3f}, {y0:8.3f}) - ({x1:8.3f}, {y1:8.3f}) um  {layer}  "
                  f"usage {used:>3g} of {available:>3g}  {share}")

    # Panels
    width = int(math.ceil(die_width / scale))
    height = int(math.ceil(die_height / scale))
    pictures = []
    for label, ratio in panels:
        pooled = pool(ratio, x_edges, die[0], scale, width, axis=1)
        pooled = pool(pooled, y_edges, die[1], scale, height, axis=0)[::-1]
        picture = colour(pooled)
        for _, (box_left, box_bottom, box_right, box_top) in macros:
            draw_box(picture, round((box_left - die[0]) / scale), round((die[3] - box_top) / scale),
                     round((box_right - die[0]) / scale) - 1, round((die[3] - box_bottom) / scale) - 1, MACRO)
        rows, columns = numpy.nonzero(ratio > 1.0)
        for r, c in zip(rows, columns):
            x = ((x_edges[c] + x_edges[c + 1]) / 2 - die[0]) / scale
            y = (die[3] - (y_edges[r] + y_edges[r + 1]) / 2) / scale
            draw_ring(picture, x, y, OVERFLOW)
        pictures.append((label, picture))

    # Page
    title = f"congestion {database}  die {die_width:.1f} x {die_height:.1f} um  {scale:g} um/px"
    bar = 200
    legend_width = bar + text_width("100%") + 3 * 42 + text_width("over 100%blockedmacro")
    page_width = max(2 * width + PANEL_GAP, text_width(title), legend_width) + 2 * MARGIN
    panel_top = MARGIN + 5 * LINE_HEIGHT
    page_height = panel_top + height + 2 + MARGIN
    page = numpy.empty((page_height, page_width, 3))
    page[...] = PAGE

    draw_text(page, title, MARGIN, MARGIN)
    top = MARGIN + LINE_HEIGHT
    left = MARGIN
    ramp = numpy.linspace(0.0, 1.0, bar)[None, :].repeat(12, axis=0)
    page[top:top + 12, left:left + bar] = colour(ramp)
    draw_text(page, "0", left, top + 16)
    draw_text(page, "50", left + bar // 2 - text_width("50") // 2, top + 16)
    draw_text(page, "100%", left + bar - text_width("100%") // 2, top + 16)
    left += bar + text_width("100%") // 2 + 16
    for swatch, label in ((OVERFLOW, "over 100%"), (NO_CAPACITY, "blocked")):
        page[top:top + 12, left:left + 20] = swatch
        left += 26
        draw_text(page, label, left, top)
        left += text_width(label) + 16
    page[top:top + 12, left:left + 20] = colour(numpy.array([[0.3]]))
    draw_box(page, left, top, left + 19, top + 11, MACRO)
    draw_text(page, "macro", left + 26, top)
    draw_text(page, "usage / capacity of the worst layer, worst gcell under each pixel", MARGIN, top + 2 * LINE_HEIGHT)

    for position, (label, picture) in enumerate(pictures):
        left = MARGIN + position * (width + PANEL_GAP)
        draw_text(page, label, left, panel_top - LINE_HEIGHT)
        page[panel_top + 1:panel_top + 1 + height, left + 1:left + 1 + width] = picture
        draw_box(page, left, panel_top, left + width + 1, panel_top + height + 1, INK)

    arguments.png.parent.mkdir(parents=True, exist_ok=True)
    write_png(arguments.png, page)
    print(f"picture {arguments.png}: {page_width} x {page_height} px, {scale:g} um/px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
