#!/usr/bin/env python3
"""Counts, on one bench run in the simulator, the rising edges of every SRAM macro clock pin with its port enabled."""

import argparse
import csv
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PROBE = ROOT / "tests/cases/macro_duty_probe.sv"
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# The block's 24 macro clock pins, by macro and pin, in the order of the tables
GROUPS = [
    ("fakeram_256x64", "clk", "tagged banks", 14),
    ("fakeram7_128x64", "clk", "base banks", 2),
    ("fakeregfile_128x64", "wclk", "queue write clocks", 4),
    ("fakeregfile_128x64", "rclk", "queue read clocks", 4),
]
DUTY_LINE = re.compile(r"DUTY (\S+) (\w+) (\w+) (\d+) (\d+) (\d+)$")


class Unreadable(Exception):
    pass


def read_design(path, sources):
    try:
        design = json.loads(path.read_text())
        files = list(design["files"])
        bench = design["bench"]
        bench_files = list(bench["files"])
        includes = list(design.get("inc", [])) + list(bench.get("inc", []))
        period_ns = float(design["clocks"][0]["period_ns"])
        top = bench["top"]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise Unreadable(f"{path} cannot be read: {error}")

    if sources:
        folders = {str(pathlib.PurePosixPath(name).parent.parent) for name in files
                   if pathlib.PurePosixPath(name).parent.name == "rtl"}
        if len(folders) != 1 or folders == {"."}:
            raise Unreadable(f"{path} keeps its RTL in no folder of its own, so --sources cannot replace it")
        folder = folders.pop()

        def moved(name):
            if name == folder or name.startswith(folder + "/"):
                return str(sources) + name[len(folder):]
            return name

        files = [moved(name) for name in files]
        bench_files = [moved(name) for name in bench_files]
        includes = [moved(name) for name in includes]
    return top, sorted(files), bench_files, includes, period_ns


def run_simulation(arguments, work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Unreadable("FLOW_HOME is not set, so the clock gate cell model cannot be found")
    top, files, bench_files, includes, period_ns = read_design(arguments.design, arguments.sources)
    models = sorted((ROOT / "sim/models").glob("*.v"))
    inputs = [pathlib.Path(flow_home) / CELL_MODEL, PROBE] + models
    inputs += [ROOT / name for name in files + bench_files]
    for path in inputs:
        if not path.is_file():
            raise Unreadable(f"missing source: {path}")
    for name in includes:
        if not (ROOT / name).is_dir():
            raise Unreadable(f"missing include folder: {ROOT / name}")

    # The simulator looks an include up in its working folder first, so it runs in the work folder
    # on absolute paths, as the bench script does for descriptions with include folders.
    command = shlex.split(arguments.simulator)
    for name in includes:
        command += ["-I", str(ROOT / name)]
    command += ["-v", str(pathlib.Path(flow_home) / CELL_MODEL)]
    command += [str(path) for path in models]
    command += [str(ROOT / name) for name in files + bench_files]
    command += [str(PROBE)]
    command += shlex.split(arguments.run) + [f"+period_ns={period_ns:g}"]
    (work / "command.txt").write_text(" ".join(shlex.quote(word) for word in command) + "\n")
    print("macro_duty: " + " ".join(command[:3]) + f" ... {arguments.run} (top {top}, {len(files)} design files)")

    try:
        run = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"the simulation ran past {arguments.timeout} s")
    except OSError as error:
        raise Unreadable(f"the simulator did not start: {error}")
    log = work / "simulation.log"
    # The simulator's own messages go first, so that the bench's verdict stays the last line
    log.write_text(run.stderr + run.stdout + f"EXIT {run.returncode}\n")
    return log


def read_log(log):
    if not log.is_file():
        raise Unreadable(f"{log} is missing")
    lines = log.read_text().splitlines()

    # Verdict: the bench's own last line, before the probe's counts and the simulator's closing lines
    if not lines or not re.match(r"EXIT -?\d+$", lines[-1]):
        raise Unreadable(f"{log} does not end with the simulator's exit status")
    status = int(lines.pop().split()[1])
    verdicts = [line.strip() for line in lines
                if line.strip() and not line.startswith("DUTY") and not line.startswith("- ")]
    last = verdicts[-1] if verdicts else "(nothing)"
    if status != 0:
        raise Unreadable(f"the simulator exited with {status}, last line: {last} (see {log})")
    if any(line.strip() == "BENCH FAIL" for line in lines) or last != "BENCH PASS":
        raise Unreadable(f"the run does not end with BENCH PASS, last line: {last} (see {log})")

    counts = []
    for line in lines:
        if not line.startswith("DUTY"):
            continue
        match = DUTY_LINE.match(line.strip())
        if not match:
            raise Unreadable(f"cannot read the count '{line.strip()}'")
        path, macro, pin, edges, enabled, unknown = match.groups()
        counts.append((path, macro, pin, int(edges), int(enabled), int(unknown)))
    cycles = None
    for line in lines:
        match = re.match(r"FIGURE cycles (\d+)$", line.strip())
        if match:
            cycles = int(match.group(1))
    return counts, cycles


def pin_table(counts):
    cores = [count for count in counts if count[0].endswith(".u_duty_core")]
    if len(cores) != 1:
        raise Unreadable(f"{len(cores)} counts of the block's clock, not one")
    dut = cores[0][0][:-len(".u_duty_core")]
    clock_edges = cores[0][3]
    if clock_edges == 0:
        raise Unreadable("the block's clock has no rising edge")

    pins = {}
    known = {(macro, pin): label for macro, pin, label, _ in GROUPS}
    for path, macro, pin, edges, enabled, unknown in counts:
        if path.endswith(".u_duty_core"):
            continue
        suffix = f".u_duty_{pin}"
        if (macro, pin) not in known or not path.startswith(dut + ".") or not path.endswith(suffix):
            raise Unreadable(f"count of {path} ({macro} {pin}) is not one of the macro clock pins")
        name = path[len(dut) + 1:-len(suffix)] + "." + pin
        if name in pins:
            raise Unreadable(f"{name} is counted twice")
        if edges > clock_edges:
            raise Unreadable(f"{name} has {edges} rising edges, more than the block's clock ({clock_edges})")
        pins[name] = {"macro": macro, "pin": pin, "group": known[(macro, pin)], "enabled": enabled,
                      "edges": clock_edges, "pin_edges": edges, "unknown": unknown}

    for macro, pin, label, expected in GROUPS:
        found = sum(1 for entry in pins.values() if entry["macro"] == macro and entry["pin"] == pin)
        if found != expected:
            raise Unreadable(f"{found} {label} ({macro} {pin}) counted, not {expected}")
    return pins, clock_edges


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def write_outputs(pins, clock_edges, cycles, csv_path, table_path):
    order = {label: index for index, (_, _, label, _) in enumerate(GROUPS)}
    names = sorted(pins, key=lambda name: (order[pins[name]["group"]], natural(name)))

    with csv_path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "enabled_edges", "edges", "duty", "pin_edges", "unknown_edges", "macro"])
        for name in names:
            entry = pins[name]
            writer.writerow([name, entry["enabled"], entry["edges"], f"{entry['enabled'] / entry['edges']:.4f}",
                             entry["pin_edges"], entry["unknown"], entry["macro"]])

    width = max(len(name) for name in names)
    lines = [f"{'pin':<{width}}  {'enabled':>7}  {'edges':>6}  {'duty':>6}  {'pin edges':>9}"]
    for name in names:
        entry = pins[name]
        lines.append(f"{name:<{width}}  {entry['enabled']:>7}  {entry['edges']:>6}  "
                     f"{100 * entry['enabled'] / entry['edges']:>5.1f}%  {entry['pin_edges']:>9}")
    lines.append("")
    lines.append(f"{'group':<20}  {'pins':>4}  {'lowest':>6}  {'mean':>6}  {'highest':>7}")
    duties = []
    for _, _, label, _ in GROUPS:
        group = [pins[name]["enabled"] / pins[name]["edges"] for name in names if pins[name]["group"] == label]
        duties += group
        lines.append(f"{label:<20}  {len(group):>4}  {100 * min(group):>5.1f}%  "
                     f"{100 * sum(group) / len(group):>5.1f}%  {100 * max(group):>6.1f}%")
    lines.append(f"{'all pins':<20}  {len(duties):>4}  {100 * min(duties):>5.1f}%  "
                 f"{100 * sum(duties) / len(duties):>5.1f}%  {100 * max(duties):>6.1f}%")
    lines.append("")
    seen = f", the bench's cycle figure {cycles}" if cycles is not None else ""
    lines.append(f"{clock_edges} rising edges of the block's clock{seen}")
    gated = [name for name in names if pins[name]["pin_edges"] != clock_edges]
    if gated:
        matched = sum(1 for name in gated if pins[name]["pin_edges"] == pins[name]["enabled"])
        lines.append(f"{len(gated)} pins have fewer edges than the block's clock (gated), "
                     f"{matched} of them one edge for each enabled edge")
    unknown = sorted({pins[name]["unknown"] for name in names})
    if unknown != [0]:
        lines.append(f"clock or enable unknown at {' or '.join(str(value) for value in unknown)} edges of each pin "
                     "(counted as not enabled)")
    text = "\n".join(lines) + "\n"
    table_path.write_text(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", help="command that compiles and runs the sources given after it")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "designs/oder_btq_compact_e1.json",
                        help="level description whose sources and bench are run")
    parser.add_argument("--sources", type=pathlib.Path,
                        help="folder that replaces the description's source folder (rtl/, tb/)")
    parser.add_argument("--run", default="+test=workload", help="plusargs of the run")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--csv", type=pathlib.Path, help="default WORK/duty.csv")
    parser.add_argument("--log", type=pathlib.Path, help="read the output of an earlier run instead of simulating")
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    csv_path = arguments.csv or work / "duty.csv"
    try:
        work.mkdir(parents=True, exist_ok=True)
        if arguments.log:
            log = arguments.log
        elif arguments.simulator:
            log = run_simulation(arguments, work)
        else:
            raise Unreadable("give --simulator, or --log with an earlier run's output")
        counts, cycles = read_log(log)
        pins, clock_edges = pin_table(counts)
        text = write_outputs(pins, clock_edges, cycles, csv_path, work / "duty.txt")
    except (Unreadable, OSError) as error:
        print(f"macro_duty: FAIL: {error}")
        return 1

    print(text, end="")
    print(f"macro_duty: PASS, {len(pins)} macro clock pins, {csv_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
