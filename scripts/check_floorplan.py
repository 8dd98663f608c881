#!/usr/bin/env python3
"""Holds a placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import pathlib
import re
import sys

UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.01
CHAIN_COUNT = 16
CHAIN_SPREAD = 0.10
TOP_SIGNAL_LAYER = 7

# Port prefixes and the die edge they belong on
WEST = ("md_", "pred_", "rdr_")
EAST = ("ret_",)
NORTH = ("apb_", "scan_in", "scan_out", "scan_en", "test_mode", "rst_n")
CLOCK_CORNER_UM = 10.0

# DEF orientations of the macro placement: bank 0 and queue words 0 and 1 mirrored about Y
MIRRORED = "FN"
UNMIRRORED = "N"


class Unreadable(Exception):
    pass


REQUIRED_SETTINGS = ("target_utilization", "aspect_ratio", "core_margin_x", "core_margin_y", "lane_channel",
                     "macro_halo_x", "macro_halo_y", "signal_layers", "pin_layers_west_east", "pin_layers_north")


def read_settings(path, required=REQUIRED_SETTINGS):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    for key in required:
        if key not in settings:
            raise Unreadable(f"{path} sets no {key}")
    return settings


def read_lef_sizes(folder):
    sizes = {}
    for lef in sorted(folder.glob("*.lef")):
        macro = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Unreadable(f"no LEF sizes under {folder}")
    return sizes


def kit_lef_sizes():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Unreadable("FLOW_HOME is not set, so the kit's LEF cannot be found")
    return read_lef_sizes(pathlib.Path(flow_home) / "platforms" / "asap7" / "lef")


def core_box(die, settings):
    """The core inside the die's margins, as the floorplan draws it."""
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    return (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)


def read_def(path):
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    text = path.read_text()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "routed_layers": set()}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise Unreadable(f"{path} has no UNITS")
    unit = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise Unreadable(f"{path} has no DIEAREA")
    design["die"] = tuple(int(value) / unit for value in match.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / unit, y / unit, (x + max(count_x, 1) * step_x) / unit, y / unit))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / unit, int(y) / unit, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = entry.split()[1:3]
            design["components"][name] = (master, None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no PINS")
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][name.group(1)] = (
            layer.group(1) if layer else None,
            int(place.group(1)) / unit if place else None,
            int(place.group(2)) / unit if place else None)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no NETS")
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
        design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    return design


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    if not match:
        raise Unreadable(f"layer {layer} is not a metal layer")
    return int(match.group(1))


def area_of(master, sizes):
    if master not in sizes:
        raise Unreadable(f"no LEF size for {master}")
    width, height = sizes[master]
    return width * height


def start_areas(start, sizes):
    """Cell and macro area before placement without taps, and the spare cells' area apart."""
    used = 0.0
    spare = 0.0
    for name, (master, *_) in start["components"].items():
        if master.startswith("TAPCELL"):
            continue
        if name.startswith("spare_c"):
            spare += area_of(master, sizes)
        else:
            used += area_of(master, sizes)
    return used, spare


def macro_role(name):
    """The tile and bank of a macro from its instance name, or None."""
    plain = name.replace("\\", "")
    match = re.search(r"gen_tag\[(\d+)\].*u_bank([01])", plain)
    if match:
        return f"table {match.group(1)}", int(match.group(2))
    match = re.search(r"u_lane_base.*u_bank([01])", plain)
    if match:
        return "base table", int(match.group(1))
    match = re.search(r"u_word\[(\d)\]", plain)
    if match:
        return "queue", 0 if int(match.group(1)) < 2 else 1
    return None


# Cells that repair puts on a chain between flops. Transition repair on the compact derivative's routes
# took a CKINVDCx20 for one scan output.
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")


def chain_lengths(placed):
    """Flops on each chain from a scan_in port along SI pins, and lockup latches, to a scan_out port.

    Repair may put buffers, inverters and hold cells between a flop and the next SI pin, so each step
    searches through those cells for the next SI pin, lockup latch or scan_out port, and finds
    exactly one. Returns None while no scan_in port reaches an SI pin, and else the lengths and the
    broken chains.
    """
    loads_of = {}
    net_of = {}
    for net, pins in placed["nets"].items():
        for owner, pin in pins:
            loads_of.setdefault(net, []).append((owner, pin))
            net_of[(owner, pin)] = net

    def master(owner):
        return placed["components"].get(owner, ("",))[0]

    def next_steps(net):
        found = []
        frontier = [net]
        seen = {net}
        for _ in range(12):
            following = []
            for current in frontier:
                for owner, pin in loads_of.get(current, []):
                    if owner == "PIN":
                        if pin.startswith("scan_out"):
                            found.append((owner, pin))
                    elif pin == "SI" and master(owner).startswith("SDFH"):
                        found.append((owner, pin))
                    elif pin == "D" and master(owner).startswith("DLL"):
                        found.append((owner, pin))
                    elif pin == "A" and master(owner).startswith(PASS_THROUGH):
                        output = net_of.get((owner, "Y"))
                        if output and output not in seen:
                            seen.add(output)
                            following.append(output)
            frontier = following
        return found

    starts = sorted((name for name in placed["pins"] if name.startswith("scan_in")), key=lambda name: int(re.sub(r"\D", "", name) or 0))
    if not any(pin == "SI" for name in starts for _, pin in next_steps(net_of.get(("PIN", name)))):
        return None, []
    lengths = []
    broken = []
    for name in starts:
        length = 0
        last = None
        net = net_of.get(("PIN", name))
        seen = set()
        ending = None
        while net and net not in seen:
            seen.add(net)
            steps = next_steps(net)
            if len(steps) != 1:
                broken.append(f"chain from {name} forks or stops after {length} flops ({len(steps)} next steps)")
                break
            owner, pin = steps[0]
            if owner == "PIN":
                ending = pin
                break
            if pin == "SI":
                length += 1
                last = owner
            net = net_of.get((owner, "QN")) or net_of.get((owner, "Q"))
        if ending is None:
            if not broken or not broken[-1].startswith(f"chain from {name} "):
                broken.append(f"chain from {name} ends after {length} flops without reaching scan_out")
        elif re.sub(r"\D", "", ending) != re.sub(r"\D", "", name):
            broken.append(f"chain from {name} ends on {ending}")
        if last and ".meta" in last:
            broken.append(f"chain from {name} ends on the synchronizer first stage {last}")
        lengths.append(length)
    return lengths, broken


def read_outline(path):
    """The die that a level's settings fix, as grade_die_area or lp_die_area {x0 y0 x1 y1} in um."""
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(?:grade|lp)_die_area\s+\{([^}]*)\}\s*$", line)
        if match:
            values = [float(value) for value in match.group(1).split()]
            if len(values) != 4:
                raise Unreadable(f"{path}: the die area has {len(values)} values, not 4")
            return tuple(values)
    raise Unreadable(f"{path} sets no grade_die_area or lp_die_area")


def check(placed, start, settings, sizes, tables, outline=None, utilization_target=0.53):
    misses = []
    notes = []
    die_x0, die_y0, die_x1, die_y1 = placed["die"]
    width = die_x1 - die_x0
    height = die_y1 - die_y0

    # Outline
    aspect = height / width
    if abs(aspect - float(settings["aspect_ratio"])) > ASPECT_TOLERANCE * float(settings["aspect_ratio"]):
        misses.append(f"outline {width:.2f} x {height:.2f} um is {aspect:.3f}:1, not {settings['aspect_ratio']}:1")
    notes.append(f"outline {width:.2f} x {height:.2f} um ({aspect:.3f}:1)")

    # Starting utilization, on the design before placement: cells and macros, without taps. Spare cells
    # come after the floorplan is sized, so they are counted apart.
    core = core_box(placed["die"], settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used, spare_area = start_areas(start, sizes)
    utilization = used / core_area
    target = float(settings["target_utilization"])
    if target != utilization_target:
        misses.append(f"settings aim at {target:.2f} starting utilization, not {utilization_target:.2f}")
    if outline is None:
        if abs(utilization - target) > UTILIZATION_TOLERANCE:
            misses.append(f"starting utilization {100 * utilization:.2f}% is not {100 * target:.0f}%")
    else:
        # A level that keeps the released outline: the die is the one fixed, and the starting
        # utilization follows from the level's cells
        if any(abs(got - wanted) > 0.001 for got, wanted in zip(placed["die"], outline)):
            misses.append(f"die {placed['die']} is not the released outline {outline}")
        notes.append(f"die equals the released outline {outline}")
    notes.append(f"starting utilization {100 * utilization:.2f}%")
    if spare_area:
        notes.append(f"starting utilization with {spare_area:.2f} um2 of spare cells {100 * (used + spare_area) / core_area:.2f}%")

    # Macros: orientation by role, and each tile's channel
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    macros = {}
    for name, (master, x, y, orient) in placed["components"].items():
        if master.startswith(("fakeram", "fakeregfile")):
            if x is None:
                misses.append(f"macro {name} is not placed")
                continue
            macro_width, macro_height = sizes[master]
            macros[name] = (x, y, x + macro_width, y + macro_height, orient)
    expected = 2 * tables + 6
    if len(macros) != expected:
        misses.append(f"{len(macros)} macros, {expected} expected for {tables} tagged tables")
    tiles = {}
    for name, (x0, y0, x1, y1, orient) in macros.items():
        role = macro_role(name)
        if not role:
            misses.append(f"macro {name} belongs to no tile")
            continue
        tile, side = role
        wanted = MIRRORED if side == 0 else UNMIRRORED
        if orient != wanted:
            misses.append(f"macro {name} is {orient}, not {wanted}")
        tiles.setdefault(tile, {0: [], 1: []})[side].append((x0, y0, x1, y1))
    for tile, sides in sorted(tiles.items()):
        if not sides[0] or not sides[1]:
            misses.append(f"{tile} lacks a side")
            continue
        channel = min(box[0] for box in sides[1]) - max(box[2] for box in sides[0])
        wanted = float(settings["queue_channel" if tile == "queue" else "lane_channel"])
        if channel < wanted - 0.001:
            misses.append(f"channel of {tile} is {channel:.2f} um, under {wanted:.2f}")

    # Keep-outs: no row and no cell within the halo of a macro
    keep_outs = [(x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y, name) for name, (x0, y0, x1, y1, _) in macros.items()]
    for row in placed["rows"]:
        row_top = row[1] + 0.27
        for x0, y0, x1, y1, name in keep_outs:
            if row[0] < x1 - 0.001 and row[2] > x0 + 0.001 and row[1] < y1 - 0.001 and row_top > y0 + 0.001:
                misses.append(f"row at y {row[1]:.3f} um enters the keep-out of {name}")
                break
    row_heights = {round(row[1], 3) for row in placed["rows"]}
    cells = [(name, master, x, y) for name, (master, x, y, _) in placed["components"].items()
             if name not in macros and x is not None]
    legalized = all(round(y, 3) in row_heights for _, _, _, y in cells)
    if not legalized:
        notes.append("cells are not legalized yet, so only the rows are held to the keep-outs")
    else:
        cells_inside = 0
        for name, master, x, y in cells:
            cell_width, cell_height = sizes.get(master, (0, 0))
            for x0, y0, x1, y1, _ in keep_outs:
                if x < x1 - 0.001 and x + cell_width > x0 + 0.001 and y < y1 - 0.001 and y + cell_height > y0 + 0.001:
                    cells_inside += 1
                    break
        if cells_inside:
            misses.append(f"{cells_inside} cells lie within a macro keep-out")

    # Pins: edge by prefix, layers by edge, M6 beside a macro flush with the west edge
    west_layers = settings["pin_layers_west_east"].split()
    north_layers = settings["pin_layers_north"].split()
    flush = [(y0 - halo_y, y1 + halo_y) for x0, y0, x1, y1, _ in macros.values() if abs(x0 - core[0]) < 0.001]
    for name, (layer, x, y) in sorted(placed["pins"].items()):
        if layer is None or x is None:
            misses.append(f"pin {name} is not placed")
            continue
        if abs(x - die_x0) < 0.5:
            edge = "west"
        elif abs(x - die_x1) < 0.5:
            edge = "east"
        elif abs(y - die_y1) < 0.5:
            edge = "north"
        else:
            edge = "south"
        if name == "clk":
            wanted = "north"
            if die_x1 - x > CLOCK_CORNER_UM:
                misses.append(f"clk is {die_x1 - x:.1f} um from the north-east corner")
        elif name.startswith(WEST):
            wanted = "west"
        elif name.startswith(EAST):
            wanted = "east"
        elif name.startswith(NORTH):
            wanted = "north"
        else:
            wanted = None
            misses.append(f"pin {name} has no edge by its prefix")
        if wanted and edge != wanted:
            misses.append(f"pin {name} is on the {edge} edge, not the {wanted}")
        layers = north_layers if edge == "north" else west_layers
        if layer not in layers:
            misses.append(f"pin {name} on the {edge} edge is on {layer}, not {'/'.join(layers)}")
        if edge == "west" and layer != "M6" and any(low <= y <= high for low, high in flush):
            misses.append(f"pin {name} beside a macro flush with the west edge is on {layer}, not M6")
        if layer_number(layer) > TOP_SIGNAL_LAYER:
            misses.append(f"pin {name} is on {layer}, above M{TOP_SIGNAL_LAYER}")

    # Signal layers
    top = settings["signal_layers"].split("-")[-1]
    if layer_number(top) != TOP_SIGNAL_LAYER:
        misses.append(f"signals route up to {top}, not M{TOP_SIGNAL_LAYER}")
    for layer in placed["routed_layers"]:
        if layer_number(layer) > TOP_SIGNAL_LAYER:
            misses.append(f"a signal net is routed on {layer}")

    # Scan flops
    masters = [master for master, *_ in placed["components"].values()]
    scan_flops = sum(master.startswith("SDFH") for master in masters)
    plain_flops = sum(master.startswith("DFF") for master in masters)
    if scan_flops == 0:
        misses.append("no scan flops")
    if plain_flops:
        misses.append(f"{plain_flops} flops are not scan flops")
    spare_flops = sum(master.startswith("SDFH") and name.startswith("spare_c") for name, (master, *_) in placed["components"].items())
    if spare_flops:
        notes.append(f"{scan_flops} scan flops, {spare_flops} of them spare")
    else:
        notes.append(f"{scan_flops} scan flops")

    # Chains, once stitched
    lengths, broken = chain_lengths(placed)
    if lengths is None:
        misses.append("scan chains are not stitched")
    else:
        misses.extend(broken)
        if len(lengths) != CHAIN_COUNT:
            misses.append(f"{len(lengths)} chains, {CHAIN_COUNT} expected")
        if lengths and (max(lengths) - min(lengths)) > CHAIN_SPREAD * max(lengths):
            misses.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by over {100 * CHAIN_SPREAD:.0f}%")
        if lengths:
            notes.append(f"chains {min(lengths)} to {max(lengths)} flops")
    return misses, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", type=pathlib.Path, help="DEF of the placed design")
    parser.add_argument("--start", type=pathlib.Path, required=True, help="DEF before placement, for the starting utilization")
    parser.add_argument("--settings", type=pathlib.Path, required=True)
    parser.add_argument("--tables", type=int, required=True, help="tagged tables (NUM_TABLES)")
    parser.add_argument("--level-settings", type=pathlib.Path,
                        help="settings of a level that replace some of --settings, as its stages apply them")
    parser.add_argument("--utilization", type=float, default=0.53,
                        help="the level's starting utilization by the specification (default A0's 0.53)")
    parser.add_argument("--outline-settings", type=pathlib.Path,
                        help="settings of a level that keeps a released outline (grade_die_area, lp_die_area): the die must "
                             "equal it, and the starting utilization is only reported")
    arguments = parser.parse_args()
    try:
        sizes = kit_lef_sizes()
        if not arguments.settings.exists():
            raise Unreadable(f"{arguments.settings} is missing")
        settings = read_settings(arguments.settings)
        if arguments.level_settings:
            if not arguments.level_settings.exists():
                raise Unreadable(f"{arguments.level_settings} is missing")
            settings.update(read_settings(arguments.level_settings, required=()))
        placed = read_def(arguments.placed)
        start = read_def(arguments.start)
        outline = read_outline(arguments.outline_settings) if arguments.outline_settings else None
        misses, notes = check(placed, start, settings, sizes, arguments.tables, outline, arguments.utilization)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"check_floorplan: cannot check: {error}")
        return 2
    for note in notes:
        print(f"check_floorplan: {note}")
    for miss in misses:
        print(f"check_floorplan: MISS {miss}")
    if misses:
        print(f"check_floorplan: FAIL, {len(misses)} misses")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
