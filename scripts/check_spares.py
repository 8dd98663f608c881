#!/usr/bin/env python3
"""Spare cells of a flat netlist by type, and the tie-off of every spare flop that the ECO left unused."""

import argparse
import bisect
import collections
import pathlib
import re
import sys

SPARE_NAME = re.compile(r"spare_c(\d{3})_([a-z][a-z0-9]*?)(\d+)$")
TIE_NAME = re.compile(r"spare_c(\d{3})_tie(lo|hi)\d*$")
SCAN_FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_\w+$")
TIE_CELL = re.compile(r"TIE(LO|HI)x\d+_ASAP7_75t_\w+$")
TIE_OUTPUT = {"LO": "L", "HI": "H"}
FLOP_PINS = ("CLK", "D", "SI", "SE")

# Escaped names end at white space and may hold any other character, so they are matched whole
# wherever comments and statement ends are looked for.
ESCAPED_OR_COMMENT = re.compile(r"(\\\S+)|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
STATEMENT = re.compile(r"[^;\\]*(?:\\\S*[^;\\]*)*;")
INSTANCE = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)\s*(,|$)", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout|wire|tri|supply0|supply1)\b")
ASSIGN = re.compile(r"\s*assign\s+(.*?)\s*=\s*(.*?)\s*;\s*$", re.S)


class Unreadable(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def blank_comment(match):
    if match.group(1):
        return match.group(1)
    return re.sub(r"[^\n]", " ", match.group(0))


class Netlist:
    """Cell type of every instance, with the pins of the spare and tie cells, or of every cell."""

    def __init__(self, path, top="oder_btq", all_pins=False):
        if not path.exists():
            raise Unreadable(f"{path} is missing")
        text = ESCAPED_OR_COMMENT.sub(blank_comment, path.read_text())
        header = re.search(rf"^\s*module\s+{top}\b[^;]*;", text, re.M)
        if not header:
            raise Unreadable(f"{path} has no module {top}")
        end = text.find("endmodule", header.end())
        if end < 0:
            raise Unreadable(f"{path}: module {top} has no endmodule")
        self.path = path
        self.all_pins = all_pins
        self.cells = {}
        self.pins = {}
        self.ports = set()
        self.aliases = {}
        self._line_starts = [0] + [match.end() for match in re.finditer(r"\n", text)]

        position = header.end()
        for match in STATEMENT.finditer(text, position, end):
            position = match.end()
            self._read_statement(match.group(0), match.start())
        if text[position:end].strip():
            self._fail(position, "statement without its ';'")

        # Tie nets, with the level that each holds
        self.tie_nets = {}
        for name, cell in self.cells.items():
            kind = TIE_CELL.match(cell)
            if kind:
                output = self.pins[name].get(TIE_OUTPUT[kind.group(1)])
                if output:
                    self.tie_nets.setdefault(output, set()).add("0" if kind.group(1) == "LO" else "1")

    def _fail(self, offset, reason):
        line = bisect.bisect_right(self._line_starts, offset)
        raise Unreadable(f"{self.path} line {line}: {reason}")

    def _read_statement(self, statement, offset):
        offset += len(statement) - len(statement.lstrip())
        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(1) in ("input", "output", "inout"):
                names = re.sub(r"\[[^\]]*\]", " ", statement[declaration.end():]).rstrip(" \n;")
                self.ports.update(self.net(name) for name in names.split(","))
            return
        assign = ASSIGN.match(statement)
        if assign:
            self.aliases[self.net(assign.group(1))] = self.net(assign.group(2))
            return
        instance = INSTANCE.match(statement)
        if not instance:
            self._fail(offset, "cannot read the statement")
        cell, name, body = plain(instance.group(1)), plain(instance.group(2)), instance.group(3)
        if name in self.cells:
            self._fail(offset, f"instance {name} appears twice")
        self.cells[name] = cell
        if self.all_pins or name.startswith("spare_") or TIE_CELL.match(cell):
            self.pins[name] = self._read_pins(body, offset)

    def _read_pins(self, body, offset):
        pins = {}
        position = 0
        while position < len(body.rstrip()):
            match = CONNECTION.match(body, position)
            if not match or match.end() == position:
                self._fail(offset, f"cannot read the connections '{' '.join(body.split())[:80]}'")
            pins[match.group(1)] = self.net(match.group(2)) if match.group(2).strip() else None
            position = match.end()
        return pins

    @staticmethod
    def net(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:]
        return re.sub(r"\s+", "", text)

    def driver_net(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def read_used(path):
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    used = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        name = line.strip()
        if not name or name.startswith("#"):
            continue
        if not SPARE_NAME.match(plain(name)) or TIE_NAME.match(plain(name)):
            raise Unreadable(f"{path} line {number}: '{line}' is not the name of a spare cell")
        if plain(name) not in used:
            used.append(plain(name))
    return used


class Spares:
    """Spare cells by cluster, type and use, and the misses of their flops' ties."""

    def __init__(self, netlist, used=()):
        self.netlist = netlist
        self.cells = {}
        self.ties = {}
        for name, cell in netlist.cells.items():
            if not name.startswith("spare_"):
                continue
            if TIE_NAME.match(name):
                if not TIE_CELL.match(cell):
                    raise Unreadable(f"{name} is a {cell}, not a tie cell")
                self.ties[name] = cell
            elif SPARE_NAME.match(name):
                self.cells[name] = cell
            else:
                raise Unreadable(f"instance {name} does not follow the spare naming spare_cNNN_KINDk")
        for name in used:
            if name not in netlist.cells:
                raise Unreadable(f"used spare {name} is not in {netlist.path}")
        self.used = set(used)
        self.flops = sorted(name for name, cell in self.cells.items() if SCAN_FLOP.match(cell))
        self.misses = []

        # Kind in the name against the cell
        for name, cell in sorted(self.cells.items()):
            kind = SPARE_NAME.match(name).group(2)
            if (kind == "flop") != bool(SCAN_FLOP.match(cell)):
                self.misses.append(f"{name} is a {cell}, which its name '{kind}' does not match")

        # Ties of the unused flops, signal nets on the used ones
        for name in self.flops:
            pins = netlist.pins[name]
            for pin in FLOP_PINS:
                if pin not in pins:
                    self.misses.append(f"{name} pin {pin} is missing from the netlist, so it is open")
                    continue
                net = pins[pin]
                levels = self.tie_levels(net)
                if name in self.used:
                    if net is None:
                        self.misses.append(f"{name} pin {pin} is open, though the flop is used")
                    elif levels:
                        self.misses.append(f"{name} pin {pin} is on tie net {net}, though the flop is used")
                elif net is None:
                    self.misses.append(f"{name} pin {pin} is open, not tied")
                elif not levels:
                    self.misses.append(f"{name} pin {pin} is on {net}, not a tie net")
                elif len(levels) > 1:
                    self.misses.append(f"{name} pin {pin} is on {net}, which both tie levels drive")
                elif levels != {"0"} and pin == "CLK":
                    self.misses.append(f"{name} pin CLK is on {net}, which is not tied low")

    def tie_levels(self, net):
        if net is None:
            return set()
        return self.netlist.tie_nets.get(self.netlist.driver_net(net), set())

    @property
    def used_flops(self):
        return [name for name in self.flops if name in self.used]

    @property
    def unused_flops(self):
        return [name for name in self.flops if name not in self.used]

    def by_type(self):
        table = collections.defaultdict(lambda: [0, 0])
        for name, cell in self.cells.items():
            table[cell][name in self.used] += 1
        for cell in self.ties.values():
            table[cell][0] += 1
        return table

    def clusters(self):
        return sorted({SPARE_NAME.match(name).group(1) for name in self.cells})

    def summary(self):
        return (f"{len(self.flops)} spare flops ({len(self.unused_flops)} unused, "
                f"{len(self.used_flops)} used)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--used-spares", type=pathlib.Path, help="spare instances that the ECO used, one a line")
    parser.add_argument("--top", default="oder_btq")
    arguments = parser.parse_args()
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
        used = read_used(arguments.used_spares) if arguments.used_spares else []
        spares = Spares(netlist, used)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"check_spares: cannot check: {error}")
        return 2

    print(f"check_spares: {arguments.netlist}: {len(spares.cells)} spare cells in {len(spares.clusters())} clusters, "
          f"{len(spares.ties)} tie cells")
    table = spares.by_type()
    if table:
        print(f"  {'cell':<28} {'unused':>6} {'used':>6}")
        for cell, (unused, used_count) in sorted(table.items()):
            print(f"  {cell:<28} {unused:>6} {used_count:>6}")
    for name in spares.flops:
        state = "used" if name in spares.used else "unused"
        print(f"check_spares: flop {name} {state}, " + " ".join(f"{pin}={netlist.pins[name].get(pin) or 'open'}" for pin in FLOP_PINS))
    for miss in spares.misses:
        print(f"check_spares: MISS {miss}")
    print(f"check_spares: {spares.summary()}")
    if spares.misses:
        print(f"check_spares: FAIL, {len(spares.misses)} misses")
        return 1
    print("check_spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
