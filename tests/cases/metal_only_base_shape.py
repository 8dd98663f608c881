#!/usr/bin/env python3
"""Bad input of the metal-only check: one gate shape of the rarest cell widened by 1 nm in the GDS alone."""

import argparse
import collections
import pathlib
import shutil

import klayout.db as db

from metal_only_edit import fail, read_gds

GATE = (7, 0)
WIDER_UM = 0.001


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=pathlib.Path, help="folder holding the good final.def and final.gds")
    parser.add_argument("target", type=pathlib.Path)
    arguments = parser.parse_args()

    # The cell with the fewest instances, so that the change shows at few places
    layout = read_gds(arguments.source / "final.gds")
    gate = layout.find_layer(*GATE)
    if gate is None:
        fail(f"the GDS has no layer {GATE[0]}/{GATE[1]}")
    uses = collections.Counter(instance.cell_index for instance in layout.top_cell().each_inst())
    cells = [layout.cell(index) for index, _ in sorted(uses.items(), key=lambda item: (item[1], layout.cell(item[0]).name))]
    # The first gate shape whose widening shows in the placed layout
    found = None
    for cell in cells:
        shapes = cell.shapes(gate)
        if shapes.is_empty():
            continue
        placements = [instance.trans for instance in layout.top_cell().each_inst() if instance.cell_index == cell.cell_index()]
        for shape in list(shapes.each()):
            before = shape.bbox()
            strip = db.Box(before.right, before.bottom, before.right + round(WIDER_UM / layout.dbu), before.top)
            # The strip must be free of gate shapes in the placed layout, the neighbours' included
            covered = False
            for trans in placements:
                placed = db.Region(strip).transformed(trans)
                around = db.Region(layout.top_cell().begin_shapes_rec_touching(gate, placed.bbox().enlarged(1, 1)))
                if (placed - around).is_empty():
                    covered = True
            if covered:
                continue
            shapes.insert(db.Box(before.right, before.bottom, before.right + round(WIDER_UM / layout.dbu), before.top))
            found = (cell, before)
            break
        if found:
            break
    if found is None:
        fail("no placed cell has a gate shape whose widening would show")
    cell, before = found

    arguments.target.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(arguments.source / "final.def", arguments.target / "final.def")
    layout.write(str(arguments.target / "final.gds"))
    print(f"metal_only_base_shape: gate {before} of {cell.name} ({uses[cell.cell_index()]} instances) "
          f"widened by {WIDER_UM} um in {arguments.target}")


if __name__ == "__main__":
    main()
