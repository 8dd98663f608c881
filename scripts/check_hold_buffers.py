#!/usr/bin/env python3
"""Area of the hold buffers of a placed DEF against a share of the standard-cell area."""

import argparse
import fnmatch
import os
import pathlib
import re
import sys

LIMIT_PCT = 10.0

# Hold buffers are told by name. The hold repair names every buffer that it inserts hold<N>, and no
# other step uses that prefix. The HB delay cells are not a sound rule on their own, because the flow
# frees them before the setup and slew repair, which then also uses them (as rebuffer<N> and
# load_slew<N>). Those are counted apart and printed, not judged.
HOLD_NAMES = ["hold[0-9]*"]
DELAY_CELL = re.compile(r"^HB[0-9]xp67_ASAP7_75t_")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes, classes


def read_components(path):
    text = path.read_text(errors="replace")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL: {path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        sys.exit(f"FAIL: {path} declares {section.group(1)} components, {len(components)} were read")
    return [(name.replace("\\", ""), master) for name, master in components]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("--lef-dir", type=pathlib.Path, help="default: the kit's, under $FLOW_HOME")
    parser.add_argument("--name", action="append", help="instance name pattern of a hold buffer (repeatable)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    if args.lef_dir is None:
        if not os.environ.get("FLOW_HOME"):
            sys.exit("FAIL: FLOW_HOME is not set, so the kit's LEFs cannot be found")
        args.lef_dir = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
    lefs = sorted(args.lef_dir.glob("*.lef"))
    if not lefs:
        sys.exit(f"FAIL: no LEF files in {args.lef_dir}")
    if not args.def_file.is_file():
        sys.exit(f"FAIL: cannot read {args.def_file}")
    sizes, classes = read_lef_sizes(lefs)
    patterns = args.name or HOLD_NAMES

    cell_area = hold_area = delay_area = 0.0
    hold_count = delay_count = 0
    for name, master in read_components(args.def_file):
        if master not in sizes:
            sys.exit(f"FAIL: {master} of {name} is in no LEF under {args.lef_dir}")
        if classes.get(master) == "BLOCK" or PHYSICAL_ONLY.match(master):
            continue
        area = sizes[master]
        cell_area += area
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            hold_count += 1
            hold_area += area
        elif DELAY_CELL.match(master):
            delay_count += 1
            delay_area += area
    if cell_area == 0.0:
        sys.exit(f"FAIL: no standard cells in {args.def_file}")

    share = 100.0 * hold_area / cell_area
    print(f"standard-cell area {cell_area:.1f} um2 (macros, taps, fill and decap left out)")
    print(f"delay cells outside hold repair: {delay_count}, {delay_area:.1f} um2, not judged")
    verdict = "PASS" if share < args.limit else "FAIL"
    print(f"{verdict}: hold buffers {hold_count}, {hold_area:.1f} um2, {share:.2f}% of the standard-cell area "
          f"(limit under {args.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
