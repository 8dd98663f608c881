#!/usr/bin/env python3
"""Writes an eqcheck job that proves the C0 ECO's netlist equal to the patched synthesis, register by
register, or lists the registers of a failed job's report for the next round of the patch."""

import argparse
import json
import pathlib
import re
import sys

from eqcheck_eco_job import paired_job
from eqcheck_job import netlist_copy

LOCKUP = re.compile(r"\n\s*DLLx1_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", re.S)


def without_lockups(path):
    """The scan lockup latches sit on the scan path alone and have no partner in synthesis: they are
    taken out of the layout's netlist and their output nets joined to their inputs. With scan_en held
    at 0 nothing reads them."""
    text = path.read_text()
    while True:
        match = LOCKUP.search(text)
        if not match:
            break
        data = re.search(r"\.D\(([^()]+?)\)", match.group(2))
        output = re.search(r"\.Q\(([^()]+?)\)", match.group(2))
        if not data or not output:
            sys.exit(f"eqcheck c0 job: cannot read the lockup latch {match.group(1)}")
        text = text[:match.start()] + text[match.end():]
        text = re.sub(r"\(\s*" + re.escape(output.group(1).strip()) + r"\s*\)", f"({data.group(1).strip()})", text)
    path.write_text(text)


def points(report_path):
    """Registers whose data differ, as INSTANCE/D lines; anything else that differs stops the rounds.
    A long list is cut short by the checker, and the next round finds the rest."""
    report = json.loads(report_path.read_text())
    if report.get("verdict") != "NOT-EQUIVALENT":
        sys.exit(f"eqcheck c0 job: {report_path} says {report.get('verdict')}, not NOT-EQUIVALENT")
    comparison = report["comparison"]
    if not comparison.get("differences"):
        sys.exit(f"eqcheck c0 job: {report_path} lists no difference")
    lines = []
    for difference in comparison["differences"]:
        point = difference["golden"]
        if not point.endswith(":data"):
            sys.exit(f"eqcheck c0 job: {point} is no register's data, which the patch cannot take up")
        lines.append(point[:-len(":data")] + "/D")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", type=pathlib.Path)
    parser.add_argument("--netlist", type=pathlib.Path)
    parser.add_argument("--folder", type=pathlib.Path)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--points", type=pathlib.Path, help="a failed job's report.json: print its registers")
    arguments = parser.parse_args()

    if arguments.points:
        print("\n".join(points(arguments.points)))
        return
    if not (arguments.reference and arguments.netlist and arguments.folder and arguments.lib):
        sys.exit("eqcheck c0 job: --reference, --netlist, --folder and --lib are needed")
    inputs = arguments.folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    # Synthesis ties the scan outputs low, so they come off both netlists, as for the RTL's proof
    for source, target in ((arguments.reference, inputs / "reference.v"), (arguments.netlist, inputs / "netlist.v")):
        if not source.exists():
            sys.exit(f"eqcheck c0 job: {source} is missing")
        netlist_copy(source, target)
    without_lockups(inputs / "netlist.v")
    job = paired_job("in/reference.v", "in/netlist.v", arguments.lib, arguments.wall, arguments.threads,
                     constants={"scan_en": 0})
    (arguments.folder / "job.yaml").write_text(job)
    print(f"eqcheck c0 job: {arguments.folder / 'job.yaml'}")


if __name__ == "__main__":
    main()
