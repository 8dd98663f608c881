#!/usr/bin/env python3
"""Holds a placed design of the wide outline to its outline, macro field and pins."""

import argparse
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import Unreadable, kit_lef_sizes, read_def, read_settings, start_areas  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
NAME = "check_floorplan_wide"
EPSILON = 0.0005
EDGE_REACH_UM = 0.5
MIDDLE_REACH_UM = 2.0
MACROS = ("fakeram", "fakeregfile")
MIRRORED = "FN"
UNMIRRORED = "N"
TAGGED_MASTER = "fakeram_256x64"
BASE_MASTER = "fakeram7_128x64"
QUEUE_MASTER = "fakeregfile_128x64"
IDX_BITS = 9
ROW_BITS = 64

REQUIRED_SETTINGS = ("macro_halo_y", "macro_stack_gap", "wide_die_area", "wide_core_area", "wide_lane_channel",
                     "wide_queue_channel", "wide_phase_step", "wide_south_tiles", "wide_pin_layers_long",
                     "wide_pin_layers_west")

# Macro x in the derivative's routed DEF, in nm, by master and DEF orientation. Its floorplan routed
# clean, so each x modulo the phase step is a phase that the wide outline may use again.
DERIVATIVE_X = {
    (TAGGED_MASTER, MIRRORED): (1080, 60248),
    (TAGGED_MASTER, UNMIRRORED): (43528, 102712),
    (BASE_MASTER, MIRRORED): (1080,),
    (BASE_MASTER, UNMIRRORED): (43528,),
    (QUEUE_MASTER, MIRRORED): (1080,),
    (QUEUE_MASTER, UNMIRRORED): (33640,),
}


def nanometres(value):
    scaled = value * 1000
    if abs(scaled - round(scaled)) > 1e-6:
        raise Unreadable(f"{value} um is no whole number of nm")
    return round(scaled)


def box_of(text, name, path):
    values = [float(value) for value in text.split()]
    if len(values) != 4:
        raise Unreadable(f"{path}: {name} has {len(values)} values, not 4")
    return tuple(values)


def read_limits(path):
    """Die area bound and aspect bounds from the level's sign-off goals."""
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    with open(path, "rb") as handle:
        goals = tomllib.load(handle).get("goal", [])
    by_figure = {goal.get("figure"): goal for goal in goals}
    area = by_figure.get("die_area_um2")
    if not area or "max" not in area:
        raise Unreadable(f"{path} gives no die_area_um2 goal with a max")
    aspect = by_figure.get("die_aspect")
    if not aspect or "min" not in aspect or "max" not in aspect:
        raise Unreadable(f"{path} gives no die_aspect goal with a min and a max")
    if re.sub(r"\s", "", aspect.get("value", "")) != "die_width_um/die_height_um":
        raise Unreadable(f"{path}: die_aspect is {aspect.get('value')!r}, not die_width_um / die_height_um")
    return float(area["max"]), float(aspect["min"]), float(aspect["max"])


def read_ports(path, top):
    """Port bits of the top module of a gate-level netlist."""
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    text = path.read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Unreadable(f"{path} has no module {top}")
    ports = set()
    for kind, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                             module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if not re.fullmatch(r"\w+", name):
                raise Unreadable(f"{path}: port {name!r} of {top} is not understood")
            if high:
                lower, upper = sorted((int(high), int(low)))
                ports.update(f"{name}[{bit}]" for bit in range(lower, upper + 1))
            else:
                ports.add(name)
    if not ports:
        raise Unreadable(f"{path}: module {top} declares no ports")
    return ports


def macro_identity(name, master):
    """(kind, number, bank) of a macro: ("table", t, b), ("base", 0, b) or ("word", w, None)."""
    plain = name.replace("\\", "")
    match = re.search(r"gen_tag\[(\d+)\].*u_bank([01])", plain)
    if match and master == TAGGED_MASTER:
        return "table", int(match.group(1)), int(match.group(2))
    match = re.search(r"u_lane_base.*u_bank([01])", plain)
    if match and master == BASE_MASTER:
        return "base", 0, int(match.group(1))
    match = re.search(r"u_word\[(\d)\]", plain)
    if match and master == QUEUE_MASTER:
        return "word", int(match.group(1)), None
    return None


def label(identity):
    kind, number, bank = identity
    if kind == "table":
        return f"table {number} bank {bank}"
    if kind == "base":
        return f"base bank {bank}"
    return f"queue word {number}"


def row_height(rows):
    heights = sorted({round(row[1], 4) for row in rows})
    pitches = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper - lower > EPSILON]
    if not pitches:
        raise Unreadable("the row height cannot be found from the DEF's rows")
    return min(pitches)


def check_outline(placed, settings, limits, misses, notes):
    die = placed["die"]
    wanted_die = box_of(settings["wide_die_area"], "wide_die_area", "settings")
    wanted_core = box_of(settings["wide_core_area"], "wide_core_area", "settings")
    if any(abs(got - wanted) > EPSILON for got, wanted in zip(die, wanted_die)):
        misses.append(f"die {die} is not the settings' {wanted_die}")

    if not placed["rows"]:
        raise Unreadable("the DEF has no ROWs")
    height = row_height(placed["rows"])
    rows = (min(row[0] for row in placed["rows"]), min(row[1] for row in placed["rows"]),
            max(row[2] for row in placed["rows"]), max(row[1] for row in placed["rows"]) + height)
    if any(abs(got - wanted) > EPSILON for got, wanted in zip(rows, wanted_core)):
        misses.append(f"rows span {tuple(round(value, 3) for value in rows)}, not the settings' core {wanted_core}")
    margins = (wanted_core[0] - wanted_die[0], wanted_core[1] - wanted_die[1],
               wanted_die[2] - wanted_core[2], wanted_die[3] - wanted_core[3])
    if max(margins) - min(margins) > EPSILON:
        misses.append(f"core margins west, south, east, north are {', '.join(f'{value:.3f}' for value in margins)} um, not equal")

    width = die[2] - die[0]
    tall = die[3] - die[1]
    area_max, aspect_min, aspect_max = limits
    aspect = width / tall
    if not aspect_min <= aspect <= aspect_max:
        misses.append(f"die width over height is {aspect:.4f}, outside {aspect_min} to {aspect_max}")
    if width * tall > area_max:
        misses.append(f"die area {width * tall:.1f} um2 is over {area_max:g} um2")
    notes.append(f"die {width:.3f} x {tall:.3f} um, {width * tall:.1f} um2, width over height {aspect:.4f}, "
                 f"core margins {margins[0]:.3f} um")
    return wanted_core, height


def check_macros(placed, settings, sizes, tables, core, height, misses, notes):
    """Macro boxes by identity, after the checks on master, orientation, row, column and channel."""
    macros = {}
    for name, (master, x, y, orient) in placed["components"].items():
        if not master.startswith(MACROS):
            continue
        identity = macro_identity(name, master)
        if identity is None:
            misses.append(f"macro {name} ({master}) has no place in the plan")
            continue
        if x is None:
            misses.append(f"macro {name} is not placed")
            continue
        if identity in macros:
            misses.append(f"macro {name} is a second {label(identity)}")
            continue
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        width, tall = sizes[master]
        macros[identity] = {"name": name, "master": master, "orient": orient, "box": (x, y, x + width, y + tall)}

    south_tiles = int(settings["wide_south_tiles"])
    expected = [("table", table, bank) for table in range(1, tables + 1) for bank in (0, 1)]
    expected += [("base", 0, bank) for bank in (0, 1)] + [("word", word, None) for word in range(4)]
    missing = [label(identity) for identity in expected if identity not in macros]
    if missing:
        misses.append(f"no macro for {', '.join(missing)}")
        return macros
    extra = [macros[identity]["name"] for identity in macros if identity not in expected]
    if extra:
        misses.append(f"macros beyond the plan for {tables} tables: {', '.join(extra)}")
    if not south_tiles < tables <= 2 * south_tiles - 1:
        misses.append(f"{tables} tables do not fill {south_tiles} tiles in the south row and the base tile's column")
        return macros

    def box(kind, number, bank):
        return macros[(kind, number, bank)]["box"]

    # Orientation: bank 0 and words 0 and 1 mirrored
    for identity, macro in macros.items():
        kind, number, bank = identity
        wanted = MIRRORED if (bank == 0 if kind != "word" else number < 2) else UNMIRRORED
        if macro["orient"] != wanted:
            misses.append(f"macro {macro['name']} ({label(identity)}) is {macro['orient']}, not {wanted}")

    # Inside the core
    for identity, macro in macros.items():
        x0, y0, x1, y1 = macro["box"]
        if x0 < core[0] - EPSILON or y0 < core[1] - EPSILON or x1 > core[2] + EPSILON or y1 > core[3] + EPSILON:
            misses.append(f"macro {macro['name']} ({label(identity)}) leaves the core")

    stack_gap = float(settings["macro_stack_gap"])

    def stacked(lower, upper, what):
        gap = upper[1] - lower[3]
        if abs(gap - stack_gap) > EPSILON:
            misses.append(f"{what} stands {gap:.3f} um above the macro below, not {stack_gap:.3f}")

    # Tiles and their lane channels
    lane = float(settings["wide_lane_channel"])
    for kind, number in [("table", table) for table in range(1, tables + 1)] + [("base", 0)]:
        bank0 = box(kind, number, 0)
        bank1 = box(kind, number, 1)
        what = label((kind, number, 0)).rsplit(" bank", 1)[0]
        if abs(bank0[1] - bank1[1]) > EPSILON:
            misses.append(f"{what}: banks at y {bank0[1]:.3f} and {bank1[1]:.3f} um")
        if bank1[0] - bank0[2] < lane - EPSILON:
            misses.append(f"{what}: lane channel {bank1[0] - bank0[2]:.3f} um, under {lane:.3f}")

    # South row from the west core edge
    south_y = box("table", 1, 0)[1]
    if not 0 <= south_y - core[1] < height:
        misses.append(f"south row at y {south_y:.3f} um is not against the core's south edge {core[1]:.3f}")
    if abs(box("table", 1, 0)[0] - core[0]) > EPSILON:
        misses.append(f"table 1 starts at x {box('table', 1, 0)[0]:.3f} um, not at the west core edge {core[0]:.3f}")
    for table in range(1, south_tiles + 1):
        if abs(box("table", table, 0)[1] - south_y) > EPSILON:
            misses.append(f"table {table} at y {box('table', table, 0)[1]:.3f} um is not in the south row at {south_y:.3f}")
        if table > 1 and box("table", table, 0)[0] < box("table", table - 1, 1)[2] - EPSILON:
            misses.append(f"table {table} is not east of table {table - 1}")

    # North row above the second and later columns
    north_y = box("table", south_tiles + 1, 0)[1]
    stacked(box("table", 2, 0), box("table", south_tiles + 1, 0), f"table {south_tiles + 1}")
    for table in range(south_tiles + 1, tables + 1):
        below = table - south_tiles + 1
        if abs(box("table", table, 0)[1] - north_y) > EPSILON:
            misses.append(f"table {table} at y {box('table', table, 0)[1]:.3f} um is not in the north row at {north_y:.3f}")
        for bank in (0, 1):
            if abs(box("table", table, bank)[0] - box("table", below, bank)[0]) > EPSILON:
                misses.append(f"table {table} bank {bank} at x {box('table', table, bank)[0]:.3f} um is not above "
                              f"table {below} at {box('table', below, bank)[0]:.3f}")

    # Queue column at the west end of the north row
    queue_channel = float(settings["wide_queue_channel"])
    for word in (0, 1):
        if abs(box("word", word, None)[0] - core[0]) > EPSILON:
            misses.append(f"queue word {word} at x {box('word', word, None)[0]:.3f} um is not at the west core edge")
    for west, east in ((0, 2), (1, 3)):
        if abs(box("word", west, None)[1] - box("word", east, None)[1]) > EPSILON:
            misses.append(f"queue words {west} and {east} are not side by side")
        if box("word", east, None)[0] - box("word", west, None)[2] < queue_channel - EPSILON:
            misses.append(f"queue channel beside word {west} is "
                          f"{box('word', east, None)[0] - box('word', west, None)[2]:.3f} um, under {queue_channel:.3f}")
    if abs(box("word", 2, None)[0] - box("word", 3, None)[0]) > EPSILON:
        misses.append("queue words 2 and 3 are not in one column")
    if abs(box("word", 1, None)[1] - north_y) > EPSILON:
        misses.append(f"queue words 1 and 3 at y {box('word', 1, None)[1]:.3f} um are not in the north row at {north_y:.3f}")
    stacked(box("word", 1, None), box("word", 0, None), "queue word 0")
    stacked(box("word", 3, None), box("word", 2, None), "queue word 2")
    stacked(box("table", 1, 0), box("word", 1, None), "queue word 1")
    first_north = box("table", south_tiles + 1, 0)
    queue_east = max(box("word", word, None)[2] for word in (2, 3))
    if queue_east > first_north[0] + EPSILON:
        misses.append(f"queue column ends at x {queue_east:.3f} um, over table {south_tiles + 1} at {first_north[0]:.3f}")

    # Base tile on the north table of the last column
    last = 2 * south_tiles - 1
    column = (box("table", south_tiles, 0)[0], box("table", south_tiles, 1)[2])
    if last != tables:
        misses.append(f"no table {last} under the base tile in the last column")
    else:
        stacked(box("table", last, 0), box("base", 0, 0), "base tile")
    if box("base", 0, 0)[0] < column[0] - EPSILON or box("base", 0, 1)[2] > column[1] + EPSILON:
        misses.append(f"base tile {box('base', 0, 0)[0]:.3f} to {box('base', 0, 1)[2]:.3f} um leaves the last column "
                      f"{column[0]:.3f} to {column[1]:.3f}")

    notes.append(f"south row at y {south_y:.3f} um, north row at {north_y:.3f}, base tile at {box('base', 0, 0)[1]:.3f}, "
                 f"queue column {core[0]:.3f} to {queue_east:.3f} um")
    return macros


def check_phases(macros, settings, misses):
    """Macro x modulo the phase step against the derivative's phases, as a table of lines."""
    step = nanometres(float(settings["wide_phase_step"]))
    allowed = {key: sorted({x % step for x in xs}) for key, xs in DERIVATIVE_X.items()}
    lines = [f"{'macro':<16} {'master':<19} {'orient':<6} {'x um':>9} {'phase':>6} {'allowed':<12} result"]
    for identity, macro in sorted(macros.items(), key=lambda item: (item[1]["box"][1], item[1]["box"][0])):
        x = nanometres(macro["box"][0])
        phase = x % step
        phases = allowed.get((macro["master"], macro["orient"]))
        passed = phases is not None and phase in phases
        shown = "/".join(f"{value / 1000:.3f}" for value in phases) if phases else "none"
        lines.append(f"{label(identity):<16} {macro['master']:<19} {macro['orient']:<6} {x / 1000:9.3f} "
                     f"{phase / 1000:6.3f} {shown:<12} {'PASS' if passed else 'FAIL'}")
        if not passed:
            misses.append(f"macro {macro['name']} ({label(identity)}, {macro['master']} {macro['orient']}) at x {x / 1000:.3f} um "
                          f"has phase {phase / 1000:.3f} um, not {shown} (step {step / 1000:.3f} um)")
    return lines


def pin_group(name, tables):
    """(edge, group) of a port by the plan, or None."""
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if name == "clk" or name.startswith("ret_"):
        return "north", "retire"
    if name in ("pred_valid", "pred_rsp_valid"):
        return "south", "valid"
    if name.startswith("pred_base_"):
        return "south", "base"
    if bus and bus.group(1) in ("pred_idx", "pred_row"):
        table = int(bus.group(2)) // (IDX_BITS if bus.group(1) == "pred_idx" else ROW_BITS) + 1
        return ("south", f"table {table}") if table <= tables else None
    if name.startswith(("md_", "rdr_")):
        return "south", "queue"
    if name in ("rst_n", "apb_rst_n") or name.startswith("apb_"):
        return "west", "apb"
    if name.startswith(("scan_in", "scan_out")) or name in ("scan_en", "test_mode"):
        return "west", "test"
    return None


def check_pins(placed, ports, settings, macros, tables, core, misses, notes):
    die_x0, die_y0, die_x1, die_y1 = placed["die"]
    pins = placed["pins"]
    for name in sorted(ports - set(pins)):
        misses.append(f"port {name} of the netlist has no pin")
    for name in sorted(set(pins) - ports):
        misses.append(f"pin {name} is no port of the netlist")

    # Spans along the long edges
    south_tiles = int(settings["wide_south_tiles"])
    boxes = {identity: macro["box"] for identity, macro in macros.items()}
    queue_east = max(boxes[("word", word, None)][2] for word in (2, 3))
    spans = {"queue": (boxes[("word", 0, None)][0], queue_east),
             "retire": (queue_east, boxes[("base", 0, 0)][0]),
             "valid": ((die_x0 + die_x1) / 2 - MIDDLE_REACH_UM, (die_x0 + die_x1) / 2 + MIDDLE_REACH_UM),
             "base": (min(boxes[("base", 0, 0)][0], boxes[("table", south_tiles, 0)][0]),
                      max(boxes[("base", 0, 1)][2], boxes[("table", south_tiles, 1)][2]))}
    for table in range(1, tables + 1):
        spans[f"table {table}"] = (boxes[("table", table, 0)][0], boxes[("table", table, 1)][2])

    long_layers = settings["wide_pin_layers_long"].split()
    west_layers = settings["wide_pin_layers_west"].split()
    halo_y = float(settings["macro_halo_y"])
    flush = [(box[1] - halo_y, box[3] + halo_y) for box in boxes.values() if abs(box[0] - core[0]) < EPSILON]

    groups = {}
    for name, (layer, x, y) in sorted(pins.items()):
        if layer is None or x is None:
            misses.append(f"pin {name} is not placed")
            continue
        if abs(x - die_x0) < EDGE_REACH_UM:
            edge, along = "west", y
        elif abs(x - die_x1) < EDGE_REACH_UM:
            edge, along = "east", y
        elif abs(y - die_y0) < EDGE_REACH_UM:
            edge, along = "south", x
        elif abs(y - die_y1) < EDGE_REACH_UM:
            edge, along = "north", x
        else:
            misses.append(f"pin {name} at ({x:.3f}, {y:.3f}) um is on no edge")
            continue
        group = pin_group(name, tables)
        if group is None:
            misses.append(f"pin {name} belongs to no group of the plan")
            continue
        wanted_edge, group_name = group
        if edge != wanted_edge:
            misses.append(f"pin {name} is on the {edge} edge, not the {wanted_edge}")
            continue
        layers = west_layers if edge == "west" else long_layers
        if layer not in layers:
            misses.append(f"pin {name} on the {edge} edge is on {layer}, not {'/'.join(layers)}")
        if edge == "west" and layer != "M6" and any(low <= y <= high for low, high in flush):
            misses.append(f"pin {name} beside a macro flush with the west edge is on {layer}, not M6")
        if group_name in spans:
            low, high = spans[group_name]
            if not low - EPSILON <= along <= high + EPSILON:
                misses.append(f"pin {name} at x {along:.3f} um is outside the {group_name} span {low:.3f} to {high:.3f}")
        groups.setdefault(group_name, []).append((name, along))

    # Bit order of each bus within its group
    for group_name, members in sorted(groups.items()):
        buses = {}
        for name, along in members:
            bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            if bus:
                buses.setdefault(bus.group(1), []).append((int(bus.group(2)), along, name))
        for bus, bits in sorted(buses.items()):
            bits.sort()
            steps = [later[1] - earlier[1] for earlier, later in zip(bits, bits[1:])]
            if steps and not (all(step > EPSILON for step in steps) or all(step < -EPSILON for step in steps)):
                turn = next(index for index, step in enumerate(steps) if (step > EPSILON) != (steps[0] > EPSILON))
                misses.append(f"{bus} pins of the {group_name} group are out of bit order: {bits[turn + 1][2]} at "
                              f"{bits[turn + 1][1]:.3f} um after {bits[turn][2]} at {bits[turn][1]:.3f}")

    # APB group north of the scan and test group
    apb = [along for _, along in groups.get("apb", [])]
    test = [along for _, along in groups.get("test", [])]
    if apb and test and min(apb) <= max(test):
        misses.append(f"APB pins reach down to y {min(apb):.3f} um, not north of the scan and test pins up to {max(test):.3f}")
    counts = ", ".join(f"{group_name} {len(members)}" for group_name, members in sorted(groups.items()))
    notes.append(f"{len(pins)} pins by group: {counts}")


def starting_utilization(start, sizes, core):
    used, spare = start_areas(start, sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    note = f"starting utilization {100 * used / core_area:.2f}%"
    if spare:
        note += f", {100 * (used + spare) / core_area:.2f}% with {spare:.2f} um2 of spare cells"
    return note


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", type=pathlib.Path, help="DEF of the placed design")
    parser.add_argument("--start", type=pathlib.Path, required=True, help="DEF before placement, for the starting utilization")
    parser.add_argument("--settings", type=pathlib.Path, nargs="+", required=True,
                        help="flow settings and the level's settings, later files over earlier ones")
    parser.add_argument("--limits", type=pathlib.Path, default=ROOT / "signoff" / "oder_btq_wide.limits.toml",
                        help="sign-off limits with the die_area_um2 and die_aspect goals")
    parser.add_argument("--netlist", type=pathlib.Path, required=True, help="netlist whose top module gives the ports")
    parser.add_argument("--tables", type=int, required=True, help="tagged tables (NUM_TABLES)")
    arguments = parser.parse_args()
    misses = []
    notes = []
    try:
        settings = {}
        for path in arguments.settings:
            if not path.exists():
                raise Unreadable(f"{path} is missing")
            settings.update(read_settings(path, required=()))
        missing = [key for key in REQUIRED_SETTINGS if key not in settings]
        if missing:
            raise Unreadable(f"the settings set no {', '.join(missing)}")
        limits = read_limits(arguments.limits)
        sizes = kit_lef_sizes()
        placed = read_def(arguments.placed)
        start = read_def(arguments.start)
        design = re.search(r"^DESIGN\s+(\S+)\s*;", arguments.placed.read_text(), re.M)
        if not design:
            raise Unreadable(f"{arguments.placed} names no DESIGN")
        ports = read_ports(arguments.netlist, design.group(1))

        core, height = check_outline(placed, settings, limits, misses, notes)
        notes.append(starting_utilization(start, sizes, core))
        macros = check_macros(placed, settings, sizes, arguments.tables, core, height, misses, notes)
        table = check_phases(macros, settings, misses)
        if len(macros) == 2 * arguments.tables + 6:
            check_pins(placed, ports, settings, macros, arguments.tables, core, misses, notes)
        else:
            misses.append("pins are not checked, since the macro field is not the plan's")
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"{NAME}: FAIL, cannot check: {error}")
        return 2

    print(f"{NAME}: macro x phases, step {settings['wide_phase_step']} um")
    for line in table:
        print(f"  {line}")
    for note in notes:
        print(f"{NAME}: {note}")
    for miss in misses:
        print(f"{NAME}: MISS {miss}")
    if misses:
        print(f"{NAME}: FAIL, {len(misses)} misses")
        return 1
    print(f"{NAME}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
