#!/usr/bin/env python3
"""Good input of the metal-only check: one M4 wire of one signal net taken out of the DEF, as an ECO reroute would."""

import argparse
import pathlib
import re

from metal_only_edit import fail, read_lines

WIRE = re.compile(r"^\s+NEW M4 \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)\s*$")
LONGER_THAN = 2000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=pathlib.Path, help="folder holding the good final.def")
    parser.add_argument("target", type=pathlib.Path)
    arguments = parser.parse_args()

    # The first plain M4 wire longer than 2 um inside NETS, no via on its line
    lines = read_lines(arguments.source / "final.def")
    inside, net, chosen = False, None, None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and line.lstrip().startswith("- "):
            net = line.split()[1]
        elif inside:
            match = WIRE.match(line)
            if match:
                x1, y1 = int(match[1]), int(match[2])
                x2 = x1 if match[3] == "*" else int(match[3])
                y2 = y1 if match[4] == "*" else int(match[4])
                if abs(x2 - x1) + abs(y2 - y1) > LONGER_THAN:
                    chosen = number
                    break
    if chosen is None:
        fail("no M4 wire fits the edit")
    removed = lines.pop(chosen).strip()

    arguments.target.mkdir(parents=True, exist_ok=True)
    (arguments.target / "final.def").write_text("".join(lines))
    print(f"metal_only_rerouted_net: net {net} lost '{removed}' in {arguments.target / 'final.def'}")


if __name__ == "__main__":
    main()
