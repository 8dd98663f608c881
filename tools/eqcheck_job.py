#!/usr/bin/env python3
"""Writes an eqcheck job that proves a layout netlist equal to the RTL reference."""

import argparse
import pathlib
import re
import shutil
import sys

# Findings of the reference after which an x of the RTL may take any value
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def netlist_copy(source, target):
    """Copies the netlist without the scan outputs, which the reference lacks, and without tap cells."""
    text = source.read_text()
    header_end = text.index(");")
    header = text[:header_end]
    ports = [port.strip() for port in header[header.index("(") + 1:].split(",")]
    if "scan_out" not in ports:
        sys.exit(f"eqcheck job: {source} has no scan_out port")
    kept = [port for port in ports if port != "scan_out"]
    header = header[:header.index("(") + 1] + ",\n    ".join(kept)
    body = text[header_end:]
    body, count = re.subn(r"^\s*output\s+\[15:0\]\s+scan_out;", " wire [15:0] scan_out;", body, flags=re.M)
    if count != 1:
        sys.exit(f"eqcheck job: no declaration of scan_out in {source}")
    body = re.sub(r"^\s*TAPCELL_\S+\s+\S+\s*\(\);\n", "", body, flags=re.M)
    target.write_text(header + body)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--stages", required=True, type=pathlib.Path)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()

    inputs = arguments.folder / "in"
    reference = inputs / "reference.v"
    findings = inputs / "reference.findings"
    for needed in (reference, pathlib.Path(str(reference) + ".boxes"), findings, arguments.netlist, arguments.stages):
        if not needed.exists():
            sys.exit(f"eqcheck job: {needed} is missing")

    netlist_copy(arguments.netlist, inputs / "netlist.v")
    shutil.copytree(arguments.stages, inputs / "stages", symlinks=False)

    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip() and not line.startswith("#")}
    golden_x = "dont_care" if kinds & LOOSE_FINDINGS else "free"

    libraries = ", ".join(f"'{pathlib.Path(lib).resolve()}'" for lib in arguments.lib)
    job = f"""input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'oder_btq'
verilog_design2_top: 'oder_btq'
liberty_files: [{libraries}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: ['clk', 'apb_clk']
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/stages']
budget_wall_s: {arguments.wall}
threads: {arguments.threads}
report_json: 'report.json'
"""
    (arguments.folder / "job.yaml").write_text(job)
    print(f"eqcheck job: {arguments.folder / 'job.yaml'}, golden_x {golden_x} (findings: {', '.join(sorted(kinds)) or 'none'})")


if __name__ == "__main__":
    main()
