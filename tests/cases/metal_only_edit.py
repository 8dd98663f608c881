"""Edits shared by the metal-only bad and good cases: a DEF line rewritten, a placed cell found in the GDS."""

import pathlib
import re
import sys

import klayout.db as db

COMPONENT = re.compile(r"^(?P<indent>\s*- )(?P<name>\S+) (?P<master>\S+) (?P<attributes>.*?)"
                       r"\+ (?P<status>PLACED|FIXED) \( (?P<x>-?\d+) (?P<y>-?\d+) \) (?P<orientation>\S+) ;$")
BOUNDARY = (100, 0)


def fail(message):
    sys.exit(f"{pathlib.Path(sys.argv[0]).name}: {message}")


def def_units(lines):
    for line in lines:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            return int(match[1])
    fail("the DEF gives no UNITS")


def pick_component(lines, wanted):
    """The first placed component, in file order, whose line matches wanted()."""
    inside = False
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match and wanted(match):
                return number, match
    fail("no component fits the edit")


def placed_instance(layout, master, x_um, y_um):
    """The top cell's instance of master whose cell boundary starts at (x_um, y_um)."""
    cell = layout.cell(master)
    if cell is None:
        fail(f"the GDS has no cell {master}")
    footprint = cell.bbox_per_layer(layout.find_layer(*BOUNDARY))
    corner = db.Point(round(x_um / layout.dbu), round(y_um / layout.dbu))
    found = [instance for instance in layout.top_cell().each_inst()
             if instance.cell_index == cell.cell_index() and footprint.transformed(instance.cplx_trans).p1 == corner]
    if len(found) != 1:
        fail(f"{len(found)} instances of {master} start at ({x_um} {y_um}) in the GDS, not one")
    return found[0]


def read_lines(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text().splitlines(keepends=True)


def read_gds(path):
    if not path.is_file():
        fail(f"{path} is missing")
    layout = db.Layout()
    layout.read(str(path))
    return layout
