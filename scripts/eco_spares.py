#!/usr/bin/env python3
"""Binds a metal-only ECO, written as gates of spare types at insertion nets, to the spares of a placed
or routed layout, and writes the edit as a script for the layout database."""

import argparse
import math
import pathlib
import re
import sys

from check_metal_only import read_def
from check_spares import Netlist, Unreadable
from compare_frozen_views import Unreadable as DefUnreadable

KINDS = {
    "inv": ("A",),
    "buf": ("A",),
    "nand": ("A", "B"),
    "nor": ("A", "B"),
    "aoi": ("A1", "A2", "B1", "B2"),
    "oai": ("A1", "A2", "B1", "B2"),
    "xor": ("A", "B"),
}
FLOP_PINS = ("D", "SI", "SE", "CLK")
CLOCK_BUFFERS = re.compile(r"^(BUF|CKBUF|HB)")
ROUNDS = 4


class EcoError(Exception):
    pass


def plain(name):
    """A name as the database keeps it: no escape, no trailing space."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    """Every cell's master and connections, and the ports, by the reader of the spare check."""
    try:
        netlist = Netlist(path, all_pins=True)
    except Unreadable as error:
        raise EcoError(str(error)) from error
    if not netlist.cells:
        raise EcoError(f"{path} holds no cell")
    cells = {name: (master, {pin: net for pin, net in netlist.pins[name].items() if net is not None})
             for name, master in netlist.cells.items()}
    return cells, netlist.ports


def read_locations(path):
    """Every placed component's place in um, by the DEF reader of the metal-only check."""
    try:
        design = read_def(path)
    except (DefUnreadable, OSError) as error:
        raise EcoError(str(error)) from error
    units = design["UNITS"].split()
    if units[:2] != ["DISTANCE", "MICRONS"] or len(units) != 3 or not units[2].isdigit():
        raise EcoError(f"{path}: UNITS {design['UNITS']} is not read")
    dbu = int(units[2])
    return {plain(name): (component.location[0] / dbu, component.location[1] / dbu)
            for name, component in design["COMPONENTS"].items() if component.location is not None}


def read_gates(path):
    if not path.exists():
        raise EcoError(f"{path} is missing")
    moves, gates, flops = [], [], []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "move" and len(words) == 3:
            moves.append((words[1], words[2]))
        elif words[0] in ("gate", "flop"):
            if words[0] == "gate" and (len(words) < 4 or words[2] not in KINDS):
                raise EcoError(f"{path}:{number}: cannot read '{line}'")
            pins = {}
            register = None
            if words[0] == "flop":
                if len(words) < 3 or "=" in words[2]:
                    raise EcoError(f"{path}:{number}: a flop names the register of the RTL that it stands for")
                register = words[2]
            for word in words[3:]:
                if "=" not in word:
                    raise EcoError(f"{path}:{number}: cannot read '{word}'")
                pin, source = word.split("=", 1)
                pins[pin] = source
            if words[0] == "gate":
                if set(pins) != set(KINDS[words[2]]):
                    raise EcoError(f"{path}:{number}: {words[2]} takes pins {', '.join(KINDS[words[2]])}")
                gates.append({"name": words[1], "kind": words[2], "pins": pins})
            else:
                if set(pins) - set(FLOP_PINS):
                    raise EcoError(f"{path}:{number}: a flop takes pins {', '.join(FLOP_PINS)}")
                flops.append({"name": words[1], "kind": "flop", "pins": pins, "register": register})
        else:
            raise EcoError(f"{path}:{number}: cannot read '{line}'")
    if len(flops) > 1:
        raise EcoError(f"{path}: more than one flop")
    return moves, gates, flops


def net_pins(cells):
    """Each net's driver (cell, pin) and loads, by the masters' pin directions guessed from names."""
    drivers, loads = {}, {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in ("Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK") or pin.startswith("rd_out"):
                drivers.setdefault(net, []).append((name, pin))
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gates", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--patch", required=True, type=pathlib.Path, help="database edit to write")
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--chains", type=pathlib.Path, help="scan chains of the layout; the flop joins the shortest")
    parser.add_argument("--chains-out", type=pathlib.Path, help="the chains with the flop added")
    parser.add_argument("--ideal-clock", action="store_true", help="before the clock tree: the flop takes the clk net")
    parser.add_argument("--reach", type=float, default=9.0)
    arguments = parser.parse_args()

    cells, ports = read_netlist(arguments.netlist)
    locations = read_locations(arguments.def_file)
    moves, gates, flops = read_gates(arguments.gates)
    drivers, loads = net_pins(cells)
    report = []

    def location(cell):
        if cell not in locations:
            raise EcoError(f"{cell} has no place in {arguments.def_file}")
        return locations[cell]

    # Insertion nets: each one net of the netlist with one driver
    made = {gate["name"] for gate in gates + flops}
    moved = {}
    report.append("insertion nets")
    for net, new in moves:
        if net not in drivers and net not in loads:
            raise EcoError(f"insertion net {net} is not a net of {arguments.netlist}")
        if len(drivers.get(net, [])) != 1:
            raise EcoError(f"insertion net {net} has {len(drivers.get(net, []))} drivers")
        if new not in made:
            raise EcoError(f"insertion net {net} moves to {new}, which no gate drives")
        moved[new] = net
        sinks = loads.get(net, [])
        driver = drivers[net][0]
        report.append(f"  {net}: one net, driven by {driver[0]}/{driver[1]}, {len(sinks)} loads, which move to {new}")

    # Sources
    registers = {}
    for name, (master, connections) in cells.items():
        base = name.split("$", 1)[0]
        if "QN" in connections and master.startswith(("SDFH", "DFFHQN")):
            registers.setdefault(base, []).append(name)

    def source_net(source):
        if source in ("tie_lo", "tie_hi") or source in made:
            return source
        if source.startswith("~"):
            found = registers.get(source[1:], [])
            if len(found) != 1:
                raise EcoError(f"register {source[1:]} is found {len(found)} times")
            net = cells[found[0]][1]["QN"]
            return net
        if "/" in source and not source.startswith("\\"):
            register, pin = source.rsplit("/", 1)
            found = registers.get(register, [])
            if len(found) != 1 or pin not in cells[found[0]][1]:
                raise EcoError(f"register pin {source} is found {len(found)} times")
            return cells[found[0]][1][pin]
        if source not in drivers:
            raise EcoError(f"source {source} is not a driven net of {arguments.netlist}")
        return source

    for gate in gates + flops:
        gate["nets"] = {pin: source_net(source) for pin, source in gate["pins"].items()}

    # A source may be read from any buffered copy of its net, so each gate takes the copy nearest to it
    def copies(net):
        family = [net]
        for member in family:
            for cell, pin in loads.get(member, []):
                master, connections = cells[cell]
                if pin == "A" and re.match(r"^BUFx", master) and connections.get("Y") and len(family) < 2000:
                    family.append(connections["Y"])
        return family

    # Spares in the layout, by type
    spares = {}
    for name in locations:
        match = re.match(r"^(spare_c\d+)_([a-z]+)(\d*)$", name)
        if match and match.group(2) not in ("tielo", "tiehi"):
            spares.setdefault(match.group(2), []).append(name)
    if not spares:
        raise EcoError(f"{arguments.def_file} has no spare cell")

    def cluster_of(spare):
        return re.match(r"^(spare_c\d+)_", spare).group(1)

    # Where each gate's neighbours sit: drivers of its inputs and loads of its output
    readers = {}
    for gate in gates + flops:
        for pin, net in gate["nets"].items():
            readers.setdefault(net, []).append(gate["name"])
    by_name = {gate["name"]: gate for gate in gates + flops}

    def neighbours(gate, bound):
        points = []
        for net in gate["nets"].values():
            if net in by_name:
                if net in bound:
                    points.append(bound[net][1])
            elif net not in ("tie_lo", "tie_hi"):
                for cell, _ in drivers.get(net, []):
                    if cell in locations:
                        points.append(locations[cell])
        for reader in readers.get(gate["name"], []):
            if reader in bound:
                points.append(bound[reader][1])
        if gate["name"] in moved:
            points.extend(location(cell) for cell, _ in loads.get(moved[gate["name"]], []))
        return points

    bound = {}
    for _ in range(ROUNDS):
        previous = dict(bound)
        bound = {}
        free = {kind: list(names) for kind, names in spares.items()}
        order = sorted(gates + flops, key=lambda gate: -len(neighbours(gate, previous)))
        for gate in order:
            points = neighbours(gate, previous if previous else bound)
            if not points:
                points = neighbours(gate, bound)
            if not points:
                raise EcoError(f"gate {gate['name']} has no placed neighbour")
            target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            candidates = free.get(gate["kind"], [])
            if not candidates:
                raise EcoError(f"no free spare of kind {gate['kind']} for {gate['name']}")
            spare = min(candidates, key=lambda name: (math.dist(location(name), target), name))
            candidates.remove(spare)
            bound[gate["name"]] = (spare, location(spare), target)

    for gate in gates + flops:
        place = bound[gate["name"]][1]
        for pin, net in gate["nets"].items():
            if net in by_name or net in ("tie_lo", "tie_hi"):
                continue
            family = [member for member in copies(net) if drivers.get(member) and drivers[member][0][0] in locations]
            if family:
                gate["nets"][pin] = min(family, key=lambda member: (math.dist(location(drivers[member][0][0]), place), member))

    report.append("")
    report.append("gates by spare type")
    for kind in sorted({gate["kind"] for gate in gates + flops}):
        used = sum(1 for gate in gates + flops if gate["kind"] == kind)
        report.append(f"  {kind}: {used} of {len(spares.get(kind, []))}")
    report.append("")
    report.append("binding (spare, its distance from the mean of its neighbours, spares of its type within reach)")
    for gate in gates + flops:
        spare, place, target = bound[gate["name"]]
        within = sum(1 for name in spares[gate["kind"]] if math.dist(location(name), target) <= arguments.reach)
        report.append(f"  {gate['name']} {gate['kind']} -> {spare} at {place[0]:.2f} {place[1]:.2f}, "
                      f"{math.dist(place, target):.2f} um, {within} within {arguments.reach:g} um")

    # The flop: clock from the nearest leaf of the ungated clk tree, scan enable and chain
    def clock_root(net, depth=0):
        if depth > 40:
            return None
        if net in ports:
            return net
        for cell, pin in drivers.get(net, []):
            master = cells[cell][0]
            if CLOCK_BUFFERS.match(master):
                return clock_root(cells[cell][1].get("A"), depth + 1)
            return None
        return None

    flop_lines = []
    chains_out = None
    for flop in flops:
        spare, place, _ = bound[flop["name"]]

        if arguments.ideal_clock:
            clock_net = "clk"
            report.append("")
            report.append(f"flop {flop['name']} -> {spare}: clock on the clk net itself (no tree yet)")
        else:
            leaves = {}
            for name, (master, connections) in cells.items():
                if not master.startswith("SDFH") or name.startswith("spare_"):
                    continue
                net = connections.get("CLK")
                if net in leaves or net is None:
                    continue
                if clock_root(net) == "clk":
                    driver = drivers.get(net, [])
                    if driver and CLOCK_BUFFERS.match(cells[driver[0][0]][0]):
                        leaves[net] = driver[0][0]
            if not leaves:
                raise EcoError("no leaf of the ungated clk tree")
            clock_net = min(leaves, key=lambda net: (math.dist(location(leaves[net]), place), net))
            report.append("")
            report.append(f"flop {flop['name']} -> {spare}: clock from {leaves[clock_net]} ({clock_net}), "
                          f"{math.dist(location(leaves[clock_net]), place):.2f} um away, an added sink of the ungated clk tree; "
                          f"{len(leaves)} ungated leaves")
        flop_lines.append(("CLK", clock_net))
        report.append(f"register: {spare} stands for {flop['register']}")

        if arguments.chains:
            chain_text = arguments.chains.read_text()
            lengths = {int(m.group(1)): int(m.group(2)) for m in
                       re.finditer(r"^chain (\d+) scan_in\[\d+\] scan_out\[\d+\] flops (\d+)$", chain_text, re.M)}
            if not lengths:
                raise EcoError(f"{arguments.chains} lists no chain")
            shortest = min(lengths.values())
            best = None
            for chain in sorted(c for c, length in lengths.items() if length == shortest):
                net = f"scan_in[{chain}]"
                previous = ""
                seen = 0
                while True:
                    # The next chain element, through buffers on the way (port and hold buffers)
                    nexts = []
                    frontier = [net]
                    for member in frontier:
                        for cell, pin in loads.get(member, []):
                            master = cells[cell][0]
                            if pin == "SI" or (pin == "D" and master.startswith("DLL")):
                                nexts.append((cell, pin, member))
                            elif pin == "A" and re.match(r"^(BUF|HB)", master) and len(frontier) < 50:
                                frontier.append(cells[cell][1].get("Y"))
                    if len(nexts) != 1:
                        break
                    cell, pin, net = nexts[0]
                    master, connections = cells[cell]
                    if master.startswith("SDFH") and clock_root(connections.get("CLK")) == "clk" and net in drivers:
                        before = drivers[net][0][0]
                        if before in locations and not previous.endswith(".meta$_DFF_P_"):
                            cost = (math.dist(location(before), place) + math.dist(place, location(cell)) -
                                    math.dist(location(before), location(cell)))
                            if best is None or cost < best[0]:
                                best = (cost, chain, net, cell, connections.get("SE"))
                    previous = cell
                    net = connections.get("QN") or connections.get("Q")
                    seen += 1
                    if net is None or seen > 5000:
                        break
            if best is None:
                raise EcoError("no place in a shortest chain for the flop")
            cost, chain, link_net, next_cell, scan_enable = best
            flop_lines.append(("SI", link_net))
            flop_lines.append(("SE", scan_enable))
            report.append(f"scan: chain {chain} ({shortest} flops, the shortest), between {drivers[link_net][0][0]} and "
                          f"{next_cell}, {cost:.2f} um of added wire; SE on {scan_enable}")
            chains_out = re.sub(rf"^(chain {chain} scan_in\[\d+\] scan_out\[\d+\] flops )(\d+)$",
                                lambda m: m.group(1) + str(int(m.group(2)) + 1), chain_text, flags=re.M)
            flop["next_scan"] = (next_cell, "SI")
        else:
            flop_lines.append(("SI", "tie_lo"))
            flop_lines.append(("SE", "tie_lo"))
            report.append("scan: no chains given, the flop's scan pins stay tied")

    # Spares used and left, by type and cluster
    used = {bound[gate["name"]][0] for gate in gates + flops}
    report.append("")
    report.append(f"spares used {len(used)}, left {sum(len(names) for names in spares.values()) - len(used)}")
    for kind in sorted(spares):
        kind_used = sum(1 for name in spares[kind] if name in used)
        report.append(f"  {kind}: used {kind_used}, left {len(spares[kind]) - kind_used}")
    report.append(f"clusters used: {' '.join(sorted({cluster_of(name) for name in used}))}")

    # The edit for the database
    def tcl_name(name):
        return "{" + name + "}"

    lines = ["# Generated by scripts/eco_spares.py from " + str(arguments.gates), "set eco_block [ord::get_db_block]"]
    lines.append("set eco_used {" + " ".join(tcl_name(name) for name in sorted(used)) + "}")
    lines.append("set eco_moves {" + " ".join(f"{{{tcl_name(net)} {tcl_name(new)}}}" for net, new in moves) + "}")
    lines.append("set eco_connections {}")
    for gate in gates + flops:
        spare = bound[gate["name"]][0]
        pins = dict(gate["nets"])
        if gate["kind"] == "flop":
            pins.update(dict(flop_lines))
            output = "QN"
        else:
            output = "Y"
        for pin, net in sorted(pins.items()):
            lines.append(f"lappend eco_connections [list {tcl_name(spare)} {pin} {tcl_name(net)}]")
        lines.append(f"lappend eco_connections [list {tcl_name(spare)} {output} {tcl_name(gate['name'])}]")
        if gate.get("next_scan"):
            cell, pin = gate["next_scan"]
            lines.append(f"lappend eco_connections [list {tcl_name(cell)} {pin} {tcl_name(gate['name'])}]")
    lines.append("set eco_new_nets {" + " ".join(tcl_name(gate["name"]) for gate in gates + flops) + "}")
    arguments.patch.parent.mkdir(parents=True, exist_ok=True)
    arguments.patch.write_text("\n".join(lines) + "\n")
    arguments.report.write_text("\n".join(report) + "\n")
    if arguments.chains_out and chains_out is not None:
        arguments.chains_out.write_text(chains_out)
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco_spares: FAIL: {error}")
        sys.exit(1)
