#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a flat netlist or DEF."""

import argparse
import pathlib
import re
import sys

LIMIT_PCT = 28.0

# Kit cells end in their threshold flavour: R, L, SL or SRAM
KIT_CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")

# Well taps, fill and decap exist only in layout and have no function, so they are left out of both
# counts. This keeps a netlist and a DEF of one design comparable.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def masters_from_def(text, path):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL: {path} has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        sys.exit(f"FAIL: {path} declares {section.group(1)} components, {len(masters)} were read")
    return masters


def masters_from_verilog(text, path):
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        sys.exit(f"FAIL: {path} is not a flat netlist of one module")
    body = re.sub(r"//.*", "", text)
    masters = []
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if match and match.group(1) not in VERILOG_KEYWORDS:
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=pathlib.Path, help="flat netlist (.v) or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    if not args.design.is_file():
        sys.exit(f"FAIL: cannot read {args.design}")
    text = args.design.read_text(errors="replace")
    if args.design.suffix == ".def":
        masters = masters_from_def(text, args.design)
    else:
        masters = masters_from_verilog(text, args.design)

    flavours = {}
    for master in masters:
        match = KIT_CELL.search(master)
        if match and not PHYSICAL_ONLY.match(master):
            flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
    cells = sum(flavours.values())
    if cells == 0:
        sys.exit(f"FAIL: no standard cells found in {args.design}")

    share = 100.0 * flavours.get("SL", 0) / cells
    for flavour in sorted(flavours):
        print(f"flavour {flavour}: {flavours[flavour]} cells, {100.0 * flavours[flavour] / cells:.1f}%")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict}: SLVT share {share:.1f}% of {cells} standard cells (limit {args.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
