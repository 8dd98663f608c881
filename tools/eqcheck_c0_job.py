#!/usr/bin/env python3
"""Writes an eqcheck job that proves the C0 ECO's netlist equal to the patched synthesis, register by
register, or lists the registers of a failed job's report for the next round of the patch."""

import argparse
import json
import pathlib
import re
import sys

# Tap cells have no pins and no timing view, so the checker would refuse them
TAP_CELL = re.compile(r"^\s*TAPCELL_\S+\s+\S+\s*\(\);\n", re.M)
LOCKUP = re.compile(r"\n\s*DLLx1_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", re.S)


def without_scan_out(text, source):
    header_end = text.index(");")
    header = text[:header_end]
    ports = [port.strip() for port in header[header.index("(") + 1:].split(",")]
    if "scan_out" not in ports:
        sys.exit(f"eqcheck c0 job: {source} has no scan_out port")
    kept = [port for port in ports if port != "scan_out"]
    header = header[:header.index("(") + 1] + ",\n    ".join(kept)
    body = text[header_end:]
    body, count = re.subn(r"^\s*output\s+\[15:0\]\s+scan_out;", " wire [15:0] scan_out;", body, flags=re.M)
    if count != 1:
        sys.exit(f"eqcheck c0 job: no declaration of scan_out in {source}")
    return header + body


def netlist_copy(source, target, layout):
    """The scan outputs, which synthesis ties low, come off both netlists. In the layout's netlist the
    scan lockup latches, which sit on the scan path alone and have no partner in synthesis, are
    taken out and their output nets joined to their inputs; with scan_en held at 0 nothing reads them."""
    if not source.exists():
        sys.exit(f"eqcheck c0 job: {source} is missing")
    text = source.read_text()
    if "module oder_btq" not in text:
        sys.exit(f"eqcheck c0 job: {source} holds no module oder_btq")
    text = TAP_CELL.sub("", without_scan_out(text, source))
    if layout:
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
    target.write_text(text)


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
    netlist_copy(arguments.reference, inputs / "reference.v", layout=False)
    netlist_copy(arguments.netlist, inputs / "netlist.v", layout=True)
    libraries = ", ".join(f"'{pathlib.Path(lib).resolve()}'" for lib in arguments.lib)
    job = f"""input_paths: ['in/reference.v', 'in/netlist.v']
verilog_design1_top: 'oder_btq'
verilog_design2_top: 'oder_btq'
liberty_files: [{libraries}]
registers: paired
mode: strict
clock: ['clk', 'apb_clk']
control_rule: off
constants: {{scan_en: 0}}
budget_wall_s: {arguments.wall}
threads: {arguments.threads}
report_json: 'report.json'
"""
    (arguments.folder / "job.yaml").write_text(job)
    print(f"eqcheck c0 job: {arguments.folder / 'job.yaml'}")


if __name__ == "__main__":
    main()
