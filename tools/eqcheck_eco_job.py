#!/usr/bin/env python3
"""Writes an eqcheck job that proves an ECO's netlist equal to the frozen netlist, register by register."""

import argparse
import pathlib
import re
import sys

# Tap cells have no pins and no timing view, so the checker would refuse them
TAP_CELL = re.compile(r"^\s*TAPCELL_\S+\s+\S+\s*\(\);\n", re.M)


def netlist_copy(source, target):
    if not source.exists():
        sys.exit(f"eqcheck eco job: {source} is missing")
    text = source.read_text()
    if "module oder_btq" not in text:
        sys.exit(f"eqcheck eco job: {source} holds no module oder_btq")
    target.write_text(TAP_CELL.sub("", text))


def paired_job(golden, candidate, libraries, wall, threads, constants=None):
    """The job text of a register-by-register proof of CANDIDATE against GOLDEN (paths in the job's
    folder), with the inputs in CONSTANTS held."""
    names = ", ".join(f"'{pathlib.Path(lib).resolve()}'" for lib in libraries)
    held = f"constants: {{{', '.join(f'{name}: {value}' for name, value in constants.items())}}}\n" if constants else ""
    return f"""input_paths: ['{golden}', '{candidate}']
verilog_design1_top: 'oder_btq'
verilog_design2_top: 'oder_btq'
liberty_files: [{names}]
registers: paired
mode: strict
clock: ['clk', 'apb_clk']
control_rule: off
{held}budget_wall_s: {wall}
threads: {threads}
report_json: 'report.json'
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()

    inputs = arguments.folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    netlist_copy(arguments.frozen, inputs / "frozen.v")
    netlist_copy(arguments.netlist, inputs / "netlist.v")

    # Both netlists hold the same scan chains, so scan_en stays free and the scan paths are compared too
    job = paired_job("in/frozen.v", "in/netlist.v", arguments.lib, arguments.wall, arguments.threads)
    (arguments.folder / "job.yaml").write_text(job)
    print(f"eqcheck eco job: {arguments.folder / 'job.yaml'}")


if __name__ == "__main__":
    main()
