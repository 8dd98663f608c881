#!/usr/bin/env python3
"""Logical patch of a functional ECO: the cells of a new netlist that the routed netlist lacks."""

# The routed netlist (B0) and the new synthesis netlist (C0) are simulated on the same random values
# of every register, macro output and input port. Sinks (register, clock-gate and macro inputs, output
# ports) whose values differ take a copy of the C0 logic that feeds them, down to the C0 nets that
# equal B0 nets, and B0 cells left without a load are removed. The equivalence proof of the patched
# netlist decides whether the value matching was right; the sinks that it finds changed come back
# through --changed.

import argparse
import fnmatch
import gzip
import hashlib
import pathlib
import random
import re
import sys

SEQUENTIAL_KINDS = ("ff", "latch", "statetable")
# Patterns a net: a difference that shows once in 2,000 patterns is still seen 16 times
PATTERNS = 1 << 15
# A signature with fewer ones or zeros than this says too little to be matched
MIN_INFORMATION = 24
# Inputs that the functional comparison leaves out: clocks, and the scan pins that layout added
SCAN_AND_CLOCK_PINS = ("CLK", "clk", "SE", "SI")


class Unreadable(Exception):
    pass


# Liberty

def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            sequential = any(re.search(rf"^\s*{kind}\s*\(", body, re.M) for kind in SEQUENTIAL_KINDS) \
                or "clock_gating_integrated_cell" in body
            pins = {}
            for pin in re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body, re.M):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body)
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", pin_body, re.M)
                nested = re.search(r"^\s*pin\s*\(", pin_body, re.M)
                if function and nested and function.start() > nested.start():
                    function = None
                pins[pin.group(2)] = (direction.group(1) if direction else "input", function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text, inputs):
    """Liberty boolean function to a Python expression on the values of input pins."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&|+^']", text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        raise Unreadable(f"cannot read function '{text}'")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        terms = [xor_term()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_term())
        return "(" + " | ".join(terms) + ")"

    def xor_term():
        terms = [and_term()]
        while peek() == "^":
            take()
            terms.append(and_term())
        return "(" + " ^ ".join(terms) + ")"

    def and_term():
        factors = [unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(unary())
        return "(" + " & ".join(factors) + ")"

    def unary():
        if peek() == "!":
            take()
            return f"(MASK ^ {unary()})"
        value = atom()
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def atom():
        token = take()
        if token == "(":
            value = expression()
            if take() != ")":
                raise Unreadable(f"unbalanced brackets in '{text}'")
            return value
        if token == "1":
            return "MASK"
        if token == "0":
            return "0"
        if token in inputs:
            return f"v[{token!r}]"
        raise Unreadable(f"unknown name {token} in '{text}'")

    result = expression()
    if position[0] != len(tokens):
        raise Unreadable(f"cannot read function '{text}'")
    return result


# Verilog netlists

def net_name(text):
    """A Verilog name as the layout database writes it: brackets inside an escaped name get a backslash."""
    text = text.strip()
    if text.startswith("\\"):
        name = text[1:].split()[0]
        rest = text[1:][len(name):].strip()
        return name.replace("[", "\\[").replace("]", "\\]") + rest.replace(" ", "")
    return text.replace(" ", "")


def split_concatenation(text):
    text = text.strip()
    if text.startswith("{"):
        return [part for part in (net_name(piece) for piece in split_top(text[1:-1])) if part]
    return [net_name(text)]


def split_top(text):
    pieces, depth, current = [], 0, []
    for character in text:
        if character == "," and depth == 0:
            pieces.append("".join(current))
            current = []
            continue
        if character in "({[":
            depth += 1
        elif character in ")}]":
            depth -= 1
        current.append(character)
    pieces.append("".join(current))
    return pieces


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.instances = {}
        text = pathlib.Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.S)
        if not body:
            raise Unreadable(f"{path}: no module")
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output"):
                match = re.match(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                for name in match.group(4).split(","):
                    name = net_name(name)
                    if match.group(2) is None:
                        self.ports[name] = keyword
                    else:
                        high, low = int(match.group(2)), int(match.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = keyword
                continue
            if keyword in ("wire", "assign", "supply0", "supply1"):
                if keyword == "assign":
                    raise Unreadable(f"{path}: assign statements are not read: {statement[:80]}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise Unreadable(f"{path}: cannot read '{statement[:80]}'")
            master, instance, connections = match.groups()
            instance = net_name(instance)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections, re.S):
                nets = split_concatenation(expression) if expression.strip() else []
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    width = len(nets)
                    for position, net in enumerate(nets):
                        pins[f"{pin}[{width - 1 - position}]"] = net
            if master not in cells and pins:
                raise Unreadable(f"{path}: cell {master} of {instance} is in no library read")
            self.instances[instance] = (master, pins)


def base_pin(pin):
    return pin.split("[")[0]


def classify(netlist, cells):
    """Drivers and loads of every net."""
    driver, loads = {}, {}
    for name, direction in netlist.ports.items():
        if direction == "input":
            driver[name] = ("port", name)
        else:
            loads.setdefault(name, []).append(("port", name))
    for instance, (master, pins) in netlist.instances.items():
        if not pins:
            continue
        cell = cells[master]
        for pin, net in pins.items():
            direction, _ = cell["pins"].get(base_pin(pin), ("input", None))
            if direction == "output":
                if net in driver:
                    raise Unreadable(f"{netlist.path}: net {net} has two drivers")
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    return driver, loads


def source_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(PATTERNS)


def simulate(netlist, cells, driver, compiled):
    """Values of every net, from registers, macros, ports and tie cells."""
    mask = (1 << PATTERNS) - 1
    values = {}
    pending = {}
    order = []
    for net, (instance, pin) in driver.items():
        if instance == "port":
            values[net] = source_value("port:" + net)
            continue
        master, pins = netlist.instances[instance]
        cell = cells[master]
        if cell["sequential"] or master.startswith("fake"):
            values[net] = source_value(f"state:{instance}:{pin}")
            if cell["sequential"] and cell["pins"][base_pin(pin)][1] in ("IQN", "IQNN", "!IQ"):
                values[net] = source_value(f"state:{instance}")
            elif cell["sequential"] and cell["pins"][base_pin(pin)][1] in ("IQ",):
                values[net] = mask ^ source_value(f"state:{instance}")
    # Combinational cells in order
    waiting = {}
    ready = []
    for instance, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if not pins or cell is None or cell["sequential"] or master.startswith("fake"):
            continue
        inputs = [net for pin, net in pins.items() if cell["pins"][base_pin(pin)][0] != "output"]
        # unique inputs in pin order: a set's order would follow Python's string hashing, which
        # changes from run to run, and with it the order of evaluation and of nets of equal value
        unique = list(dict.fromkeys(inputs))
        missing = sum(1 for net in unique if net not in values)
        if missing == 0:
            ready.append(instance)
        else:
            pending[instance] = missing
            for net in unique:
                if net not in values:
                    waiting.setdefault(net, []).append(instance)
    while ready:
        instance = ready.pop()
        order.append(instance)
        master, pins = netlist.instances[instance]
        cell = cells[master]
        local = {base_pin(pin): values[net] for pin, net in pins.items() if cell["pins"][base_pin(pin)][0] != "output"}
        for pin, net in pins.items():
            direction, function = cell["pins"][base_pin(pin)]
            if direction != "output":
                continue
            if function is None:
                raise Unreadable(f"{master}/{pin} has no function")
            values[net] = eval(compiled[(master, pin)], {"MASK": mask}, {"v": local})
            for load in waiting.pop(net, []):
                pending[load] -= 1
                if pending[load] == 0:
                    del pending[load]
                    ready.append(load)
    if pending:
        example = next(iter(pending))
        raise Unreadable(f"{netlist.path}: {len(pending)} cells never evaluated (a loop or an undriven net), such as {example}")
    return values, order


def compile_cells(cells, netlists):
    compiled = {}
    for netlist in netlists:
        for instance, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if not pins or cell is None or cell["sequential"] or master.startswith("fake"):
                continue
            inputs = [name for name, (direction, _) in cell["pins"].items() if direction != "output"]
            for pin in pins:
                direction, function = cell["pins"][base_pin(pin)]
                if direction == "output" and (master, pin) not in compiled:
                    if function is None:
                        raise Unreadable(f"{master}/{pin} has no function")
                    compiled[(master, pin)] = compile(compile_function(function, inputs), f"{master}/{pin}", "eval")
    return compiled


def informative(value):
    ones = bin(value).count("1")
    return min(ones, PATTERNS - ones) >= MIN_INFORMATION


def tcl_word(text):
    if any(character in text for character in "{}\n"):
        raise Unreadable(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_patch(patch):
    lines = ["# Generated by scripts/eco_patch.py: the logical patch of the C0 ECO", "set eco_cells {"]
    for cell in patch["cells"]:
        pins = " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in cell["pins"].items() if net is not None)
        lines.append(f"  {{{tcl_word(cell['name'])} {tcl_word(cell['master'])} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_nets {" + " ".join(tcl_word(net) for net in patch["nets"]) + "}")
    lines.append("set eco_moves {")
    for move in patch["moves"]:
        lines.append(f"  {{{tcl_word(move['instance'])} {tcl_word(move['pin'])} {tcl_word(move['net'])} {tcl_word(move['old'])}}}")
    lines.append("}")
    lines.append("set eco_removed {")
    for name in patch["removed"]:
        lines.append(f"  {tcl_word(name)}")
    lines.append("}")
    lines.append("set eco_registers {" + " ".join(tcl_word(name) for name in patch["registers"]) + "}")
    lines.append("set eco_clock_leaves {")
    for name, nets in patch["leaves"].items():
        lines.append(f"  {tcl_word(name)} {{{' '.join(tcl_word(net) for net in nets)}}}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="netlist of the routed database (B0)")
    parser.add_argument("new", help="synthesis netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of every cell used")
    parser.add_argument("--patch", required=True, help="the patch as Tcl lists, for the layout script")
    parser.add_argument("--report", required=True, help="text report of the patch")
    parser.add_argument("--prefix", default="eco_c0_", help="name prefix of new cells and nets")
    parser.add_argument("--changed", help="sinks (INSTANCE/PIN, one a line) that the equivalence checker found changed")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output ports that layout drives otherwise, such as scan outputs (glob)")
    arguments = parser.parse_args()

    try:
        cells = liberty_cells(arguments.lib)
        routed = Netlist(arguments.routed, cells)
        new = Netlist(arguments.new, cells)
        compiled = compile_cells(cells, [routed, new])
        routed_driver, routed_loads = classify(routed, cells)
        new_driver, new_loads = classify(new, cells)
        routed_values, routed_order = simulate(routed, cells, routed_driver, compiled)
        new_values, new_order = simulate(new, cells, new_driver, compiled)
    except (Unreadable, OSError, KeyError) as error:
        print(f"eco_patch: {error}")
        return 1
    mask = (1 << PATTERNS) - 1
    report = []
    serial = [0]

    def fresh(kind):
        serial[0] += 1
        return f"{arguments.prefix}{kind}{serial[0]}"

    buffer_like = set()
    for master, cell in cells.items():
        outputs = [function for direction, function in cell["pins"].values() if direction == "output"]
        if len(outputs) == 1 and outputs[0] in ("A",):
            buffer_like.add(master)

    def index_values(netlist, driver, values, unexercised_nets):
        """Nets by value, preferring one that a buffer does not drive, then the first by name; clock
        nets, nets whose values say too little and nets that they feed are left out."""
        clock_nets = set()
        for instance, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell and cell["sequential"]:
                for pin, net in pins.items():
                    if pin in ("CLK", "GCLK"):
                        clock_nets.add(net)
        index = {}
        for net, value in values.items():
            if net in clock_nets or net in unexercised_nets or not informative(value) or net not in driver:
                continue
            key = hash(value)
            instance = driver[net][0]
            is_buffer = instance != "port" and netlist.instances[instance][0] in buffer_like
            if key not in index or (is_buffer, net) < (index[key][1], index[key][0]):
                index[key] = (net, is_buffer)
        return index

    new_register_outputs = {}
    for instance, (master, pins) in new.instances.items():
        if pins and cells[master]["sequential"] and instance not in routed.instances:
            for pin, net in pins.items():
                if cells[master]["pins"][base_pin(pin)][0] == "output":
                    new_register_outputs[net] = instance

    # Nets that a start net or a net marked by the test reaches through logic, in the netlist's order.
    # Tie cells start nothing.
    def reached(netlist, order, starts, marked):
        result = set(starts)
        for instance in order:
            master, pins = netlist.instances[instance]
            if master.startswith(("TIEHI", "TIELO")):
                continue
            cell = cells[master]
            inputs = [net for pin, net in pins.items() if cell["pins"][base_pin(pin)][0] != "output"]
            fed = any(input_net in result for input_net in inputs)
            for pin, net in pins.items():
                if cell["pins"][base_pin(pin)][0] == "output" and (fed or marked(net)):
                    result.add(net)
        return result

    # Routed nets fed by a term that the patterns never or seldom exercise, such as a wide address
    # decode that stays 0 on every pattern. Such a net can agree with a new net on every pattern and
    # still differ from it, so it is never a match, as a tainted new net is never matched.
    unexercised = reached(routed, routed_order, (), lambda net: not informative(routed_values[net]))

    # Routed nets by value
    by_value = index_values(routed, routed_driver, routed_values, unexercised)
    constants = {}
    for net, (instance, pin) in routed_driver.items():
        if instance != "port" and routed.instances[instance][0].startswith(("TIEHI", "TIELO")):
            constants[routed_values[net]] = net

    def routed_match(value):
        entry = by_value.get(hash(value))
        if entry and routed_values[entry[0]] == value:
            return entry[0], False
        entry = by_value.get(hash(mask ^ value))
        if entry and routed_values[entry[0]] == mask ^ value:
            return entry[0], True
        if value in constants:
            return constants[value], False
        return None, False

    # Tainted nets of the new netlist: those that no routed net matches, and every net that they reach
    # through logic. A tainted net may agree with a routed net on every pattern and still differ where
    # the patterns seldom go (a new address decode, say), so it is never taken from the routed netlist.
    tainted = reached(new, new_order, new_register_outputs,
                      lambda net: not informative(new_values[net]) or routed_match(new_values[net])[0] is None)

    # Sinks of the new netlist and their routed counterparts
    def sinks(netlist, driver, loads):
        result = {}
        for net, users in loads.items():
            for instance, pin in users:
                if instance == "port":
                    if not any(fnmatch.fnmatchcase(pin, pattern) for pattern in arguments.ignore_port):
                        result[("port", pin)] = net
                    continue
                master = netlist.instances[instance][0]
                cell = cells[master]
                if base_pin(pin) in SCAN_AND_CLOCK_PINS:
                    continue
                if cell["sequential"] or master.startswith("fake"):
                    result[(instance, pin)] = net
        return result

    new_sinks = sinks(new, new_driver, new_loads)
    routed_sinks = sinks(routed, routed_driver, routed_loads)
    changed, added_sinks, missing = [], [], []
    for key, net in sorted(new_sinks.items()):
        if key not in routed_sinks:
            added_sinks.append(key)
            continue
        if routed_values[routed_sinks[key]] != new_values[net]:
            changed.append(key)
    for key in routed_sinks:
        if key in new_sinks:
            continue
        # scan lockup latches exist only in the layout
        if key[0] != "port" and key[0] not in new.instances and routed.instances[key[0]][0].startswith("DLL"):
            continue
        missing.append(key)
    # Sinks that the equivalence checker found changed, where the patterns did not
    for line in (pathlib.Path(arguments.changed).read_text().splitlines() if arguments.changed else []):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        instance, _, pin = line.rpartition("/")
        key = (net_name("\\" + instance + " ") if "[" in instance else instance, pin)
        if key not in new_sinks or key not in routed_sinks:
            print(f"eco_patch: changed sink {line} is not a sink of both netlists")
            return 1
        if key not in changed:
            changed.append(key)
        report.append(f"  changed by the equivalence checker: {key[0]}/{key[1]}")
    # in name order, since the checker lists its points in an order of its own, and the order of the
    # copy sets the names of the new cells and, through them, what repair does
    changed.sort()
    report.append(f"sinks: {len(new_sinks)} in the new netlist, {len(changed)} changed, {len(added_sinks)} new, "
                  f"{len(missing)} routed sinks without a counterpart")
    for key in missing:
        report.append(f"  routed sink without counterpart: {key[0]}/{key[1]}")
    if missing:
        print("\n".join(report))
        print("eco_patch: the new netlist lacks routed registers or macros, which this patch cannot remove")
        return 1

    # Copy the new logic, from each changed or new sink back to matched nets
    made = {}          # new net -> routed net name (existing or new)
    new_cells = []     # (name, master, {pin: net})
    new_nets = []

    def materialize(net):
        if net in made:
            return made[net]
        value = new_values[net]
        instance, pin = new_driver[net]
        match, inverted = (None, False)
        if instance == "port":
            # an input port is read behind its port buffer in the routed netlist, as every port must be
            match = net
            for load_instance, _ in routed_loads.get(net, []):
                if load_instance != "port" and routed.instances[load_instance][0] in buffer_like:
                    load_master, load_pins = routed.instances[load_instance]
                    match = [other for other_pin, other in load_pins.items()
                             if cells[load_master]["pins"][base_pin(other_pin)][0] == "output"][0]
                    break
        elif new.instances[instance][0].startswith(("TIEHI", "TIELO")):
            match = constants.get(value)
        elif not new.instances[instance][0].startswith("fake") and not cells[new.instances[instance][0]]["sequential"]:
            if net not in tainted:
                match, inverted = routed_match(value)
        elif instance in routed.instances:
            # a register or macro that the routed netlist has, under the same name and pin
            routed_pin_net = routed.instances[instance][1].get(pin)
            if routed_pin_net is None:
                # the routed register has QN where the new one may name it otherwise
                raise Unreadable(f"{instance}/{pin} has no routed counterpart")
            match = routed_pin_net
        if match is not None and not inverted:
            made[net] = match
            return match
        if match is not None and inverted:
            output = fresh("net")
            new_nets.append(output)
            new_cells.append((fresh("inv"), "INVx1_ASAP7_75t_R", {"A": match, "Y": output}))
            made[net] = output
            return output
        master, pins = new.instances[instance]
        # buffers of synthesis are not copied: the new logic drives their loads, and repair buffers it
        if master in buffer_like:
            made[net] = materialize(pins["A"])
            return made[net]
        output = fresh("net")
        new_nets.append(output)
        made[net] = output
        connections = {}
        for cell_pin, cell_net in pins.items():
            direction = cells[master]["pins"][base_pin(cell_pin)][0]
            if direction == "output":
                connections[cell_pin] = output if cell_net == net else None
            elif cells[master]["sequential"] and cell_pin == "CLK":
                connections[cell_pin] = "@clock"
            else:
                connections[cell_pin] = materialize(cell_net)
        if cells[master]["sequential"]:
            name = instance
        else:
            name = fresh("cell")
        new_cells.append((name, master, connections))
        return output

    rewired = []
    try:
        for key in changed:
            rewired.append((key, materialize(new_sinks[key])))
        for key in added_sinks:
            if key[0] == "port":
                raise Unreadable(f"output port {key[1]} is new")
            # a new register: copying it, from its output, copies its input logic too
            instance, pin = key
            if instance not in routed.instances:
                for output_pin, output_net in new.instances[instance][1].items():
                    if cells[new.instances[instance][0]]["pins"][base_pin(output_pin)][0] == "output":
                        materialize(output_net)
                        break
    except Unreadable as error:
        print(f"eco_patch: {error}")
        return 1

    # Copied cells have one output, which is all that the copy handles
    for name, master, connections in new_cells:
        outputs = [pin for pin in connections if cells[master]["pins"][base_pin(pin)][0] == "output"]
        if len(outputs) > 1:
            print(f"eco_patch: copied cell {name} ({master}) has {len(outputs)} outputs, which this script does not copy")
            return 1

    # Routed sink pins moved onto the new nets. A sink behind buffers that drive only it is moved at
    # the buffers' input, so that the hold buffers in front of it stay.
    moves = []
    for (instance, pin), net in rewired:
        if instance == "port":
            routed_net = routed_sinks[(instance, pin)]
            moves.append({"instance": "", "pin": pin, "net": net, "old": routed_net})
            continue
        routed_net = routed.instances[instance][1][pin]
        at_instance, at_pin = instance, pin
        while True:
            driver_instance, driver_pin = routed_driver[routed_net]
            if driver_instance == "port":
                break
            master, pins = routed.instances[driver_instance]
            if master not in buffer_like or len(routed_loads.get(routed_net, [])) != 1:
                break
            at_instance, at_pin = driver_instance, "A"
            routed_net = pins["A"]
        moves.append({"instance": at_instance, "pin": at_pin, "net": net, "old": routed_net})

    # Routed cells left without a load, found again after each removal
    users = {net: set(f"{instance}/{pin}" for instance, pin in loads_) for net, loads_ in routed_loads.items()}
    for move in moves:
        pin_name = f"{move['instance']}/{move['pin']}" if move["instance"] else f"port/{move['pin']}"
        users.setdefault(move["old"], set()).discard(pin_name)
        users.setdefault(move["net"], set()).add(pin_name)
    for name, master, connections in new_cells:
        for pin, net in connections.items():
            if net is not None and net != "@clock" and cells[master]["pins"][base_pin(pin)][0] != "output":
                users.setdefault(net, set()).add(f"{name}/{pin}")
    removed = []
    candidates = [move["old"] for move in moves]
    while candidates:
        net = candidates.pop()
        if users.get(net):
            continue
        instance, pin = routed_driver.get(net, ("port", net))
        if instance == "port" or instance in removed:
            continue
        master, pins = routed.instances[instance]
        cell = cells[master]
        if cell["sequential"] or master.startswith(("fake", "TIE")):
            continue
        outputs = [n for p, n in pins.items() if cell["pins"][base_pin(p)][0] == "output"]
        if any(users.get(n) for n in outputs):
            continue
        removed.append(instance)
        for input_pin, input_net in pins.items():
            if cell["pins"][base_pin(input_pin)][0] != "output":
                users[input_net].discard(f"{instance}/{input_pin}")
                candidates.append(input_net)

    # The clock leaves of each new register: the routed clock nets of the registers that share its
    # clock net in the new netlist
    leaves = {}
    for name, master, connections in new_cells:
        if not cells[master]["sequential"]:
            continue
        original = new.instances[name][1].get("CLK")
        nets = set()
        for instance, pin in new_loads.get(original, []):
            if pin == "CLK" and instance in routed.instances and routed.instances[instance][1].get("CLK"):
                nets.add(routed.instances[instance][1]["CLK"])
        if not nets:
            print(f"eco_patch: no routed register shares the clock of {name}")
            return 1
        leaves[name] = sorted(nets)

    patch = {
        "leaves": leaves,
        "cells": [{"name": name, "master": master, "pins": connections} for name, master, connections in new_cells],
        "nets": new_nets,
        "moves": moves,
        "removed": sorted(removed),
        "registers": [name for name, master, _ in new_cells if cells[master]["sequential"]],
    }
    pathlib.Path(arguments.patch).write_text(tcl_patch(patch))

    report.append(f"new cells: {len(new_cells)} ({len(patch['registers'])} registers), new nets: {len(new_nets)}")
    report.append(f"sink pins moved: {len(moves)}, routed cells removed: {len(removed)}")
    counts = {}
    for _, master, _ in new_cells:
        counts[master] = counts.get(master, 0) + 1
    report.append("new cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))
    report.append("changed sinks:")
    for key in changed:
        report.append(f"  {key[0]}/{key[1]}")
    report.append("new registers: " + " ".join(patch["registers"]))
    pathlib.Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
