#!/usr/bin/env python3
"""Holds the wide derivative's pin order and abstract to its planned edges, layers and bit order."""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from compare_frozen_views import Unreadable, read_abstract, read_pin_order  # noqa: E402
import pin_order  # noqa: E402

EDGES = ("north", "east", "south", "west")
PLANNED_LAYERS = {"north": ("M5", "M7"), "east": (), "south": ("M5", "M7"), "west": ("M4", "M6")}
CLOCK_LAYER = "M7"
SUPPLY = ("VDD", "VSS")
SUPPLY_LAYER = "M9"
SINGLE_PINS = ("clk", "rst_n", "apb_rst_n", "scan_en", "test_mode", "pred_valid", "pred_rsp_valid")
TABLE_BITS = {"pred_idx": 9, "pred_row": 64}
# A pin's centre lies within half its depth of the die edge, far less than the 1.08 um core margin
EDGE_REACH = 0.5
SAME_PLACE = 0.002
SHOWN_MISSES = 40


def bus_and_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_of(name):
    """The pin's group and its planned edge, or None for a pin the plan does not place."""
    bus, bit = bus_and_bit(name)
    if bus in TABLE_BITS and bit is not None:
        return f"pred table {bit // TABLE_BITS[bus] + 1}", "south"
    if bus.startswith("pred_base_"):
        return "pred_base", "south"
    if bus.startswith("pred_"):
        return "pred valid", "south"
    for prefix in ("md_", "rdr_"):
        if bus.startswith(prefix):
            return prefix, "south"
    if bus.startswith("ret_"):
        return "ret_", "north"
    if bus == "clk":
        return "clk", "north"
    if bus.startswith("apb_") or bus == "rst_n":
        return "apb", "west"
    if bus.startswith(("scan_in", "scan_out")) or bus in ("scan_en", "test_mode"):
        return "scan/test", "west"
    return None


def edge_of_point(x, y, width, height):
    distances = {"north": height - y, "east": width - x, "south": y, "west": x}
    return [edge for edge in EDGES if abs(distances[edge]) <= EDGE_REACH]


def edge_of_box(box, width, height):
    x1, y1, x2, y2 = box
    touches = (abs(y2 - height) < SAME_PLACE, abs(x2 - width) < SAME_PLACE, abs(y1) < SAME_PLACE, abs(x1) < SAME_PLACE)
    return [edge for edge, touched in zip(EDGES, touches) if touched]


def die_size(properties, path):
    sizes = [statement for statement in properties if statement[0] == "SIZE"]
    if len(sizes) != 1 or len(sizes[0]) != 4 or sizes[0][2] != "BY":
        raise Unreadable(f"{path} gives no single SIZE w BY h for the macro")
    return float(sizes[0][1]), float(sizes[0][3])


def abstract_shapes(pins, path):
    shapes = {}
    for name, (_, pin_shapes) in pins.items():
        boxes = []
        for shape in pin_shapes:
            if len(shape) != 6 or shape[1] != "RECT":
                raise Unreadable(f"{path}: pin {name} has the shape {' '.join(shape)}, not LAYER and RECT x1 y1 x2 y2")
            try:
                boxes.append((shape[0], tuple(float(value) for value in shape[2:])))
            except ValueError:
                raise Unreadable(f"{path}: pin {name} has the shape {' '.join(shape)}") from None
        shapes[name] = boxes
    return shapes


def read_def_pins(path):
    # The pin order's own reader leaves with a message on a DEF it cannot read
    try:
        units, die, pins = pin_order.read_pins(path)
    except SystemExit as leaving:
        raise Unreadable(str(leaving.code)) from None
    return (die[2] - die[0]) / units, (die[3] - die[1]) / units, {name for name, _, _ in pins}


def check_edges(rows, shapes, width, height, misses):
    """Each pin's place from the pin order, checked against its position, the plan and the abstract."""
    places = collections.defaultdict(list)
    for name, _, edge, layer, x, y in rows:
        x, y = float(x), float(y)
        if name in SUPPLY:
            if edge != "area" or layer != SUPPLY_LAYER:
                misses.append(f"{name}: a strap on {edge} {layer}, not over the area on {SUPPLY_LAYER}")
            continue
        if edge not in EDGES:
            misses.append(f"{name}: the pin order gives it the edge {edge}")
            continue
        found = edge_of_point(x, y, width, height)
        if found != [edge]:
            misses.append(f"{name}: the pin order puts it on the {edge} edge at ({x:.3f}, {y:.3f}), "
                          f"which lies on {' and '.join(found) or 'no edge'} of the {width:g} x {height:g} um die")
        places[name].append((edge, layer, x, y))

    for name, pin_places in sorted(places.items()):
        group = group_of(name)
        if group is None:
            misses.append(f"{name}: in no planned group")
            continue
        planned_edge = group[1]
        planned_layers = (CLOCK_LAYER,) if name == "clk" else PLANNED_LAYERS[planned_edge]
        for edge, layer, x, y in pin_places:
            if edge != planned_edge:
                misses.append(f"{name}: on the {edge} edge, planned on the {planned_edge} edge")
            elif layer not in planned_layers:
                misses.append(f"{name}: on {layer} on the {edge} edge, planned on {' or '.join(planned_layers)}")

    # The abstract's shapes against the pin order, pin by pin
    listed = {row[0] for row in rows}
    for name in sorted(listed | set(shapes)):
        if name not in shapes:
            misses.append(f"{name}: in the pin order, not in the abstract")
            continue
        if name not in listed:
            misses.append(f"{name}: in the abstract, not in the pin order")
            continue
        if name in SUPPLY:
            layers = sorted({layer for layer, _ in shapes[name]})
            if layers != [SUPPLY_LAYER]:
                misses.append(f"{name}: abstract shapes on {' '.join(layers)}, not {SUPPLY_LAYER}")
            continue
        from_abstract = []
        for layer, box in shapes[name]:
            found = edge_of_box(box, width, height)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            from_abstract.append((found[0] if len(found) == 1 else "no single edge", layer) + centre)
        expected = sorted(places.get(name, []))
        from_abstract.sort()
        agree = len(expected) == len(from_abstract) and all(
            left[:2] == right[:2] and abs(left[2] - right[2]) < SAME_PLACE and abs(left[3] - right[3]) < SAME_PLACE
            for left, right in zip(expected, from_abstract))
        if not agree:
            misses.append(f"{name}: the abstract has {shown_places(from_abstract)}, "
                          f"the pin order {shown_places(expected)}")
    return places


def shown_places(places):
    return " and ".join(f"{edge} {layer} ({x:.3f}, {y:.3f})" for edge, layer, x, y in places) or "nothing"


def check_order(places, misses):
    """Along the edge each bus of a group runs unbroken and its bits ascend."""
    groups = collections.defaultdict(list)
    for name, pin_places in places.items():
        group = group_of(name)
        if group is None or len(pin_places) != 1:
            continue
        edge, _, x, y = pin_places[0]
        if edge != group[1]:
            continue
        groups[group[0]].append((y if edge in ("west", "east") else x, name))

    for group, pins in sorted(groups.items()):
        pins.sort()
        finished = set()
        previous = None
        for _, name in pins:
            bus, bit = bus_and_bit(name)
            if previous is not None and bus != previous[0]:
                finished.add(previous[0])
            if bus in finished:
                misses.append(f"{name}: out of bit order in {group}, {bus} is broken by other pins of the group")
            elif previous is not None and bus == previous[0] and bit is not None and previous[1] is not None \
                    and bit <= previous[1]:
                misses.append(f"{name}: out of bit order in {group}, after {bus}[{previous[1]}] along the edge")
            previous = (bus, bit)


def check_ports(rows, misses):
    names = {row[0] for row in rows}
    groups = collections.Counter()
    buses = collections.defaultdict(set)
    for name in names:
        if name in SUPPLY:
            continue
        group = group_of(name)
        if group is not None:
            groups[group[0]] += 1
        bus, bit = bus_and_bit(name)
        if bit is not None:
            buses[bus].add(bit)

    for name in SINGLE_PINS + SUPPLY:
        if name not in names:
            misses.append(f"{name}: missing from the pin order")
    for bus, bits in sorted(buses.items()):
        gaps = sorted(set(range(max(bits) + 1)) - bits)
        if gaps:
            misses.append(f"{bus}[{gaps[0]}]: missing, {len(gaps)} of the bits 0 to {max(bits)} of {bus} are absent")
    tables = {bus: len(buses.get(bus, ())) / bits for bus, bits in TABLE_BITS.items()}
    if len(set(tables.values())) != 1 or not next(iter(tables.values())).is_integer():
        misses.append("pred_idx and pred_row: " + ", ".join(f"{bus} gives {count:g} tables" for bus, count in tables.items()))
    for group in ("pred_base", "md_", "rdr_", "ret_", "apb", "scan/test"):
        if not groups[group]:
            misses.append(f"{group}: no pin of the group")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=pathlib.Path, help="folder of the level's hand-off views")
    parser.add_argument("--design", required=True, help="cell name, which names the view files")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, help="routed DEF whose ports the views must hold")
    arguments = parser.parse_args()

    try:
        rows = read_pin_order(arguments.views / f"{arguments.design}_pins.csv")
        lef = arguments.views / f"{arguments.design}.lef"
        _, properties, pins, _ = read_abstract(lef, arguments.design)
        width, height = die_size(properties, lef)
        shapes = abstract_shapes(pins, lef)
        design = read_def_pins(arguments.def_file) if arguments.def_file else None
    except (Unreadable, OSError, ValueError, UnicodeDecodeError) as error:
        print(f"check_wide_views: FAIL, cannot check: {error}")
        return 2

    misses = []
    places = check_edges(rows, shapes, width, height, misses)
    check_order(places, misses)
    groups = check_ports(rows, misses)
    ports = {row[0] for row in rows}
    if design is not None:
        def_width, def_height, def_ports = design
        if abs(def_width - width) > SAME_PLACE or abs(def_height - height) > SAME_PLACE:
            misses.append(f"die: {def_width:g} x {def_height:g} um in {arguments.def_file}, {width:g} x {height:g} um in the abstract")
        for name in sorted(def_ports - ports):
            misses.append(f"{name}: a port in {arguments.def_file}, not in the pin order")
        for name in sorted(ports - def_ports):
            misses.append(f"{name}: in the pin order, no port in {arguments.def_file}")

    print(f"check_wide_views: die {width:g} x {height:g} um, {len(ports)} ports"
          + (f", {len(design[2])} in {arguments.def_file}" if design else ""))
    print("check_wide_views: groups " + ", ".join(f"{group} {count}" for group, count in sorted(groups.items())))
    for edge in EDGES + ("area",):
        layers = collections.Counter(row[3] for row in rows if row[2] == edge)
        pins_on_edge = len({row[0] for row in rows if row[2] == edge})
        print(f"check_wide_views: {edge:5} {pins_on_edge:4} pins, "
              + (", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())) or "no layer"))

    for miss in misses[:SHOWN_MISSES]:
        print(f"check_wide_views: MISS {miss}")
    if len(misses) > SHOWN_MISSES:
        print(f"check_wide_views: {len(misses) - SHOWN_MISSES} more misses not shown")
    if misses:
        print(f"check_wide_views: FAIL, {len(misses)} misses")
        return 1
    print("check_wide_views: PASS, every pin on its planned edge and layer, in bit order, and the abstract agrees")
    return 0


if __name__ == "__main__":
    sys.exit(main())
