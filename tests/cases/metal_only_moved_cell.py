#!/usr/bin/env python3
"""Bad input of the metal-only check: one logic cell moved one site east, in the DEF and the GDS."""

import argparse
import pathlib

import klayout.db as db

from metal_only_edit import def_units, pick_component, placed_instance, read_gds, read_lines

SITE_UM = 0.054


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=pathlib.Path, help="folder holding the good final.def and final.gds")
    parser.add_argument("target", type=pathlib.Path)
    arguments = parser.parse_args()

    lines = read_lines(arguments.source / "final.def")
    units = def_units(lines)
    number, match = pick_component(
        lines, lambda match: not match["master"].startswith(("FILLER", "TAPCELL", "DECAP")) and match["status"] == "PLACED")
    name, master = match["name"], match["master"]
    x, y = int(match["x"]), int(match["y"])
    step = round(SITE_UM * units)
    lines[number] = lines[number].replace(f"( {x} {y} )", f"( {x + step} {y} )", 1)

    layout = read_gds(arguments.source / "final.gds")
    instance = placed_instance(layout, master, x / units, y / units)
    instance.transform(db.Trans(db.Vector(round(SITE_UM / layout.dbu), 0)))

    arguments.target.mkdir(parents=True, exist_ok=True)
    (arguments.target / "final.def").write_text("".join(lines))
    layout.write(str(arguments.target / "final.gds"))
    print(f"metal_only_moved_cell: {name} ({master}) moved from ({x} {y}) to ({x + step} {y}) in {arguments.target}")


if __name__ == "__main__":
    main()
