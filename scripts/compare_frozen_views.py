#!/usr/bin/env python3
"""Holds the pin order and abstract of a level to those of the level whose pins and outline it keeps."""

import argparse
import collections
import csv
import pathlib
import sys

HEADER = ["pin", "direction", "edge", "layer", "x_um", "y_um"]
NAMED_BLOCKS = ("MACRO", "PIN")
PLAIN_BLOCKS = ("PORT", "OBS")
SHOWN_MISSES = 40


class Unreadable(Exception):
    pass


def number_or_word(word):
    try:
        return f"{float(word):.4f}"
    except ValueError:
        return word


def read_pin_order(path):
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    with open(path, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != HEADER:
        raise Unreadable(f"{path} does not begin with the header {','.join(HEADER)}")
    entries = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(HEADER):
            raise Unreadable(f"{path} line {number} has {len(row)} fields, not {len(HEADER)}")
        try:
            float(row[4])
            float(row[5])
        except ValueError:
            raise Unreadable(f"{path} line {number} gives no position in um") from None
        entries.append(tuple(row))
    if not entries:
        raise Unreadable(f"{path} lists no pins")
    return entries


def read_abstract(path, design):
    """Statements outside the macro, the macro's own, each pin's statements and shapes, and the obstructions."""
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    outside = []
    properties = []
    pins = {}
    obstructions = []
    macros = []
    stack = []
    layer = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path} line {number}"
        if ended:
            raise Unreadable(f"{where}: text after END LIBRARY")
        keyword = words[0]

        if keyword == "END":
            if not stack:
                if words[1:] != ["LIBRARY"]:
                    raise Unreadable(f"{where}: {line.strip()} closes no block")
                ended = True
                continue
            block, name = stack.pop()
            if block in NAMED_BLOCKS or block == "UNITS":
                closing = name if block in NAMED_BLOCKS else "UNITS"
                if words[1:] != [closing]:
                    raise Unreadable(f"{where}: {line.strip()} where END {closing} was due")
            elif len(words) != 1:
                raise Unreadable(f"{where}: {line.strip()} where END was due")
            layer = None
            continue

        inside = [block for block, _ in stack]
        if keyword in NAMED_BLOCKS and len(words) == 2:
            if keyword == "MACRO" and inside:
                raise Unreadable(f"{where}: a MACRO inside {inside[-1]}")
            if keyword == "PIN":
                if inside != ["MACRO"]:
                    raise Unreadable(f"{where}: a PIN outside the macro")
                if words[1] in pins:
                    raise Unreadable(f"{where}: pin {words[1]} a second time")
                pins[words[1]] = ([], [])
            else:
                macros.append(words[1])
            stack.append((keyword, words[1]))
            continue
        if keyword in PLAIN_BLOCKS and len(words) == 1:
            if (keyword == "PORT" and inside[-1:] != ["PIN"]) or (keyword == "OBS" and inside != ["MACRO"]):
                raise Unreadable(f"{where}: {keyword} in the wrong place")
            stack.append((keyword, None))
            continue
        if keyword == "UNITS" and len(words) == 1 and not stack:
            stack.append((keyword, None))
            continue

        # Every other line is one statement
        if words[-1] != ";":
            raise Unreadable(f"{where}: {line.strip()} is no statement ending in ';'")
        statement = tuple(number_or_word(word) for word in words[:-1])
        if inside[-1:] in (["PORT"], ["OBS"]):
            if keyword == "LAYER":
                layer = words[1]
                continue
            if layer is None:
                raise Unreadable(f"{where}: a shape before any LAYER")
            shape = (layer,) + statement
            if inside[-1] == "PORT":
                pins[stack[-2][1]][1].append(shape)
            else:
                obstructions.append(shape)
        elif inside[-1:] == ["PIN"]:
            pins[stack[-1][1]][0].append(statement)
        elif inside == ["MACRO"]:
            properties.append(statement)
        elif inside in ([], ["UNITS"]):
            outside.append(statement)
        else:
            raise Unreadable(f"{where}: {line.strip()} inside {inside[-1]}")

    if stack:
        raise Unreadable(f"{path} ends inside {stack[-1][0]}")
    if not ended:
        raise Unreadable(f"{path} has no END LIBRARY")
    if macros != [design]:
        raise Unreadable(f"{path} defines the macros {' '.join(macros) or 'none'}, not {design} alone")
    if not pins:
        raise Unreadable(f"{path} gives {design} no pins")
    pins = {name: (sorted(statements), sorted(shapes)) for name, (statements, shapes) in pins.items()}
    return outside, sorted(properties), pins, sorted(obstructions)


def shown(items):
    return "; ".join(" ".join(item) for item in items) or "nothing"


def compare_pin_order(reference, level, reference_name, level_name):
    misses = []
    by_pin = [collections.defaultdict(list), collections.defaultdict(list)]
    for rows, table in zip((reference, level), by_pin):
        for row in rows:
            table[row[0]].append(" ".join((row[1], row[2], row[3], f"({row[4]}, {row[5]})")))
    for name in sorted(set(by_pin[0]) | set(by_pin[1])):
        places = [table.get(name, []) for table in by_pin]
        if places[0] != places[1]:
            misses.append(f"pin order: {name} is {' and '.join(places[0]) or 'missing'} in {reference_name}, "
                          f"{' and '.join(places[1]) or 'missing'} in {level_name}")
    if not misses and reference != level:
        first = next(index for index, (left, right) in enumerate(zip(reference, level)) if left != right)
        misses.append(f"pin order: the rows part at row {first + 2} ({reference[first][0]} against {level[first][0]})")
    return misses


def edge_ranks(rows):
    # Each signal pin's edge and its place along that edge, counted from the south or the west. The
    # supply straps are pins over the core's area, whose number follows the die's width.
    along = collections.defaultdict(list)
    for row in rows:
        name, _, edge, _, x, y = row
        if edge == "area":
            continue
        along[edge].append((float(y) if edge in ("west", "east") else float(x), name))
    ranks = {}
    for edge, pins in along.items():
        for rank, (_, name) in enumerate(sorted(pins), 1):
            ranks.setdefault(name, []).append(f"{edge} {rank}")
    return ranks


def compare_sequence(reference, level, reference_name, level_name):
    misses = []
    ranks = [edge_ranks(reference), edge_ranks(level)]
    for name in sorted(set(ranks[0]) | set(ranks[1])):
        places = [table.get(name, []) for table in ranks]
        if places[0] != places[1]:
            misses.append(f"pin order: {name} is {' and '.join(places[0]) or 'missing'} in {reference_name}, "
                          f"{' and '.join(places[1]) or 'missing'} in {level_name}")
    return misses


def compare_abstracts(reference, level, reference_name, level_name):
    misses = []
    labels = ("library statements", "macro statements")
    for label, left, right in zip(labels, reference[:2], level[:2]):
        if left != right:
            misses.append(f"abstract {label}: {shown(left)} in {reference_name}, {shown(right)} in {level_name}")
    pins = (reference[2], level[2])
    for name in sorted(set(pins[0]) | set(pins[1])):
        if name not in pins[1] or name not in pins[0]:
            owner = reference_name if name in pins[0] else level_name
            misses.append(f"abstract pin {name} is in {owner} alone")
            continue
        for kind, left, right in zip(("statements", "shapes"), pins[0][name], pins[1][name]):
            if left != right:
                misses.append(f"abstract pin {name} {kind}: {shown(left)} in {reference_name}, {shown(right)} in {level_name}")
    if reference[3] != level[3]:
        only_reference = sorted(set(reference[3]) - set(level[3]))
        only_level = sorted(set(level[3]) - set(reference[3]))
        misses.append(f"abstract obstructions: {len(reference[3])} shapes in {reference_name}, {len(level[3])} in "
                      f"{level_name}, {shown(only_reference[:3])} only in the first, {shown(only_level[:3])} only in the second")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=pathlib.Path, help="folder of the views whose pins and outline are kept")
    parser.add_argument("level", type=pathlib.Path, help="folder of the views to hold to them")
    parser.add_argument("--design", required=True, help="cell name, which names the view files")
    parser.add_argument("--order-only", action="store_true",
                        help="hold only each pin's edge and its place along the edge, for a level with another outline")
    arguments = parser.parse_args()
    names = (str(arguments.reference), str(arguments.level))
    folders = (arguments.reference, arguments.level)
    try:
        orders = [read_pin_order(folder / f"{arguments.design}_pins.csv") for folder in folders]
        abstracts = [] if arguments.order_only else [read_abstract(folder / f"{arguments.design}.lef", arguments.design)
                                                     for folder in folders]
    except (Unreadable, OSError, ValueError, UnicodeDecodeError) as error:
        print(f"compare_frozen_views: cannot compare: {error}")
        return 2

    if arguments.order_only:
        misses = compare_sequence(*orders, *names)
        failed = f"{len(misses)} pins out of order"
        signals = sum(row[2] != "area" for row in orders[0])
        passed = f"{signals} signal pins on the same edges in the same order"
    else:
        misses = compare_pin_order(*orders, *names) + compare_abstracts(*abstracts, *names)
        failed = f"{len(misses)} misses"
        passed = (f"{len(orders[0])} pin order rows, {len(abstracts[0][2])} abstract pins, "
                  f"{len(abstracts[0][3])} obstruction shapes and the outline equal")
    for miss in misses[:SHOWN_MISSES]:
        print(f"compare_frozen_views: MISS {miss}")
    if len(misses) > SHOWN_MISSES:
        print(f"compare_frozen_views: {len(misses) - SHOWN_MISSES} more misses not shown")
    if misses:
        print(f"compare_frozen_views: FAIL, {failed}")
        return 1
    print(f"compare_frozen_views: PASS, {passed}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
