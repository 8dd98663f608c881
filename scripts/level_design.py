#!/usr/bin/env python3
"""Writes the design description of a level from design.json with the level's core clock period.

The grade builds the released RTL and runs the released bench, so its description differs from
design.json only in the period of the first clock, which the bench runs at and the workload power is
taken at. --check compares the committed file with what this script writes, and fails on any
difference.
"""
import argparse
import json
import pathlib
import sys


def level_design(source, period_ns):
    design = json.loads(source.read_text())
    clocks = design.get("clocks") or []
    if not clocks or clocks[0].get("port") != "clk":
        sys.exit(f"FAIL: the first clock of {source} is not clk")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--source", type=pathlib.Path, default=pathlib.Path("design.json"))
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    arguments = parser.parse_args()
    text = level_design(arguments.source, arguments.period_ns)
    if arguments.check:
        if not arguments.output.exists():
            sys.exit(f"FAIL: {arguments.output} is missing")
        if arguments.output.read_text() != text:
            sys.exit(f"FAIL: {arguments.output} differs from {arguments.source} at {arguments.period_ns} ns")
        print(f"PASS: {arguments.output} is {arguments.source} at {arguments.period_ns} ns")
        return
    arguments.output.write_text(text)


if __name__ == "__main__":
    main()
