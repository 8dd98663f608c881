#!/usr/bin/env python3
"""Copies a netlist for the proof against the RTL, with each spare flop that an ECO used renamed to the
register of the RTL that it stands for, as synthesis names that register, since the equivalence
checker pairs registers by name."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("copy", type=pathlib.Path)
    parser.add_argument("--binding", required=True, type=pathlib.Path, help="the ECO's binding report")
    parser.add_argument("--synthesis", required=True, type=pathlib.Path, help="synthesis of the ECO's RTL")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.binding, arguments.synthesis):
        if not path.exists():
            sys.exit(f"spare proof copy: {path} is missing")
    pairs = re.findall(r"^register: (spare_c\d+_flop\d+) stands for (\S+)$", arguments.binding.read_text(), re.M)
    if not pairs:
        sys.exit(f"spare proof copy: {arguments.binding} names no register")
    text = arguments.netlist.read_text()
    synthesis = arguments.synthesis.read_text()
    for spare, register in pairs:
        names = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$\S+)", synthesis)))
        if len(names) != 1:
            sys.exit(f"spare proof copy: synthesis names {register} {len(names)} times")
        text, count = re.subn(r"^(\s*\w+\s+)" + re.escape(spare) + r"(\s*\()", r"\1\\" + names[0].replace("\\", "\\\\") + r" \2",
                              text, flags=re.M)
        if count != 1:
            sys.exit(f"spare proof copy: {spare} is found {count} times in {arguments.netlist}")
        print(f"spare proof copy: {spare} takes the name {names[0]}")
    arguments.copy.parent.mkdir(parents=True, exist_ok=True)
    arguments.copy.write_text(text)


if __name__ == "__main__":
    main()
