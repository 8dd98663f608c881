#!/usr/bin/env python3
"""Static IR-drop estimate of the power grid of a placed DEF, to set the grid density (not a sign-off check)."""

import argparse
import bisect
import math
import os
import pathlib
import re
import sys

# The solver's vector work is small, so it keeps to one thread
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

SUPPLY_V = 0.7
LIMIT_PCT = 3.0
MACRO_MW = {"fakeram_256x64": 2.0, "fakeram7_128x64": 1.2, "fakeregfile_128x64": 1.2}
TABLE_MACROS = ("fakeram_256x64", "fakeram7_128x64")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Sign-off takes M8 and M9 at 0.01 kohm/um, above the extraction rules' 0.0084 and 0.0089, and
# setRC.tcl gives these two layers nothing. Every other layer takes the larger of the kit's two
# figures, so the estimate leans to the pessimistic side.
SIGNOFF_KOHM_PER_UM = {"M8": 0.01, "M9": 0.01}


class Unreadable(Exception):
    pass


# Kit technology
def read_resistances(platform):
    rules = (platform / "rcx_patterns.rules").read_text()
    sheet = {}
    for layer, width, kohm in re.findall(
            r"^Metal (\d+) RESOVER 0\s*\nDIST count \d+ width ([\d.]+)\s*\n\S+ \S+ \S+ ([\d.eE+-]+)", rules, re.M):
        sheet[f"M{layer}"] = [float(width), float(kohm)]
    wire_values = (platform / "setRC.tcl").read_text()
    for layer, kohm in re.findall(r"set_layer_rc -layer (M\d) -resistance ([\d.eE+-]+)", wire_values):
        if layer in sheet:
            sheet[layer][1] = max(sheet[layer][1], float(kohm))
    for layer, kohm in SIGNOFF_KOHM_PER_UM.items():
        if layer in sheet:
            sheet[layer][1] = max(sheet[layer][1], kohm)
    ohm_per_square = {layer: 1000.0 * width * kohm for layer, (width, kohm) in sheet.items()}
    cut = {f"V{n}": 1000.0 * float(kohm)
           for n, kohm in re.findall(r"set_layer_rc -via V(\d) -resistance ([\d.eE+-]+)", wire_values)}
    if len(ohm_per_square) < 9 or len(cut) < 8:
        raise Unreadable("the kit's extraction rules or setRC.tcl gave fewer than nine layers or eight vias")
    return ohm_per_square, cut


def read_lefs(folder):
    sizes, classes, vias, pin_widths = {}, {}, {}, {}
    for path in sorted(folder.glob("*.lef")):
        macro = via = pin = None
        layers = []
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "VIA" and len(words) >= 2:
                via, layers = words[1], []
            elif via and words[0] == "LAYER":
                layers.append([words[1], 0])
            elif via and words[0] == "RECT" and layers:
                layers[-1][1] += 1
            elif via and words[0] == "END" and words[1:2] == [via]:
                metals = sorted(name for name, _ in layers if name.startswith("M"))
                cuts = sum(count for name, count in layers if name.startswith("V"))
                vias[via] = (metals[0], metals[-1], cuts)
                via = None
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and words[0] == "RECT" and pin in ("VDD", "VSS"):
                height = float(words[4]) - float(words[2])
                pin_widths[macro] = min(pin_widths.get(macro, height), height)
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes or not vias:
        raise Unreadable(f"no cell sizes or vias in the LEFs under {folder}")
    return sizes, classes, vias, pin_widths


# Placed design
def read_def(path, lef_vias):
    text = path.read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and components and special):
        raise Unreadable(f"{path} lacks UNITS, DIEAREA, COMPONENTS or SPECIALNETS")
    dbu = float(units.group(1))

    vias = dict(lef_vias)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for body in re.split(r"\n\s*- ", section.group(1)) if section else []:
        name = body.split()[0] if body.split() else None
        layers = re.search(r"\+ LAYERS (M\d) V\d (M\d)", body)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
        if layers and rowcol:
            vias[name] = (layers.group(1), layers.group(2), int(rowcol.group(1)) * int(rowcol.group(2)))
        elif layers and re.search(r"\+ VIARULE \S+", body):
            # A generated via without ROWCOL has one row and one column of cuts
            vias[name] = (layers.group(1), layers.group(2), 1)
        elif name:
            metals = sorted(set(re.findall(r"\+ RECT (M\d)", body)))
            cuts = len(re.findall(r"\+ RECT V\d", body))
            if len(metals) != 2 or cuts == 0:
                raise Unreadable(f"via {name} of {path} has no cut count")
            vias[name] = (metals[0], metals[1], cuts)

    placed = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                        components.group(2), re.M)
    if len(placed) != int(components.group(1)):
        raise Unreadable(f"{path} declares {components.group(1)} components, {len(placed)} are placed")
    instances = [(name, master, int(x) / dbu, int(y) / dbu, orient) for name, master, x, y, orient in placed]

    nets = {}
    for net in ("VDD", "VSS"):
        body = re.search(rf"^\s*- {net} .*?;\s*$", special.group(1), re.M | re.S)
        if not body:
            raise Unreadable(f"{path} has no special net {net}")
        wires, net_vias, skipped = [], [], 0
        for chunk in re.split(r"\b(?:ROUTED|NEW)\b", body.group(0))[1:]:
            words = chunk.replace("(", " ( ").replace(")", " ) ").split()
            layer, width = words[0], int(words[1]) / dbu
            if "DRCFILL" in words:
                skipped += 1
                continue
            points, tail, index = [], None, 2
            while index < len(words):
                if words[index] == "(":
                    x = words[index + 1] if words[index + 1] != "*" else points[-1][0]
                    y = words[index + 2] if words[index + 2] != "*" else points[-1][1]
                    points.append((float(x), float(y)))
                    index += 4
                elif words[index] in ("+", "SHAPE", "STRIPE", "FOLLOWPIN", "COREWIRE", "RING", "BLOCKWIRE", ";", "USE",
                                      "POWER", "GROUND", "MASK") or words[index].isdigit():
                    index += 1
                else:
                    tail = words[index]
                    index += 1
            points = [(x / dbu, y / dbu) for x, y in points]
            if tail:
                if tail not in vias:
                    raise Unreadable(f"{net} uses via {tail}, which neither the DEF nor the LEFs define")
                net_vias.append((points[0], vias[tail]))
            elif len(points) == 2 and width > 0:
                wires.append((layer, width, points[0], points[1]))
            else:
                raise Unreadable(f"{net}: unreadable special wire on {layer}: {' '.join(words[:12])}")
        nets[net] = (wires, net_vias, skipped)
    box = [int(value) / dbu for value in die.groups()]
    return box, instances, nets


# Resistive mesh
class Mesh:
    def __init__(self):
        self.index = {}
        self.count = 0
        self.edges = []
        self.load = {}

    def node(self, key):
        if key not in self.index:
            self.index[key] = self.count
            self.count += 1
        return self.index[key]

    def join(self, keys):
        """One node for points that a wire's width makes one place; a point already on another node gets a short."""
        known = [self.index[key] for key in keys if key in self.index]
        node = known[0] if known else self.count
        if not known:
            self.count += 1
        for key in keys:
            if key not in self.index:
                self.index[key] = node
            elif self.index[key] != node:
                self.resistor(node, self.index[key], 1e-3)
        return node

    def resistor(self, a, b, ohms):
        if a != b:
            self.edges.append((a, b, 1.0 / ohms))

    def draw(self, node, amps):
        self.load[node] = self.load.get(node, 0.0) + amps


def build_mesh(net, wires, vias, sheet, cut, loads, feeds):
    """Nodes sit at via ends, wire ends, load points and feeds. M1 rails lie under identical M2 rails joined by
    via arrays over their length, so each pair is taken as one conductor of their summed conductance."""
    mesh = Mesh()
    m1 = {(a, b) for layer, width, a, b in wires if layer == "M1"}
    m1_width = {(a, b): width for layer, width, a, b in wires if layer == "M1"}
    points = {}
    for (x, y), (bottom, top, cuts) in vias:
        if bottom == "M1":
            continue
        for layer in (bottom, top):
            points.setdefault(layer, set()).add((round(x, 4), round(y, 4)))
    m2 = {(a, b) for layer, _, a, b in wires if layer == "M2"}
    strays = [key for key in m1 if key not in m2]

    # An M1 rail cut shorter than the M2 rail above it (at a tap or a macro's halo) is left out, so only
    # its M2 rail carries that stretch, which reads a little more drop than the pair would.
    m2_spans = {}
    for a, b in m2:
        if a[1] == b[1]:
            m2_spans.setdefault(a[1], []).append(sorted((a[0], b[0])))
    uncovered = [(a, b) for a, b in strays
                 if a[1] != b[1] or not any(low <= min(a[0], b[0]) and max(a[0], b[0]) <= high
                                            for low, high in m2_spans.get(a[1], ()))]
    if uncovered:
        raise Unreadable(f"{net}: {len(uncovered)} M1 rails have no M2 rail above them")
    for key in strays:
        m1.discard(key)

    index = {}

    def by_across(layer, horizontal):
        if (layer, horizontal) not in index:
            members = sorted(points.get(layer, ()), key=lambda point: point[1] if horizontal else point[0])
            index[(layer, horizontal)] = ([point[1] if horizontal else point[0] for point in members], members)
        return index[(layer, horizontal)]

    rails = []
    for layer, width, a, b in wires:
        if layer == "M1":
            continue
        horizontal = a[1] == b[1]
        low, high = sorted((a[0], b[0]) if horizontal else (a[1], b[1]))
        fixed = a[1] if horizontal else a[0]
        per_um = sheet[layer] / width
        if layer == "M2" and (a, b) in m1:
            per_um = 1.0 / (width / sheet["M2"] + m1_width[(a, b)] / sheet["M1"])
        stops = {low: [], high: []}
        across, members = by_across(layer, horizontal)
        first = bisect.bisect_left(across, fixed - width / 2)
        last = bisect.bisect_right(across, fixed + width / 2)
        for x, y in members[first:last]:
            along = x if horizontal else y
            if low <= along <= high:
                stops.setdefault(along, []).append((x, y))
        for along in [position for (layer_name, position, offset) in feeds if layer_name == layer and offset == fixed]:
            if low <= along <= high:
                stops.setdefault(along, [])
        for along in list(stops):
            stops[along].append((along, fixed) if horizontal else (fixed, along))
        chain = []
        for along in sorted(stops):
            keys = [(layer, round(x, 4), round(y, 4)) for x, y in stops[along]]
            chain.append((along, mesh.join(keys)))
        for (first, node_a), (second, node_b) in zip(chain, chain[1:]):
            mesh.resistor(node_a, node_b, per_um * (second - first))
        rails.append((layer, horizontal, fixed, low, high, width, chain))

    for (x, y), (bottom, top, cuts) in vias:
        if bottom == "M1":
            continue
        key = (round(x, 4), round(y, 4))
        layer_number = int(bottom[1:])
        mesh.resistor(mesh.node((bottom,) + key), mesh.node((top,) + key), cut[f"V{layer_number}"] / cuts)

    # Standard-cell loads, split between the two rail nodes either side of the cell
    by_row = {}
    for rail in rails:
        if rail[0] == "M2":
            by_row.setdefault(round(rail[2], 4), []).append(rail)
    unplaced = 0
    for x, y_low, y_high, amps in loads["cells"]:
        rail = None
        for y in (round(y_low, 4), round(y_high, 4)):
            for candidate in by_row.get(y, ()):
                if candidate[3] <= x <= candidate[4]:
                    rail = candidate
        if rail is None:
            unplaced += 1
            continue
        chain = rail[6]
        positions = [along for along, _ in chain]
        right = min(max(np.searchsorted(positions, x), 1), len(chain) - 1)
        (x0, n0), (x1, n1) = chain[right - 1], chain[right]
        share = (x - x0) / (x1 - x0) if x1 > x0 else 0.5
        mesh.draw(n0, amps * (1 - share))
        mesh.draw(n1, amps * share)
    if unplaced:
        raise Unreadable(f"{net}: {unplaced} cells sit on no rail of this net")

    # Macro loads, spread evenly over the vias that reach the macro's M4 supply pins
    pin_vias = {}
    for (x, y), (bottom, top, cuts) in vias:
        if bottom == "M4" and ("M3", round(x, 4), round(y, 4)) not in mesh.index:
            pin_vias.setdefault("pins", []).append((x, y))
    for name, (x0, y0, x1, y1), amps, pin_width in loads["macros"]:
        inside = sorted((round(y, 4), x) for x, y in pin_vias.get("pins", []) if x0 <= x <= x1 and y0 <= y <= y1)
        if not inside:
            raise Unreadable(f"{net}: macro {name} has no via on its supply pins")
        for y, x in inside:
            mesh.draw(mesh.index[("M4", round(x, 4), y)], amps / len(inside))

        # Vias on one pin are joined by the pin's own M4 stripe, which runs across the macro
        for (y, x), (next_y, next_x) in zip(inside, inside[1:]):
            if next_y == y:
                mesh.resistor(mesh.index[("M4", round(x, 4), y)], mesh.index[("M4", round(next_x, 4), y)],
                              sheet["M4"] * (next_x - x) / pin_width)

    fixed_nodes = []
    for layer, along, offset in feeds:
        key = (layer, round(offset, 4), round(along, 4)) if layer == "M9" else (layer, round(along, 4), round(offset, 4))
        if key not in mesh.index:
            raise Unreadable(f"{net}: feed point {key} is on no strap")
        fixed_nodes.append(mesh.index[key])
    return mesh, fixed_nodes


def solve(mesh, fixed_nodes):
    """Drop of every node below its feeds, by conjugate gradients with a diagonal preconditioner."""
    count = mesh.count
    edges = np.array(mesh.edges)
    a, b, g = edges[:, 0].astype(int), edges[:, 1].astype(int), edges[:, 2]
    current = np.zeros(count)
    for node, amps in mesh.load.items():
        current[node] += amps

    # Islands that reach no feed
    parent = np.arange(count)

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in zip(a, b):
        ra, rb = root(first), root(second)
        if ra != rb:
            parent[ra] = rb
    fed = {root(node) for node in fixed_nodes}
    live = np.array([root(node) in fed for node in range(count)])
    if current[~live].sum() > 0:
        raise Unreadable(f"{current[~live].sum() * 1e3:.3f} mA is drawn from metal that reaches no feed")

    free = live.copy()
    free[fixed_nodes] = False
    diagonal = np.bincount(a, g, count) + np.bincount(b, g, count)

    def apply(vector):
        vector = np.where(free, vector, 0.0)
        result = diagonal * vector - np.bincount(a, g * vector[b], count) - np.bincount(b, g * vector[a], count)
        return np.where(free, result, 0.0)

    rhs = np.where(free, current, 0.0)
    inverse = np.where(free, 1.0 / np.where(diagonal > 0, diagonal, 1.0), 0.0)
    drop = np.zeros(count)
    residual = rhs.copy()
    direction = inverse * residual
    rho = residual @ direction
    target = 1e-10 * math.sqrt(rhs @ rhs)
    for iteration in range(200000):
        if math.sqrt(residual @ residual) < target:
            break
        product = apply(direction)
        step = rho / (direction @ product)
        drop += step * direction
        residual -= step * product
        preconditioned = inverse * residual
        rho, previous = residual @ preconditioned, rho
        direction = preconditioned + (rho / previous) * direction
    else:
        raise Unreadable("the mesh solution did not converge")
    print(f"  {count} nodes, {len(g)} resistors, {iteration} iterations", file=sys.stderr)
    return drop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=pathlib.Path)
    power = parser.add_mutually_exclusive_group(required=True)
    power.add_argument("--power-report", type=pathlib.Path, help="report_power output at the typical corner")
    power.add_argument("--cell-power-mw", type=float, help="standard-cell power, when no report is at hand")
    parser.add_argument("--feed-pitch", type=float, default=50.0, help="feed points along each M9 strap, um")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    try:
        if not os.environ.get("FLOW_HOME"):
            raise Unreadable("FLOW_HOME is not set, so the kit cannot be found")
        platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
        sheet, cut = read_resistances(platform)
        sizes, classes, lef_vias, pin_widths = read_lefs(platform / "lef")
        if not args.def_file.is_file():
            raise Unreadable(f"cannot read {args.def_file}")
        die, instances, nets = read_def(args.def_file, lef_vias)

        if args.power_report:
            report = args.power_report.read_text() if args.power_report.is_file() else ""
            groups = dict(re.findall(r"^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)", report, re.M))
            if len(groups) != 3:
                raise Unreadable(f"{args.power_report} has no Sequential, Combinational and Clock rows")
            cell_mw = 1e3 * sum(float(value) for value in groups.values())
        else:
            cell_mw = args.cell_power_mw

        # Loads
        cells, macros = [], []
        for name, master, x, y, orient in instances:
            if master not in sizes:
                raise Unreadable(f"{master} of {name} is in no LEF")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if classes.get(master) == "BLOCK":
                if master not in MACRO_MW:
                    raise Unreadable(f"no power is stated for macro {master}")
                macros.append((name, master, (x, y, x + width, y + height)))
            elif not PHYSICAL_ONLY.match(master):
                cells.append((x + width / 2, y, y + height, width * height))
        cell_area = sum(area for *_, area in cells)
        cell_loads = [(x, y0, y1, cell_mw * 1e-3 * area / cell_area / SUPPLY_V) for x, y0, y1, area in cells]
        macro_loads = [(name, box, MACRO_MW[master] * 1e-3 / SUPPLY_V, pin_widths[master]) for name, master, box in macros]

        # Regions: the table field is the box around the table macros, the north region the core above it
        table_boxes = [box for _, master, box in macros if master in TABLE_MACROS]
        if not table_boxes:
            raise Unreadable("no table macros in the design")
        field = (min(b[0] for b in table_boxes), min(b[1] for b in table_boxes),
                 max(b[2] for b in table_boxes), max(b[3] for b in table_boxes))
        north = (die[0], field[3], die[2], die[3])

        results = {}
        for net, (wires, vias, _) in nets.items():
            straps = sorted({a[0] for layer, _, a, b in wires if layer == "M9"})
            lengths = [(min(a[1], b[1]), max(a[1], b[1])) for layer, _, a, b in wires if layer == "M9"]
            if not straps:
                raise Unreadable(f"{net} has no M9 straps")
            low, high = min(l for l, _ in lengths), max(h for _, h in lengths)
            # Every M9 strap is fed at points a pitch apart along it, where the level above would cross it,
            # centred on the strap's length
            points = int((high - low) // args.feed_pitch) + 1
            first = low + (high - low - (points - 1) * args.feed_pitch) / 2
            feeds = {("M9", round(first + step * args.feed_pitch, 4), strap) for strap in straps for step in range(points)}
            mesh, fixed_nodes = build_mesh(net, wires, vias, sheet, cut,
                                           {"cells": cell_loads, "macros": macro_loads}, sorted(feeds))
            drop = solve(mesh, fixed_nodes)
            position = {node: key for key, node in mesh.index.items()}
            results[net] = (drop, position, mesh, len(feeds))

        # Report
        print(f"grid from {args.def_file}, fed at {args.feed_pitch:g} um pitch on M9, supply {SUPPLY_V} V")
        print("sheet resistance (ohm/sq): " + " ".join(f"M{n} {sheet[f'M{n}']:.3f}" for n in range(1, 10)))
        print(f"standard cells {cell_mw:.1f} mW over {cell_area:.0f} um2, macros "
              f"{sum(MACRO_MW[m] for _, m, _ in macros):.1f} mW in {len(macros)}")
        print(f"{'region':<12} {'area um2':>9} {'power mW':>9} {'W/mm2':>6} {'VDD drop %':>11} {'VSS rise %':>11}")
        worst = 0.0
        for label, (x0, y0, x1, y1) in (("table field", field), ("north", north), ("whole", tuple(die))):
            area = (x1 - x0) * (y1 - y0)
            mw = sum(MACRO_MW[m] for _, m, b in macros if x0 <= (b[0] + b[2]) / 2 <= x1 and y0 <= (b[1] + b[3]) / 2 <= y1)
            mw += sum(cell_mw * a / cell_area for x, c0, c1, a in cells if x0 <= x <= x1 and y0 <= c0 <= y1)
            drops = []
            for net in ("VDD", "VSS"):
                drop, position, mesh, _ = results[net]
                inside = [drop[node] for node in mesh.load
                          if x0 <= position[node][1] <= x1 and y0 <= position[node][2] <= y1]
                drops.append(100.0 * max(inside, default=0.0) / SUPPLY_V)
            worst = max(worst, *drops)
            print(f"{label:<12} {area:>9.0f} {mw:>9.1f} {mw / area * 1e3:>6.2f} {drops[0]:>11.2f} {drops[1]:>11.2f}")
        verdict = "within" if worst <= args.limit else "over"
        print(f"estimate: worst drop {worst:.2f}% of {SUPPLY_V} V per rail, {verdict} the {args.limit:g}% limit "
              "(a guide for the grid density, not sign-off)")
        return 0 if worst <= args.limit else 1
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
