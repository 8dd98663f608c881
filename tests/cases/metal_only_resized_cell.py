#!/usr/bin/env python3
"""Bad input of the metal-only check: one INVx1 made an INVx2 in place, in the DEF and the GDS."""

import argparse
import pathlib

from metal_only_edit import fail, def_units, pick_component, placed_instance, read_gds, read_lines

OLD = "INVx1_ASAP7_75t_R"
NEW = "INVx2_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=pathlib.Path, help="folder holding the good final.def and final.gds")
    parser.add_argument("target", type=pathlib.Path)
    arguments = parser.parse_args()

    lines = read_lines(arguments.source / "final.def")
    units = def_units(lines)
    number, match = pick_component(lines, lambda match: match["master"] == OLD)
    name = match["name"]
    x, y = int(match["x"]), int(match["y"])
    lines[number] = lines[number].replace(f" {OLD} ", f" {NEW} ", 1)

    # INVx2 is one site wider, so it overlaps its east neighbour. The check does not look at overlaps.
    layout = read_gds(arguments.source / "final.gds")
    bigger = layout.cell(NEW)
    if bigger is None:
        fail(f"the GDS has no cell {NEW}")
    instance = placed_instance(layout, OLD, x / units, y / units)
    instance.cell_index = bigger.cell_index()

    arguments.target.mkdir(parents=True, exist_ok=True)
    (arguments.target / "final.def").write_text("".join(lines))
    layout.write(str(arguments.target / "final.gds"))
    print(f"metal_only_resized_cell: {name} at ({x} {y}) made {NEW} from {OLD} in {arguments.target}")


if __name__ == "__main__":
    main()
