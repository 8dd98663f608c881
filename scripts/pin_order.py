#!/usr/bin/env python3
"""Writes the pin order of a placed block from its DEF: edge, layer and position of every pin."""

import argparse
import csv
import re
import sys

EDGES = ("north", "east", "south", "west")


def fail(message):
    sys.exit(f"pin_order: {message}")


def orient(orientation, x, y):
    # DEF orientations applied to a shape's offset from the pin's placement point
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orientation not in turns:
        fail(f"unknown orientation {orientation}")
    return turns[orientation]


def read_pins(path):
    units = None
    die = None
    declared = None
    statements = []
    current = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-":
                current = []
                statements.append(current)
            if current is None:
                fail(f"text before the first pin in the PINS section: {line.strip()}")
            current.extend(words)
        else:
            fail(f"{path} has no complete PINS section")
    if units is None or die is None:
        fail(f"{path} gives no UNITS or DIEAREA ahead of its pins")
    if len(statements) != declared:
        fail(f"{path} declares {declared} pins and holds {len(statements)}")
    return units, die, [parse_pin(words) for words in statements]


def parse_pin(words):
    name = words[1]
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
    shapes = []
    placement = None
    ports = []
    position = 0
    while position < len(words):
        word = words[position]
        if word == "PORT":
            ports.append((shapes, placement))
            shapes, placement = [], None
        elif word == "LAYER":
            numbers = words[position + 2:position + 10]
            if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                fail(f"pin {name}: unreadable shape {' '.join(words[position:position + 10])}")
            shapes.append((words[position + 1], int(numbers[1]), int(numbers[2]), int(numbers[5]), int(numbers[6])))
            position += 9
        elif word in ("PLACED", "FIXED", "COVER"):
            placement = (int(words[position + 2]), int(words[position + 3]), words[position + 5])
            position += 5
        position += 1
    ports.append((shapes, placement))

    placed = []
    for shapes, placement in ports:
        if not shapes:
            continue
        if placement is None:
            fail(f"pin {name} has a shape but no placement")
        origin_x, origin_y, orientation = placement
        for layer, x1, y1, x2, y2 in shapes:
            ax, ay = orient(orientation, x1, y1)
            bx, by = orient(orientation, x2, y2)
            placed.append((layer, origin_x + min(ax, bx), origin_y + min(ay, by), origin_x + max(ax, bx), origin_y + max(ay, by)))
    if not placed:
        fail(f"pin {name} has no shape")
    return name, direction.lower(), placed


def edge_of(box, die):
    _, x1, y1, x2, y2 = box
    touched = [edge for edge, touches in zip(EDGES, (y2 == die[3], x2 == die[2], y1 == die[1], x1 == die[0])) if touches]
    return touched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--supply", nargs="+", default=["VDD", "VSS"], help="pins that are straps over the block")
    arguments = parser.parse_args()

    units, die, pins = read_pins(arguments.def_file)
    rows = []
    for name, direction, boxes in pins:
        for box in boxes:
            layer, x1, y1, x2, y2 = box
            centre_x = (x1 + x2) / 2 / units
            centre_y = (y1 + y2) / 2 / units
            if name in arguments.supply:
                rows.append(("area", centre_x, name, direction, layer, centre_y))
                continue
            edges = edge_of(box, die)
            if len(edges) != 1:
                fail(f"pin {name} on {layer} at ({centre_x:.3f}, {centre_y:.3f}) touches {len(edges)} die edges, not one")
            along = centre_x if edges[0] in ("north", "south") else centre_y
            rows.append((edges[0], along, name, direction, layer, centre_x, centre_y))

    missing = [name for name in arguments.supply if name not in {pin[0] for pin in pins}]
    if missing:
        fail(f"supply pins {' '.join(missing)} are not in {arguments.def_file}")

    # Each edge in turn, along it from its lower coordinate, and the supply straps last
    rank = {edge: index for index, edge in enumerate(EDGES + ("area",))}
    rows.sort(key=lambda row: (rank[row[0]], row[1], row[2]))
    with open(arguments.output, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um"])
        for row in rows:
            if row[0] == "area":
                edge, centre_x, name, direction, layer, centre_y = row
            else:
                edge, _, name, direction, layer, centre_x, centre_y = row
            writer.writerow([name, direction, edge, layer, f"{centre_x:.3f}", f"{centre_y:.3f}"])

    counts = {edge: sum(1 for row in rows if row[0] == edge) for edge in rank}
    print(f"pin_order: {len(pins)} pins, " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))


if __name__ == "__main__":
    main()
