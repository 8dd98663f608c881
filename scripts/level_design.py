#!/usr/bin/env python3
"""Writes the design description of a level from design.json with the level's core clock period.

The grade builds the released RTL and runs the released bench, so its description differs from
design.json only in the period of the first clock, which the bench runs at and the workload power is
taken at. A functional ECO names the patched copies of the RTL, bench and reference model instead
(--sources) and may add bench runs (--run). --check compares the committed file with what this script
writes, and fails on any difference.
"""
import argparse
import json
import pathlib
import sys

PATCHED_FOLDERS = ("rtl/", "tb/", "model/")


def patched(path, sources):
    if not path.startswith(PATCHED_FOLDERS):
        sys.exit(f"FAIL: {path} is not under {', '.join(PATCHED_FOLDERS)}, so it has no patched copy")
    return f"{sources}/{path}"


def level_design(source, period_ns, sources=None, runs=()):
    design = json.loads(source.read_text())
    clocks = design.get("clocks") or []
    if not clocks or clocks[0].get("port") != "clk":
        sys.exit(f"FAIL: the first clock of {source} is not clk")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    bench = design["bench"]

    if sources:
        design["files"] = [patched(path, sources) for path in design["files"]]
        design["model"] = patched(design["model"], sources)
        bench["files"] = [patched(path, sources) for path in bench["files"]]
        # The bench includes its tests by a path from the root (tb/...), which must find the patched copy
        bench["inc"] = [sources]

    for run in runs:
        if run in bench["plusargs"]:
            sys.exit(f"FAIL: the run {run} is already in {source}")
        bench["plusargs"].append(run)
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--source", type=pathlib.Path, default=pathlib.Path("design.json"))
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sources", help="folder of the patched rtl/, tb/ and model/")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a bench run to add (repeatable)")
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    arguments = parser.parse_args()
    text = level_design(arguments.source, arguments.period_ns, arguments.sources, arguments.run)
    described = f"{arguments.source} at {arguments.period_ns} ns"
    if arguments.sources:
        described += f" with the sources of {arguments.sources}"
    if arguments.run:
        described += f" and the runs {', '.join(arguments.run)}"
    if arguments.check:
        if not arguments.output.exists():
            sys.exit(f"FAIL: {arguments.output} is missing")
        if arguments.output.read_text() != text:
            sys.exit(f"FAIL: {arguments.output} differs from {described}")
        print(f"PASS: {arguments.output} is {described}")
        return
    arguments.output.write_text(text)


if __name__ == "__main__":
    main()
