#!/usr/bin/env python3
"""Cells, flip-flops, clock gates and macros of each kept module of a hierarchical netlist."""

import argparse
import pathlib
import re
import sys

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
FLIP_FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")


def read_modules(path):
    if not path.is_file():
        sys.exit(f"FAIL: cannot read {path}")
    text = re.sub(r"/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S)
    text = re.sub(r"//.*", "", text)
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.M | re.S):
        instances = []
        for statement in match.group(2).split(";"):
            instance = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
            if instance and instance.group(1) not in VERILOG_KEYWORDS:
                instances.append((instance.group(1), instance.group(2).lstrip("\\")))
        modules[match.group(1)] = instances
    if not modules:
        sys.exit(f"FAIL: {path} holds no module")
    return modules


def count(masters):
    return {
        "cells": len(masters),
        "flops": sum(1 for master in masters if FLIP_FLOP.match(master)),
        "gates": sum(1 for master in masters if CLOCK_GATE.match(master)),
        "macros": sum(1 for master in masters if not KIT_CELL.search(master)),
    }


def flat_masters(modules, name):
    masters = []
    for master, _ in modules[name]:
        if master in modules:
            masters += flat_masters(modules, master)
        else:
            masters.append(master)
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path, help="netlist with the units kept as modules")
    parser.add_argument("--top", required=True)
    parser.add_argument("--flat", type=pathlib.Path, help="flat netlist of the same design, for comparison")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"FAIL: {args.netlist} has no module {args.top}")

    # One row per kept module under the top, then the top's own cells
    places = {}
    own = []
    for master, name in modules[args.top]:
        if master in modules:
            places.setdefault(master, []).append(name)
        else:
            own.append(master)
    if not places:
        sys.exit(f"FAIL: {args.top} in {args.netlist} keeps no module")

    rows = [(master, len(names), names[0], count(flat_masters(modules, master))) for master, names in places.items()]
    rows.append((f"{args.top} (own cells)", 1, "-", count(own)))

    print(f"{'module':<30} {'copies':>6} {'cells':>7} {'flops':>6} {'gates':>6} {'macros':>6}  first instance")
    total = {key: 0 for key in ("cells", "flops", "gates", "macros")}
    for master, copies, first, figures in sorted(rows, key=lambda row: -row[3]["cells"]):
        print(f"{master:<30} {copies:>6} {figures['cells']:>7} {figures['flops']:>6} {figures['gates']:>6} {figures['macros']:>6}  {first}")
        for key in total:
            total[key] += copies * figures[key]
    print(f"{'total':<30} {'':>6} {total['cells']:>7} {total['flops']:>6} {total['gates']:>6} {total['macros']:>6}")

    whole = count(flat_masters(modules, args.top))
    if whole != total:
        sys.exit(f"FAIL: the rows sum to {total}, the whole netlist has {whole}")

    if args.flat:
        flat = read_modules(args.flat)
        if list(flat) != [args.top]:
            sys.exit(f"FAIL: {args.flat} is not a flat netlist of {args.top}")
        figures = count(flat_masters(flat, args.top))
        print(f"{'flat netlist':<30} {'':>6} {figures['cells']:>7} {figures['flops']:>6} {figures['gates']:>6} {figures['macros']:>6}")
        print(f"kept modules add {total['cells'] - figures['cells']} cells ({100.0 * (total['cells'] - figures['cells']) / figures['cells']:+.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
