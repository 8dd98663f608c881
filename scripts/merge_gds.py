#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the kit's cell layouts, by KLayout."""

import argparse
import os
import pathlib
import re
import sys

import klayout.db as db

KIT = "platforms/asap7"
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
FLAVOURS = ("R", "L", "SL")
MACROS = ("fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64")


def lef_macros(path):
    return set(re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("gds_file", type=pathlib.Path)
    parser.add_argument("--empty", default="", help="cells that may stay without a layout (a regular expression)")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("merge_gds: FLOW_HOME is not set")
    kit = pathlib.Path(flow_home) / KIT
    lefs = [kit / TECH_LEF] + [kit / f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in FLAVOURS]
    lefs += [kit / f"lef/{macro}.lef" for macro in MACROS]
    layouts = [kit / f"gds/asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in FLAVOURS]
    technology = kit / "KLayout/asap7.lyt"
    for needed in lefs + layouts + [technology, arguments.def_file]:
        if not needed.exists():
            sys.exit(f"merge_gds: {needed} is missing")

    # The technology's reader settings give the layer map. Its LEF paths are relative to wherever
    # the DEF lies, so the LEF files are named here with full paths instead.
    tech = db.Technology()
    tech.load(str(technology))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [str(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(str(arguments.def_file), options)
    top = layout.top_cell()
    print(f"merge_gds: {arguments.def_file} read, top cell {top.name}, {layout.cells()} cells")

    # Cells from LEF abstracts give way to the kit's layouts; via cells stay as the reader made them.
    abstracts = set()
    for lef in lefs[1:]:
        abstracts |= lef_macros(lef)
    cleared = 0
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in abstracts:
            cell.clear()
            cleared += 1
    for path in layouts:
        layout.read(str(path))
    print(f"merge_gds: {cleared} cells replaced from {len(layouts)} layout files")

    # Any cell still empty must be one that may be
    allowed = re.compile(arguments.empty) if arguments.empty else None
    empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")
    if empty:
        print(f"merge_gds: left empty by intent: {', '.join(sorted(empty))}")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    arguments.gds_file.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(arguments.gds_file))
    print(f"merge_gds: wrote {arguments.gds_file}")


if __name__ == "__main__":
    main()
