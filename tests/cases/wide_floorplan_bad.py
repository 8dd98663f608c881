#!/usr/bin/env python3
"""Bad inputs of the wide floorplan check: a macro moved east, or a pin moved to the east edge."""

import argparse
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"wide_floorplan_bad: {message}")


def units_of(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail("the DEF gives no UNITS")
    return int(match.group(1))


def moved_macro(text, name, step_um):
    pattern = re.compile(rf"^(\s*- {re.escape(name)} \S+ \+ (?:FIXED|FIRM|PLACED) \( )(-?\d+)( -?\d+ \) \S+ ;)$", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        fail(f"{len(found)} component lines for {name}, not one")
    step = round(step_um * units_of(text))
    x = int(found[0][1])
    print(f"wide_floorplan_bad: {name} moved from x {x} to {x + step}")
    return pattern.sub(lambda match: f"{match.group(1)}{x + step}{match.group(3)}", text)


def east_pin(text, name):
    die = re.search(r"^DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \) ;", text, re.M)
    if not die:
        fail("the DEF has no DIEAREA")
    west, east = int(die.group(1)), int(die.group(2))
    pattern = re.compile(rf"^(\s*- {re.escape(name)} \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) \S+ ;)$", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        fail(f"{len(found)} pin entries for {name}, not one")
    x = int(found[0][1])
    mirrored = east - (x - west)
    print(f"wide_floorplan_bad: pin {name} moved from x {x} to {mirrored}")
    return pattern.sub(lambda match: f"{match.group(1)}{mirrored}{match.group(3)}", text, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=("moved-macro", "east-pin"))
    parser.add_argument("source", type=pathlib.Path, help="good DEF")
    parser.add_argument("target", type=pathlib.Path)
    parser.add_argument("--name", required=True, help="component or pin name as the DEF writes it")
    parser.add_argument("--step", type=float, default=0.048, help="distance moved east, um")
    arguments = parser.parse_args()

    if not arguments.source.is_file():
        fail(f"{arguments.source} is missing")
    text = arguments.source.read_text()
    if arguments.case == "moved-macro":
        changed = moved_macro(text, arguments.name, arguments.step)
    else:
        changed = east_pin(text, arguments.name)
    if changed == text:
        fail("the edit changed nothing")
    arguments.target.parent.mkdir(parents=True, exist_ok=True)
    arguments.target.write_text(changed)


if __name__ == "__main__":
    main()
