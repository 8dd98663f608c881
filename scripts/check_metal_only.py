#!/usr/bin/env python3
"""Checks that a routed level differs from its base in metal alone, by DEF and by GDS XOR."""

import argparse
import collections
import os
import pathlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from compare_frozen_views import Unreadable, compare_abstracts, read_abstract

KIT_LAYERS = "platforms/asap7/KLayout"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS",
            "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES", "PROPERTYDEFINITIONS"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}
MASK_DATATYPES = {0, 251}
SHOWN = 20
SHOWN_PLACES = 3

# Drive strength, Vt flavour and the rest of an ASAP7 master name (INVx1_ASAP7_75t_R, NAND2xp5_ASAP7_75t_L)
MASTER_NAME = re.compile(r"^(?P<function>.+?)(?P<drive>x\d+f?|xp\d+)?_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")


# DEF reading

class Component:
    __slots__ = ("master", "status", "location", "orientation", "attributes")

    def __init__(self, master, status, location, orientation, attributes):
        self.master = master
        self.status = status
        self.location = location
        self.orientation = orientation
        self.attributes = attributes


def def_statements(lines, path, start, keyword):
    """The '- name ... ;' statements of one section, as token lists, and the line after END."""
    statements = []
    tokens = []
    number = start
    while number < len(lines):
        words = lines[number].split()
        number += 1
        if not words:
            continue
        if words[0] == "END" and not tokens:
            if words[1:] != [keyword]:
                raise Unreadable(f"{path} line {number}: {lines[number - 1].strip()} inside {keyword}")
            return statements, number
        if not tokens and words[0] != "-":
            raise Unreadable(f"{path} line {number}: {keyword} statement does not begin with '-'")
        tokens.extend(words)
        if tokens[-1] == ";":
            statements.append(tokens[1:-1])
            tokens = []
    raise Unreadable(f"{path} ends inside {keyword}")


def point(tokens, index, where):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise Unreadable(f"{where}: no point at '{' '.join(tokens[index:index + 4])}'")
    try:
        return int(tokens[index + 1]), int(tokens[index + 2])
    except ValueError:
        raise Unreadable(f"{where}: point '{' '.join(tokens[index:index + 4])}' is not in whole units") from None


def split_plus(tokens):
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
        else:
            return None
    return groups


def read_component(tokens, where):
    if len(tokens) < 2:
        raise Unreadable(f"{where}: component without a master")
    name, master = tokens[0], tokens[1]
    groups = split_plus(tokens[2:])
    if groups is None:
        raise Unreadable(f"{where}: component {name} has words outside '+' attributes")
    status, location, orientation = "UNPLACED", None, None
    attributes = []
    for group in groups:
        if not group:
            raise Unreadable(f"{where}: component {name} has an empty '+' attribute")
        if group[0] in PLACEMENTS:
            if len(group) != 6 or group[5] not in ORIENTATIONS:
                raise Unreadable(f"{where}: component {name} placement '{' '.join(group)}' is not read")
            status, location, orientation = group[0], point(group, 1, where), group[5]
        elif group[0] == "UNPLACED":
            status = "UNPLACED"
        else:
            attributes.append(" ".join(group))
    return name, Component(master, status, location, orientation, tuple(sorted(attributes)))


def read_pin(tokens, where):
    """A pin's own attributes and its ports, each port a sorted tuple of shapes, vias and placement."""
    name = tokens[0]
    groups = split_plus(tokens[1:])
    if groups is None or any(not group for group in groups):
        raise Unreadable(f"{where}: pin {name} is not read")
    attributes = {}
    ports = []
    for group in groups:
        if group[0] == "PORT":
            ports.append([])
        elif group[0] in ("LAYER", "POLYGON", "VIA") or group[0] in PLACEMENTS:
            if not ports:
                ports.append([])
            ports[-1].append(" ".join(group))
        elif group[0] in attributes:
            raise Unreadable(f"{where}: pin {name} gives {group[0]} twice")
        else:
            attributes[group[0]] = " ".join(group[1:])
    return name, (attributes, tuple(sorted(tuple(sorted(port)) for port in ports)))


def read_def(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path} cannot be read: {error}") from None
    design = {"ROWS": {}, "path": path}
    counts = {}
    number = 0
    ended = False
    while number < len(lines):
        words = lines[number].split()
        number += 1
        if not words or words[0].startswith("#"):
            continue
        where = f"{path} line {number}"
        if ended:
            raise Unreadable(f"{where}: text after END DESIGN")
        keyword = words[0]

        if keyword == "END":
            if words[1:] != ["DESIGN"]:
                raise Unreadable(f"{where}: {lines[number - 1].strip()} outside any section")
            ended = True
            continue

        if keyword in SECTIONS:
            if keyword == "PROPERTYDEFINITIONS":
                while number < len(lines) and lines[number].split()[:2] != ["END", keyword]:
                    number += 1
                number += 1
                continue
            if len(words) != 3 or words[2] != ";":
                raise Unreadable(f"{where}: section header '{lines[number - 1].strip()}' is not read")
            statements, number = def_statements(lines, path, number, keyword)
            if str(len(statements)) != words[1]:
                raise Unreadable(f"{path}: {keyword} announces {words[1]} statements and holds {len(statements)}")
            counts[keyword] = len(statements)
            if keyword == "COMPONENTS":
                design[keyword] = dict(read_component(tokens, f"{path} COMPONENTS") for tokens in statements)
            elif keyword == "PINS":
                design[keyword] = dict(read_pin(tokens, f"{path} PINS") for tokens in statements)
            elif keyword in ("NETS", "SPECIALNETS"):
                design[keyword] = {tokens[0]: " ".join(tokens[1:]) for tokens in statements}
            if keyword in ("COMPONENTS", "PINS") and len(design[keyword]) != len(statements):
                raise Unreadable(f"{path}: {keyword} names an entry twice")
            continue

        # Every other line starts one statement, which may run over several lines
        if keyword not in STATEMENTS:
            raise Unreadable(f"{where}: unknown statement {keyword}")
        tokens = list(words)
        while tokens[-1] != ";":
            if number >= len(lines):
                raise Unreadable(f"{where}: {keyword} has no ';'")
            tokens.extend(lines[number].split())
            number += 1
        if keyword == "ROW":
            if len(tokens) < 7 or tokens[5] not in ORIENTATIONS:
                raise Unreadable(f"{where}: ROW '{' '.join(tokens)}' is not read")
            if tokens[1] in design["ROWS"]:
                raise Unreadable(f"{where}: row {tokens[1]} a second time")
            design["ROWS"][tokens[1]] = " ".join(tokens[2:-1])
        elif keyword in ("DIEAREA", "UNITS", "DESIGN"):
            if keyword in design:
                raise Unreadable(f"{where}: {keyword} a second time")
            design[keyword] = " ".join(tokens[1:-1])

    if not ended:
        raise Unreadable(f"{path} has no END DESIGN")
    for needed in ("DESIGN", "UNITS", "DIEAREA", "COMPONENTS", "PINS"):
        if needed not in design:
            raise Unreadable(f"{path} has no {needed}")
    if not design["ROWS"]:
        raise Unreadable(f"{path} has no ROW")
    if not design["COMPONENTS"]:
        raise Unreadable(f"{path} places no component")
    return design


# DEF comparison

def master_parts(master):
    match = MASTER_NAME.match(master)
    if not match:
        return master, "", ""
    return match["function"], match["drive"] or "", match["flavour"]


def placed(component):
    if component.location is None:
        return component.status
    return f"{component.status} ({component.location[0]} {component.location[1]}) {component.orientation}"


def compare_components(base, eco):
    differences = []
    for name in sorted(set(base) - set(eco)):
        differences.append(("removed", f"{name} ({base[name].master}, {placed(base[name])})"))
    for name in sorted(set(eco) - set(base)):
        differences.append(("added", f"{name} ({eco[name].master}, {placed(eco[name])})"))
    for name in sorted(set(base) & set(eco)):
        old, new = base[name], eco[name]
        if old.master != new.master:
            old_parts, new_parts = master_parts(old.master), master_parts(new.master)
            if old_parts[0] != new_parts[0]:
                kind = "master changed"
            elif old_parts[1] != new_parts[1]:
                kind = "resized"
            else:
                kind = "Vt swapped"
            differences.append((kind, f"{name} {old.master} -> {new.master}"))
        if old.location != new.location:
            differences.append(("moved", f"{name} {old.location} -> {new.location}"))
        if old.orientation != new.orientation:
            differences.append(("turned", f"{name} {old.orientation} -> {new.orientation}"))
        if old.status != new.status:
            differences.append(("status changed", f"{name} {old.status} -> {new.status}"))
        if old.attributes != new.attributes:
            differences.append(("attributes changed", f"{name} {' + '.join(old.attributes) or 'none'} -> "
                                                      f"{' + '.join(new.attributes) or 'none'}"))
    return differences


def compare_pins(base, eco):
    differences = []
    for name in sorted(set(base) - set(eco)):
        differences.append(("pin removed", name))
    for name in sorted(set(eco) - set(base)):
        differences.append(("pin added", name))
    for name in sorted(set(base) & set(eco)):
        (old_attributes, old_ports), (new_attributes, new_ports) = base[name], eco[name]
        for key in sorted(set(old_attributes) | set(new_attributes)):
            old, new = old_attributes.get(key, "none"), new_attributes.get(key, "none")
            if old != new:
                kind = "pin direction" if key == "DIRECTION" else f"pin {key.lower()}"
                differences.append((kind, f"{name} {old} -> {new}"))
        if old_ports != new_ports:
            old_layers = sorted({item.split()[1] for port in old_ports for item in port if item.startswith("LAYER")})
            new_layers = sorted({item.split()[1] for port in new_ports for item in port if item.startswith("LAYER")})
            old_places = sorted({item for port in old_ports for item in port if item.split()[0] in PLACEMENTS})
            new_places = sorted({item for port in new_ports for item in port if item.split()[0] in PLACEMENTS})
            if old_layers != new_layers:
                differences.append(("pin layers", f"{name} {' '.join(old_layers)} -> {' '.join(new_layers)}"))
            elif old_places != new_places:
                differences.append(("pin placement", f"{name} {'; '.join(old_places)} -> {'; '.join(new_places)}"))
            else:
                differences.append(("pin shapes", f"{name} {len(old_ports)} ports -> {len(new_ports)} ports, "
                                                  "shapes differ"))
    return differences


def compare_defs(base, eco):
    differences = []
    for key, label in (("DESIGN", "design name"), ("UNITS", "units"), ("DIEAREA", "die area")):
        if base[key] != eco[key]:
            differences.append((label, f"{base[key]} -> {eco[key]}"))
    rows = (base["ROWS"], eco["ROWS"])
    for name in sorted(set(rows[0]) | set(rows[1])):
        old, new = rows[0].get(name, "none"), rows[1].get(name, "none")
        if old != new:
            differences.append(("row", f"{name} {old} -> {new}"))
    differences += compare_pins(base["PINS"], eco["PINS"])
    differences += compare_components(base["COMPONENTS"], eco["COMPONENTS"])
    return differences


def changed_nets(base, eco):
    changed = []
    for key in ("SPECIALNETS", "NETS"):
        old, new = base.get(key, {}), eco.get(key, {})
        changed += [name for name in sorted(set(old) | set(new)) if old.get(name) != new.get(name)]
    return changed


# GDS layers

def kit_layers():
    """Layer names by (layer, datatype) from the kit's layer properties, then its technology's layer map."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Unreadable("FLOW_HOME is not set, so the kit's layer table is not found")
    folder = pathlib.Path(flow_home) / KIT_LAYERS
    names = {}
    try:
        properties = ElementTree.parse(folder / "asap7.lyp").getroot()
        technology = (folder / "asap7.lyt").read_text()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"the kit's layer table cannot be read: {error}") from None
    for element in properties.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)@\d+\s*", element.findtext("source") or "")
        label = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*", element.findtext("name") or "")
        if source and label:
            names.setdefault((int(source[1]), int(source[2])), label[1])
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology):
        names.setdefault((int(layer), int(datatype)), name)
    if not any(re.match(r"M1\b", name) for name in names.values()):
        raise Unreadable(f"the kit's layer table in {folder} names no M1")
    return names


def layer_level(name):
    """The routing level (M1..M9, V1..V9) a layer belongs to, or None for a base layer."""
    match = re.match(r"([MV][0-9])\b", name or "")
    if match and match[1] not in ("V0", "M0"):
        return match[1]
    return None


# GDS comparison

def load_gds(path, db):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable(f"{path} cannot be read: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path} has {len(tops)} top cells, not one")
    return layout


def layer_table(layout):
    return {(info.layer, info.datatype): index
            for index in layout.layer_indexes() for info in [layout.get_info(index)]}


def xor_layers(base, eco, layers, db, threads, tile):
    """Flat XOR of every layer over the top cells, tile by tile."""
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    tables = (layer_table(base), layer_table(eco))
    empty = db.Layout()
    empty.dbu = base.dbu
    nothing = empty.create_cell("EMPTY")
    nothing_layer = empty.layer()
    results = {}
    script = []
    for number, key in enumerate(layers):
        for side, layout, table in (("b", base, tables[0]), ("e", eco, tables[1])):
            if key in table:
                processor.input(f"{side}{number}", layout.top_cell().begin_shapes_rec(table[key]))
            else:
                processor.input(f"{side}{number}", nothing.begin_shapes_rec(nothing_layer))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        script.append(f"_output(x{number}, (b{number} ^ e{number}) & _tile)")
    processor.queue(";\n".join(script))
    processor.execute("metal-only XOR")
    return results


def texts_of(layout, index, db):
    texts = collections.Counter()
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y, text.trans.rot, text.trans.is_mirror())] += 1
        iterator.next()
    return texts


def compare_texts(base, eco, layers, db):
    tables = (layer_table(base), layer_table(eco))
    changed = {}
    for key in layers:
        sides = [texts_of(layout, table[key], db) if key in table else collections.Counter()
                 for layout, table in zip((base, eco), tables)]
        if sides[0] != sides[1]:
            only = (sides[0] - sides[1], sides[1] - sides[0])
            changed[key] = (sum(only[0].values()), sum(only[1].values()),
                            sorted(only[0])[:SHOWN_PLACES], sorted(only[1])[:SHOWN_PLACES])
    return changed


def places(region, dbu):
    shown = []
    for polygon in region.each():
        box = polygon.bbox()
        shown.append(f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}; {box.right * dbu:.3f} {box.top * dbu:.3f})")
        if len(shown) == SHOWN_PLACES:
            break
    return " ".join(shown)


def compare_gds(base_path, eco_path, threads, tile):
    try:
        import klayout.db as db
    except ImportError:
        raise Unreadable("the klayout module is not found (run under $PYTHON_EXE)") from None
    names = kit_layers()
    base, eco = load_gds(base_path, db), load_gds(eco_path, db)
    differences = []
    if base.top_cell().name != eco.top_cell().name:
        differences.append(("top cell", f"{base.top_cell().name} -> {eco.top_cell().name}"))
    if abs(base.dbu - eco.dbu) > 1e-12:
        differences.append(("database unit", f"{base.dbu} -> {eco.dbu} um"))

    keys = sorted(set(layer_table(base)) | set(layer_table(eco)))
    base_layers = [key for key in keys if layer_level(names.get(key)) is None]
    if not any(not base.top_cell().bbox_per_layer(layer_table(base)[key]).empty()
               for key in base_layers if key in layer_table(base)):
        raise Unreadable(f"{base_path} holds no shape below M1, so it is no merged layout")

    started = time.time()
    xor = xor_layers(base, eco, keys, db, threads, tile)
    xor_time = time.time() - started
    started = time.time()
    texts = compare_texts(base, eco, keys, db)
    text_time = time.time() - started

    changed = []
    for key in keys:
        name = names.get(key, 'not in the kit table')
        label = f"{key[0]}/{key[1]} {name}"
        region = xor[key]
        region.merge()
        detail = []
        if not region.is_empty():
            detail.append(f"{region.count()} XOR polygons, {region.area() * base.dbu ** 2:.4f} um2 at "
                          f"{places(region, base.dbu)}")
        if key in texts:
            removed, added, old, new = texts[key]
            shown = ", ".join(f"{text[0]} at ({text[1] * base.dbu:.3f} {text[2] * base.dbu:.3f})" for text in old + new)
            detail.append(f"{removed} labels only in the base, {added} only in the ECO (e.g. {shown})")
        if detail:
            changed.append((key, label, layer_level(names.get(key)), "; ".join(detail), not region.is_empty()))
    for key, label, level, detail, _ in changed:
        if level is None:
            differences.append(("below M1", f"layer {label}: {detail}"))
    metal = [entry for entry in changed if entry[2] is not None]
    compared = [f"{key[0]}/{key[1]} {names.get(key, 'not in the kit table')}" for key in base_layers]
    return differences, metal, compared, keys, xor_time, text_time


# Report

def show(differences, prefix):
    by_kind = collections.defaultdict(list)
    for kind, text in differences:
        by_kind[kind].append(text)
    for kind, texts in by_kind.items():
        for text in texts[:SHOWN]:
            print(f"check_metal_only: DIFF {prefix}{kind}: {text}")
        if len(texts) > SHOWN:
            print(f"check_metal_only: DIFF {prefix}{kind}: {len(texts) - SHOWN} more not shown")
    return {kind: len(texts) for kind, texts in by_kind.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", type=pathlib.Path, required=True)
    parser.add_argument("--eco-def", type=pathlib.Path, required=True)
    parser.add_argument("--base-gds", type=pathlib.Path, required=True)
    parser.add_argument("--eco-gds", type=pathlib.Path, required=True)
    parser.add_argument("--base-lef", type=pathlib.Path, help="the base's abstract, compared if given")
    parser.add_argument("--eco-lef", type=pathlib.Path, help="the ECO's abstract")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=10.0, help="XOR tile size in um")
    arguments = parser.parse_args()
    if (arguments.base_lef is None) != (arguments.eco_lef is None):
        print("check_metal_only: ERROR, cannot compare: give both abstracts or none")
        return 2

    started = time.time()
    try:
        base_def, eco_def = read_def(arguments.base_def), read_def(arguments.eco_def)
        differences = compare_defs(base_def, eco_def)
        def_time = time.time() - started
        if arguments.base_lef:
            abstracts = [read_abstract(path, base_def["DESIGN"]) for path in (arguments.base_lef, arguments.eco_lef)]
            differences += [("abstract", miss) for miss in
                            compare_abstracts(*abstracts, str(arguments.base_lef), str(arguments.eco_lef))]
        gds_differences, metal, base_layers, keys, xor_time, text_time = compare_gds(
            arguments.base_gds, arguments.eco_gds, arguments.threads, arguments.tile)
    except (Unreadable, OSError, ValueError, RuntimeError) as error:
        print(f"check_metal_only: ERROR, cannot compare: {error}")
        return 2
    differences += gds_differences

    components = len(base_def["COMPONENTS"])
    print(f"check_metal_only: base {arguments.base_def} and {arguments.base_gds}")
    print(f"check_metal_only: ECO  {arguments.eco_def} and {arguments.eco_gds}")
    print(f"check_metal_only: DEF read and compared in {def_time:.0f} s, GDS XOR on {arguments.threads} threads "
          f"in {xor_time:.0f} s, labels in {text_time:.0f} s")
    print(f"check_metal_only: layers below M1: {', '.join(base_layers)}")
    counts = show(differences, "")

    nets = changed_nets(base_def, eco_def)
    print(f"check_metal_only: nets whose routing or connections differ: {len(nets)}"
          + (f" ({', '.join(nets[:10])}{', ...' if len(nets) > 10 else ''})" if nets else ""))
    for key, label, level, detail, _ in metal:
        print(f"check_metal_only: metal layer {label} ({level}) changed: {detail}")

    # A level counts as a mask when its drawn or pin shapes changed, not its labels alone
    masks = sorted({level for key, label, level, detail, shapes in metal if shapes and key[1] in MASK_DATATYPES},
                   key=lambda level: (int(level[1]), level[0] == "V"))
    print(f"check_metal_only: mask count {len(masks)}" + (f" ({' '.join(masks)})" if masks else ""))

    if differences:
        summary = ", ".join(f"{count} {kind}" for kind, count in counts.items())
        print(f"check_metal_only: FAIL, not metal-only: {summary}")
        return 1
    print(f"check_metal_only: PASS, metal-only: {components} components, {len(base_def['PINS'])} pins, "
          f"{len(base_def['ROWS'])} rows and the die area equal"
          + (", abstracts equal" if arguments.base_lef else "")
          + f", {len(base_layers)} of {len(keys)} GDS layers below M1 XOR-empty, mask count {len(masks)}")
    return 0


if __name__ == "__main__":
    # A crash must read as a check that could not run, never as a difference found
    try:
        status = main()
    except Exception as error:
        print(f"check_metal_only: ERROR, cannot compare: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
