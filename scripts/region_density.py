#!/usr/bin/env python3
"""Placed standard-cell density by floorplan region of a placed DEF."""

import argparse
import collections
import csv
import pathlib
import re
import sys
import textwrap

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import Unreadable, core_box, kit_lef_sizes, macro_role, read_def, read_settings  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
MACROS = ("fakeram", "fakeregfile")
TAPS = ("TAPCELL",)
IGNORED = ("FILLER", "DECAP")
ROTATED = ("E", "W", "FE", "FW")
TOLERANCE = 0.1
EPSILON = 0.001


def footprint(master, orient, sizes):
    if master not in sizes:
        raise Unreadable(f"no LEF size for {master}")
    width, height = sizes[master]
    return (height, width) if orient in ROTATED else (width, height)


def bounds(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def unit_of(name):
    parts = re.split(r"(?<!\\)\.", name, maxsplit=1)
    if len(parts) == 2:
        return parts[0].replace("\\", "")
    prefix = re.match(r"[A-Za-z]+", name)
    return prefix.group(0) + "*" if prefix else "flat"


def find_tiles(design, sizes):
    tiles = {}
    for name, (master, x, y, orient) in design["components"].items():
        if not master.startswith(MACROS):
            continue
        if x is None:
            raise Unreadable(f"macro {name} is not placed")
        role = macro_role(name)
        if not role:
            raise Unreadable(f"macro {name} belongs to no tile")
        width, height = footprint(master, orient, sizes)
        tiles.setdefault(role[0], {0: [], 1: []})[role[1]].append((x, y, x + width, y + height))

    # Every table with cells of its own needs its two banks, not only the tables that kept a macro
    tables = set()
    for name in design["components"]:
        match = re.match(r"gen_tag\\?\[(\d+)\\?\]", name)
        if match:
            tables.add(int(match.group(1)))
    if not tables:
        raise Unreadable("no tagged table is found")
    wanted = {"base table": 1, "queue": 2}
    wanted.update({f"table {table}": 1 for table in sorted(tables)})
    for tile, count in wanted.items():
        sides = tiles.get(tile, {0: [], 1: []})
        if len(sides[0]) != count or len(sides[1]) != count:
            raise Unreadable(f"{tile} has {len(sides[0]) + len(sides[1])} of its {2 * count} macros")
    return tiles


def tile_order(tile):
    return -1 if tile == "base table" else int(tile.split()[1])


def channel_regions(tiles):
    """The lane channel of every tile, base tile first, and the queue channel."""
    regions = []
    for tile in sorted((tile for tile in tiles if tile != "queue"), key=tile_order):
        bank0 = bounds(tiles[tile][0])
        bank1 = bounds(tiles[tile][1])
        span = bounds(tiles[tile][0] + tiles[tile][1])
        name = "lane-base" if tile == "base table" else f"lane-{tile_order(tile)}"
        regions.append((name, (bank0[2], span[1], bank1[0], span[3])))
    queue = bounds(tiles["queue"][0] + tiles["queue"][1])
    regions.append(("queue-channel", (bounds(tiles["queue"][0])[2], queue[1], bounds(tiles["queue"][1])[0], queue[3])))
    return regions


def checked(regions):
    for index, (name, box) in enumerate(regions):
        if box[2] < box[0] - EPSILON or box[3] < box[1] - EPSILON:
            raise Unreadable(f"region {name} is inverted: {box}")
        for other, other_box in regions[:index]:
            if overlap(box, other_box) > EPSILON:
                raise Unreadable(f"regions {other} and {name} overlap")
    return regions


def find_regions(tiles, core):
    lanes = sorted((tile for tile in tiles if tile != "queue"), key=tile_order)
    west = [tile for tile in lanes if abs(bounds(tiles[tile][0])[0] - core[0]) < EPSILON]
    east = [tile for tile in lanes if tile not in west]
    if not west or not east:
        raise Unreadable(f"{len(west)} tiles in the west column and {len(east)} in the east, so the columns are not found")

    # Lane and queue channels, then the field around the queue
    regions = channel_regions(tiles)
    queue = bounds(tiles["queue"][0] + tiles["queue"][1])
    west_edge = max(bounds(tiles[tile][0] + tiles[tile][1])[2] for tile in west)
    west_top = max(bounds(tiles[tile][0] + tiles[tile][1])[3] for tile in west)
    east_top = max(bounds(tiles[tile][0] + tiles[tile][1])[3] for tile in east)
    regions.append(("north-east", (west_edge, east_top, core[2], core[3])))
    regions.append(("west-gap", (core[0], west_top, west_edge, queue[1])))
    if west_edge - queue[2] > EPSILON:
        regions.append(("beside-queue", (queue[2], queue[1], west_edge, core[3])))
    return checked(regions)


def find_wide_regions(tiles, core):
    """Regions of the wide outline: tile rows along the south, the queue column at the west end of the
    north row and the base tile on the last column, with the north strip between those two."""
    queue = bounds(tiles["queue"][0] + tiles["queue"][1])
    base = bounds(tiles["base table"][0] + tiles["base table"][1])
    tagged = [bounds(sides[0] + sides[1]) for tile, sides in tiles.items() if tile not in ("queue", "base table")]
    row_top = max(box[3] for box in tagged)
    if abs(queue[0] - core[0]) > EPSILON or base[1] < row_top - EPSILON or queue[2] > base[0]:
        raise Unreadable("the macros do not stand in the wide arrangement: queue column at the west core edge, "
                         "base tile on the tile rows east of it")

    regions = channel_regions(tiles)
    regions.append(("north-strip", (queue[2], row_top, base[0], core[3])))
    regions.append(("above-queue", (core[0], queue[3], queue[2], core[3])))
    regions.append(("above-base", (base[0], base[3], core[2], core[3])))
    return checked(regions)


def blank(box=None):
    return {"box": box, "free": 0.0, "cells": 0.0, "count": 0, "taps": 0.0, "units": collections.Counter()}


def tally(design, sizes, regions):
    # Row height from the row pitch, since the DEF gives each row by its origin only
    rows = design["rows"]
    if not rows:
        raise Unreadable("the DEF has no ROWs")
    heights = sorted({round(row[1], 4) for row in rows})
    pitches = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper - lower > EPSILON]
    if not pitches:
        raise Unreadable("the row height cannot be found from a single row")
    row_height = min(pitches)
    row_boxes = [(x0, y, x1, y + row_height) for x0, y, x1, _ in rows]

    stats = {name: blank(box) for name, box in regions}
    stats["other"] = blank()
    for name, box in regions:
        stats[name]["free"] = sum(overlap(box, row) for row in row_boxes)
    stats["other"]["free"] = sum((row[2] - row[0]) * row_height for row in row_boxes)
    stats["other"]["free"] -= sum(stats[name]["free"] for name, _ in regions)
    if stats["other"]["free"] < -TOLERANCE:
        raise Unreadable(f"regions hold {-stats['other']['free']:.1f} um2 more row area than the DEF has")

    total = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith(MACROS + IGNORED):
            continue
        if x is None:
            raise Unreadable(f"cell {name} is not placed")
        width, height = footprint(master, orient, sizes)
        centre_x = x + width / 2
        centre_y = y + height / 2
        homes = [region for region, box in regions if box[0] <= centre_x < box[2] and box[1] <= centre_y < box[3]]
        for home in homes or ["other"]:
            if master.startswith(TAPS):
                stats[home]["taps"] += width * height
            else:
                stats[home]["cells"] += width * height
                stats[home]["count"] += 1
                stats[home]["units"][unit_of(name)] += width * height
        total += 0.0 if master.startswith(TAPS) else width * height

    counted = sum(entry["cells"] for entry in stats.values())
    if abs(counted - total) > TOLERANCE:
        raise Unreadable(f"regions hold {counted:.1f} um2 of cells, the DEF {total:.1f} um2")
    return stats


def summarize(stats):
    def merge(names, label):
        entry = blank()
        for name in names:
            for key in ("free", "cells", "count", "taps", "units"):
                entry[key] += stats[name][key]
        return label, entry

    regions = list(stats)
    lanes = [name for name in regions if name.startswith("lane-")]
    rows = [(name, stats[name]) for name in regions]
    rows.append(merge(lanes, "lanes"))
    rows.append(merge([name for name in regions if name not in lanes], "outside-lanes"))
    rows.append(merge(regions, "total"))
    for _, entry in rows:
        free = entry["free"]
        entry["density"] = entry["cells"] / free if free > EPSILON else (float("inf") if entry["cells"] else 0.0)
    return rows


def report(rows, csv_path):
    print(f"{'region':<14} {'x0':>8} {'y0':>8} {'x1':>8} {'y1':>8} {'free um2':>10} {'cells um2':>10} "
          f"{'taps um2':>9} {'cells':>6} {'density':>8}")
    for name, entry in rows:
        if name == "lanes":
            print()
        box = " ".join(f"{value:8.3f}" for value in entry["box"]) if entry["box"] else f"{'-':>8} " * 3 + f"{'-':>8}"
        density = f"{100 * entry['density']:7.1f}%" if entry["density"] != float("inf") else f"{'-':>8}"
        print(f"{name:<14} {box} {entry['free']:10.1f} {entry['cells']:10.1f} {entry['taps']:9.1f} "
              f"{entry['count']:6d} {density}")

    print("\ncell area by unit, um2")
    for name, entry in rows:
        if name in ("outside-lanes", "total") or not entry["units"]:
            continue
        # Non-breaking spaces keep each unit beside its area when the list wraps
        listing = "  ".join(f"{unit}\u00a0{area:.1f}" for unit, area in entry["units"].most_common())
        text = textwrap.fill(listing, width=110, initial_indent=f"{name:<14} ", subsequent_indent=" " * 15)
        print(text.replace("\u00a0", " "))

    if csv_path:
        units = sorted({unit for _, entry in rows for unit in entry["units"]})
        with open(csv_path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["region", "x0", "y0", "x1", "y1", "free_um2", "cells_um2", "taps_um2", "cells", "density"] + units)
            for name, entry in rows:
                box = [f"{value:.3f}" for value in entry["box"]] if entry["box"] else [""] * 4
                writer.writerow([name] + box + [f"{entry['free']:.3f}", f"{entry['cells']:.3f}", f"{entry['taps']:.3f}",
                                                entry["count"], f"{entry['density']:.4f}"]
                                + [f"{entry['units'][unit]:.3f}" for unit in units])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", type=pathlib.Path, help="DEF after global or detailed placement")
    parser.add_argument("--settings", type=pathlib.Path, default=ROOT / "flow" / "settings.tcl",
                        help="flow settings with the core margins, or the wide level's with wide_core_area")
    parser.add_argument("--arrangement", choices=("compact", "wide"), default="compact",
                        help="macro arrangement whose regions are reported (default the compact derivative's)")
    parser.add_argument("--csv", type=pathlib.Path)
    parser.add_argument("--marks", type=pathlib.Path,
                        help="write the die and each region's box in um, for scripts/mark_picture.py")
    parser.add_argument("--max-density", action="append", default=[], metavar="REGION=PERCENT")
    arguments = parser.parse_args()
    try:
        limits = {}
        for limit in arguments.max_density:
            match = re.fullmatch(r"([\w-]+)=(\d+(?:\.\d*)?)", limit)
            if not match:
                raise Unreadable(f"--max-density {limit} is not REGION=PERCENT")
            limits[match.group(1)] = float(match.group(2))
        sizes = kit_lef_sizes()
        if not arguments.settings.exists():
            raise Unreadable(f"{arguments.settings} is missing")
        design = read_def(arguments.placed)
        if arguments.arrangement == "wide":
            settings = read_settings(arguments.settings, required=("wide_core_area",))
            core = tuple(float(value) for value in settings["wide_core_area"].split())
            if len(core) != 4:
                raise Unreadable(f"{arguments.settings}: wide_core_area has {len(core)} values, not 4")
            regions = find_wide_regions(find_tiles(design, sizes), core)
        else:
            core = core_box(design["die"], read_settings(arguments.settings))
            regions = find_regions(find_tiles(design, sizes), core)
        rows = summarize(tally(design, sizes, regions))
        if arguments.marks:
            with open(arguments.marks, "w") as marks:
                marks.write("die {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*design["die"]))
                for name, box in regions:
                    marks.write("region {} {:.3f} {:.3f} {:.3f} {:.3f}\n".format(name, *box))
        unknown = set(limits) - {name for name, _ in rows}
        if unknown:
            raise Unreadable(f"no region named {', '.join(sorted(unknown))}")
        report(rows, arguments.csv)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    failed = False
    for name, entry in rows:
        if name in limits and 100 * entry["density"] > limits[name]:
            print(f"FAIL: {name} density {100 * entry['density']:.1f}% over {limits[name]:g}%")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
