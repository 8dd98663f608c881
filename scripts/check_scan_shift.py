#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a netlist in the simulator and checks each chain's length."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

from check_spares import SCAN_FLOP, Netlist, Spares, Unreadable, read_used

MARGIN_CYCLES = 48
KIT_MODELS = "platforms/asap7/verilog/stdcell"
FLAVOURS = ("L", "SL")


def read_ports(netlist):
    text = netlist.read_text()
    match = re.search(r"^module\s+oder_btq\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{netlist} has no module oder_btq")
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", match.group(2), re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    for needed in ("clk", "apb_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if needed not in ports:
            raise Unreadable(f"{netlist} has no port {needed}")
    return ports


def read_chains(path):
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    chains = {}
    for line in path.read_text().splitlines():
        match = re.match(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+)$", line)
        if match:
            chain, scan_in, scan_out, flops = (int(value) for value in match.groups())
            if scan_in != chain or scan_out != chain:
                raise Unreadable(f"{path}: chain {chain} joins scan_in[{scan_in}] to scan_out[{scan_out}]")
            chains[chain] = flops
        elif line.startswith("chain"):
            raise Unreadable(f"{path}: cannot read '{line}'")
    if not chains:
        raise Unreadable(f"{path} lists no chain")
    return chains


def write_bench(path, ports, width, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  logic clk = 1'b0;", "  logic apb_clk = 1'b0;"]
    connections = []
    for name, (direction, bits) in ports.items():
        vector = f"[{bits - 1}:0] " if bits > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name not in ("clk", "apb_clk"):
            value = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "apb_rst_n": "1'b1"}.get(name, "'0")
            lines.append(f"  logic {vector}{name} = {value};")
        connections.append(f"    .{name}({name})")
    lines.append("  logic [31:0] state [0:%d];" % (width - 1))
    lines.append("  integer cycle;")
    lines.append("  integer chain;")
    lines.append("")
    lines.append("  oder_btq dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // Both clocks in step at the shift period")
    lines.append("  always #5 clk = ~clk;")
    lines.append("  always #5 apb_clk = ~apb_clk;")
    lines.append("")
    lines.append("  // One pseudo-random bit stream a chain, applied at the falling edge, and the outputs")
    lines.append("  // sampled at the falling edge after each capturing edge")
    lines.append("  initial begin")
    lines.append("    for (chain = 0; chain < %d; chain = chain + 1) begin" % width)
    lines.append("      state[chain] = 32'h1234_5679 + chain * 32'h0101_0403;")
    lines.append("    end")
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append("      @(negedge clk);")
    lines.append("      if (cycle > 0) $display(\"OUT %0d %b\", cycle, scan_out);")
    lines.append("      for (chain = 0; chain < %d; chain = chain + 1) begin" % width)
    lines.append("        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};")
    lines.append("        scan_in[chain] = state[chain][0];")
    lines.append("      end")
    lines.append("      $display(\"IN %0d %b\", cycle, scan_in);")
    lines.append("    end")
    lines.append("    $display(\"SHIFT DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def kit_models(flow_home, work):
    folder = pathlib.Path(flow_home) / KIT_MODELS
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        raise Unreadable(f"no cell models under {folder}")
    files.append(folder / "empty.v")
    # The kit models RVT cells only. The other flavours share their function, so copies under their
    # names serve here.
    copies = []
    for flavour in FLAVOURS:
        for source in files:
            copy = work / f"{source.stem}_{flavour}.v"
            copy.write_text(source.read_text().replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            copies.append(copy)
    return files + copies


def analyse(output, width, chains):
    inputs = {}
    outputs = {}
    for line in output.splitlines():
        match = re.match(r"\s*(IN|OUT) (\d+) ([01xzXZ]+)\s*$", line)
        if match:
            kind, cycle, bits = match.groups()
            if len(bits) != width:
                raise Unreadable(f"simulator line '{line}' has {len(bits)} bits, not {width}")
            (inputs if kind == "IN" else outputs)[int(cycle)] = bits[::-1]
    if "SHIFT DONE" not in output or not inputs or not outputs:
        raise Unreadable("the simulation did not finish its shift")
    last = max(outputs)
    results = {}
    for chain, expected in sorted(chains.items()):
        found = None
        # Output line c follows the edge that captured input line c - 1, so an n-flop chain shows
        # input line c - n there, inverted n times.
        for length in range(1, last):
            polarity = length % 2
            window = range(length, last + 1)
            if all(outputs[cycle][chain] in "01" and int(outputs[cycle][chain]) == int(inputs[cycle - length][chain]) ^ polarity
                   for cycle in window):
                found = length
                break
        results[chain] = (expected, found)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--chains", type=pathlib.Path, required=True, help="chain list written by the stitching stage")
    parser.add_argument("--models", type=pathlib.Path, nargs="+", required=True, help="simulation models of the macros")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list given last")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--used-spares", type=pathlib.Path,
                        help="spare instances that the ECO used, one a line; their flops count with the chains")
    arguments = parser.parse_args()
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Unreadable("FLOW_HOME is not set, so the cell models cannot be found")
        if not arguments.netlist.exists():
            raise Unreadable(f"{arguments.netlist} is missing")
        ports = read_ports(arguments.netlist)
        netlist = Netlist(arguments.netlist)
        spares = Spares(netlist, read_used(arguments.used_spares) if arguments.used_spares else [])
        scan_flops = sum(1 for cell in netlist.cells.values() if SCAN_FLOP.match(cell))
        chained_flops = scan_flops - len(spares.unused_flops)
        print(f"check_scan_shift: {scan_flops} scan flops, {spares.summary()}")
        for name in spares.used_flops:
            print(f"check_scan_shift: used spare flop {name} counts with the chains")
        chains = read_chains(arguments.chains)
        width = ports["scan_in"][1]
        if sorted(chains) != list(range(width)):
            raise Unreadable(f"{arguments.chains} lists chains {sorted(chains)}, not 0 to {width - 1}")
        for model in arguments.models:
            if not model.exists():
                raise Unreadable(f"{model} is missing")
        arguments.work.mkdir(parents=True, exist_ok=True)
        bench = arguments.work / "scan_shift_tb.sv"
        cycles = max(chains.values()) + MARGIN_CYCLES
        write_bench(bench, ports, width, cycles)
        files = kit_models(flow_home, arguments.work) + [path.resolve() for path in arguments.models]
        files += [arguments.netlist.resolve(), bench.resolve()]
        file_list = arguments.work / "files.f"
        file_list.write_text("\n".join(str(path) for path in files) + "\n")
        command = shlex.split(arguments.simulator) + [str(file_list)]
        print("check_scan_shift: " + " ".join(command))
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"the simulation ran past {arguments.timeout} s")
        except OSError as error:
            raise Unreadable(f"the simulator did not start: {error}")
        (arguments.work / "simulation.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0:
            raise Unreadable(f"the simulator exited with {run.returncode}; see {arguments.work / 'simulation.log'}")
        results = analyse(run.stdout, width, chains)
    except (Unreadable, OSError, ValueError) as error:
        print(f"check_scan_shift: cannot check: {error}")
        return 2

    failures = 0
    for chain, (expected, found) in results.items():
        if found == expected:
            print(f"check_scan_shift: chain {chain}: {found} flops, shifts intact")
        else:
            failures += 1
            seen = "no stable shift" if found is None else f"{found} flops"
            print(f"check_scan_shift: MISS chain {chain}: {seen}, {expected} stitched")
    total = sum(expected for expected, _ in results.values())
    if total != chained_flops:
        failures += 1
        apart = f" apart from {len(spares.unused_flops)} unused spares" if spares.unused_flops else ""
        print(f"check_scan_shift: MISS chains hold {total} flops, the netlist {chained_flops}{apart}")
    for miss in spares.misses:
        failures += 1
        print(f"check_scan_shift: MISS {miss}")
    if failures:
        print(f"check_scan_shift: FAIL, {failures} misses")
        return 1
    print(f"check_scan_shift: PASS, {len(results)} chains, {total} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
