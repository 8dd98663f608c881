#!/usr/bin/env python3
"""Copies of a routed netlist for the spare checks: with spare clusters, with one spare flop's clock on a
signal net, or with one spare flop used at the end of a scan chain."""

import argparse
import pathlib
import re
import sys

CLUSTER = (
    ("tielo", "TIELOx1_ASAP7_75t_R", {"L": "lo"}),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", {"H": "hi"}),
    ("inv0", "INVx1_ASAP7_75t_R", {"A": "lo", "Y": None}),
    ("inv1", "INVx1_ASAP7_75t_R", {"A": "lo", "Y": None}),
    ("buf0", "BUFx2_ASAP7_75t_R", {"A": "lo", "Y": None}),
    ("buf1", "BUFx2_ASAP7_75t_R", {"A": "lo", "Y": None}),
    ("nand0", "NAND2x1_ASAP7_75t_R", {"A": "hi", "B": "hi", "Y": None}),
    ("nand1", "NAND2x1_ASAP7_75t_R", {"A": "hi", "B": "hi", "Y": None}),
    ("nor0", "NOR2x1_ASAP7_75t_R", {"A": "lo", "B": "lo", "Y": None}),
    ("nor1", "NOR2x1_ASAP7_75t_R", {"A": "lo", "B": "lo", "Y": None}),
    ("aoi0", "AOI22x1_ASAP7_75t_R", {"A1": "lo", "A2": "lo", "B1": "lo", "B2": "lo", "Y": None}),
    ("oai0", "OAI22x1_ASAP7_75t_R", {"A1": "hi", "A2": "hi", "B1": "hi", "B2": "hi", "Y": None}),
    ("xor0", "XOR2x1_ASAP7_75t_R", {"A": "lo", "B": "lo", "Y": None}),
    ("flop0", "SDFHx1_ASAP7_75t_R", {"CLK": "lo", "D": "lo", "SI": "lo", "SE": "lo", "QN": None}),
)


def instance_span(text, name):
    escaped = re.escape(name)
    match = re.search(rf"^\s*\S+\s+(?:\\{escaped}\s|{escaped}\b)\s*\(.*?\);[ \t]*\n", text, re.M | re.S)
    if not match:
        sys.exit(f"spare_netlist: no instance {name}")
    return match


def pin_net(statement, pin):
    match = re.search(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", statement)
    if not match:
        sys.exit(f"spare_netlist: no pin {pin} in '{statement.strip()[:80]}'")
    return match.group(1).strip()


def set_pin(statement, pin, net):
    return re.sub(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda _: f".{pin}({net})", statement, count=1)


def replace_instance(text, name, pins):
    match = instance_span(text, name)
    statement = match.group(0)
    for pin, net in pins.items():
        statement = set_pin(statement, pin, net)
    return text[:match.start()] + statement + text[match.end():]


def add_before_end(text, lines):
    end = text.rfind("endmodule")
    if end < 0:
        sys.exit("spare_netlist: no endmodule")
    return text[:end] + "\n".join(lines) + "\n" + text[end:]


def add_clusters(text, count):
    wires = []
    instances = []
    for number in range(1, count + 1):
        prefix = f"spare_c{number:03d}"
        wires += [f" wire {prefix}_tie_lo;", f" wire {prefix}_tie_hi;"]
        for kind, cell, pins in CLUSTER:
            connections = []
            for pin, level in pins.items():
                connections.append(f".{pin}({prefix}_tie_{level})" if level else f".{pin}()")
            instances.append(f" {cell} {prefix}_{kind} (" + ",\n    ".join(connections) + ");")
    return add_before_end(text, wires + instances)


def first_flop_clock(text):
    for match in re.finditer(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if not match.group(1).startswith("spare_"):
            return pin_net(match.group(2), "CLK")
    sys.exit("spare_netlist: no scan flop outside the spares")


def clock_on_signal(text, flop, net):
    net = net or first_flop_clock(text)
    return replace_instance(text, flop, {"CLK": net}), net


def chain_blocks(lines):
    blocks = {}
    current = None
    for index, line in enumerate(lines):
        match = re.match(r"chain (\d+) .* flops (\d+)$", line)
        if match:
            current = int(match.group(1))
            blocks[current] = [index, index + 1]
        elif current is not None and line.startswith("  "):
            blocks[current][1] = index + 1
    return blocks


def use_at_chain_end(text, chains_text, flop, chain):
    lines = chains_text.splitlines()
    blocks = chain_blocks(lines)
    if chain not in blocks:
        sys.exit(f"spare_netlist: the chains list has no chain {chain}")
    start, end = blocks[chain]
    flop_lines = [line for line in lines[start + 1:end] if line.startswith("  flop ")]
    if not flop_lines:
        sys.exit(f"spare_netlist: chain {chain} names no flop")
    last = flop_lines[-1].split()[1].replace("\\[", "[").replace("\\]", "]")
    last_statement = instance_span(text, last).group(0)

    # The output buffer of scan_out[chain] takes the spare's QN, and the spare's scan input the net
    # that the buffer had
    output = re.search(rf"^\s*\S+\s+(\\\S+\s|\w+)\s*\([^;]*\.Y\(scan_out\[{chain}\]\)[^;]*\);", text, re.M)
    if not output:
        sys.exit(f"spare_netlist: no cell drives scan_out[{chain}]")
    buffer_name = output.group(1).strip().lstrip("\\")
    tail_net = pin_net(output.group(0), "A")
    stitched = f"{flop}_qn"
    text = replace_instance(text, buffer_name, {"A": stitched})
    text = replace_instance(text, flop, {"CLK": pin_net(last_statement, "CLK"), "D": pin_net(last_statement, "D"),
                                         "SE": pin_net(last_statement, "SE"), "SI": tail_net, "QN": stitched})
    text = add_before_end(text, [f" wire {stitched};"])

    count = int(re.search(r"flops (\d+)$", lines[start]).group(1))
    lines[start] = re.sub(r"flops \d+$", f"flops {count + 1}", lines[start])
    clock_name = flop_lines[-1].split()[2] if len(flop_lines[-1].split()) > 2 else "clk"
    lines.insert(end, f"  flop {flop} {clock_name}")
    return text, "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("clusters", "clock-on-signal", "used"))
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--clusters", type=int, default=3)
    parser.add_argument("--flop", default="spare_c002_flop0")
    parser.add_argument("--net", help="signal net for the clock pin, by default the first scan flop's clock net")
    parser.add_argument("--chain", type=int, default=15)
    parser.add_argument("--chains", type=pathlib.Path, help="chains list to extend (mode used)")
    parser.add_argument("--chains-out", type=pathlib.Path)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    if arguments.mode == "clusters":
        # A netlist whose layout placed spares already is copied as it is
        present = len(re.findall(r"^\s*\S+\s+spare_c\d+_\w+\s*\(", text, re.M))
        if present:
            print(f"spare_netlist: {present} spare cells present, netlist copied unchanged")
        else:
            text = add_clusters(text, arguments.clusters)
            print(f"spare_netlist: {arguments.clusters} clusters of {len(CLUSTER)} cells added")
    elif arguments.mode == "clock-on-signal":
        text, net = clock_on_signal(text, arguments.flop, arguments.net)
        print(f"spare_netlist: {arguments.flop} pin CLK moved to {net}")
    else:
        if not arguments.chains or not arguments.chains_out:
            sys.exit("spare_netlist: mode used needs --chains and --chains-out")
        text, chains_text = use_at_chain_end(text, arguments.chains.read_text(), arguments.flop, arguments.chain)
        arguments.chains_out.parent.mkdir(parents=True, exist_ok=True)
        arguments.chains_out.write_text(chains_text)
        print(f"spare_netlist: {arguments.flop} stitched at the end of chain {arguments.chain}")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
