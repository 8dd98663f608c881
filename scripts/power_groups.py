#!/usr/bin/env python3
"""Power of a signed-off level by group, from its sign-off report, per-instance power and activity."""

import argparse
import csv
import json
import os
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT_LIBERTY = "platforms/asap7/lib/NLDM"
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ENABLES = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
# Sums that must agree with the report, in mW
TOLERANCE_MW = 0.01


class Unreadable(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path


def read_liberty(path):
    """Clock pins of a macro's Liberty view, with the internal energy of a rising and a falling edge in pJ."""
    text = need(path).read_text()
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r"voltage_unit\s*:\s*\"?([\d.]+)\s*(\w+)\"?", text)
    if not cell or not load or not voltage:
        raise Unreadable(f"{path}: no cell, capacitive_load_unit or voltage_unit")
    farads = float(load.group(1)) * {"ff": 1e-15, "pf": 1e-12}[load.group(2).lower()]
    volts = float(voltage.group(1)) * {"v": 1.0, "mv": 1e-3}[voltage.group(2).lower()]
    # Liberty states internal energy in its capacitance unit times its voltage unit squared.
    to_pj = farads * volts * volts / 1e-12

    pins = {}
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        body = block(text, match.end() - 1)
        if not re.search(r"^\s*clock\s*:\s*true\s*;", body, re.M):
            continue
        energy = {}
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r"\s*\([^)]*\)\s*\{(.*?)\}", body, re.S)
            values = re.search(r"values\s*\(\s*\"([^\"]+)\"", table.group(1)) if table else None
            if not values:
                raise Unreadable(f"{path}: clock pin {match.group(1)} has no {edge} table")
            numbers = {float(value) for value in values.group(1).split(",")}
            # The energy is looked up by the pin's transition, which is not known here, so only a
            # table with one value over its range can be used.
            if len(numbers) != 1:
                raise Unreadable(f"{path}: {edge} of clock pin {match.group(1)} depends on the transition")
            energy[edge] = numbers.pop() * to_pj
        pins[match.group(1)] = (energy["rise_power"], energy["fall_power"])
    if not pins:
        raise Unreadable(f"{path}: no clock pin")
    return cell.group(1), pins


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise Unreadable("a Liberty group does not close")


class Level:
    def __init__(self, folder, limits):
        self.folder = folder
        self.name = folder.name
        try:
            report = json.loads(need(folder / "report.json").read_text())
            figures = report["figures"]
        except (ValueError, KeyError, TypeError) as error:
            raise Unreadable(f"{folder / 'report.json'} cannot be read: {error}")
        self.figures = {}
        for name in FIGURES:
            if not isinstance(figures.get(name), (int, float)):
                raise Unreadable(f"{folder / 'report.json'} has no figure {name}")
            self.figures[name] = figures[name]

        try:
            power = tomllib.loads(need(limits).read_text())["power"]
            self.macro_mw = {cell: float(value) for cell, value in power["macro_mw"].items()}
        except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
            raise Unreadable(f"{limits} has no [power] macro_mw: {error}")

        self.instances = []
        path = need(folder / "power/instances.tsv")
        with path.open() as handle:
            rows = csv.reader(handle, delimiter="\t")
            if next(rows, None) != HEADER:
                raise Unreadable(f"{path}: header is not {' '.join(HEADER)}")
            for number, row in enumerate(rows, 2):
                try:
                    if len(row) != 6:
                        raise ValueError(f"{len(row)} fields")
                    self.instances.append((row[0], row[1], *(float(value) * 1e3 for value in row[2:])))
                except ValueError as error:
                    raise Unreadable(f"{path} line {number}: cannot read '{chr(9).join(row)}' ({error})")

        self.activity = {}
        path = need(folder / "activity/activity.tcl")
        with path.open() as handle:
            for number, line in enumerate(handle, 1):
                if not line.startswith('set "::so::activity('):
                    continue
                match = ACTIVITY_LINE.match(line.rstrip("\n"))
                try:
                    if not match:
                        raise ValueError("no name, rate and duty")
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    self.activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError as error:
                    raise Unreadable(f"{path} line {number}: cannot read '{line.strip()}' ({error})")
        if not self.activity:
            raise Unreadable(f"{path} sets no activity")

    def rate(self, name):
        if name not in self.activity:
            raise Unreadable(f"{self.folder / 'activity/activity.tcl'} has no activity of {name}")
        return self.activity[name][0]


def analyse(level, libraries, clocks):
    clock_rate = level.rate(clocks[0])
    port_rates = [level.rate(name) for name in clocks]
    macros = []
    pins = []
    for instance, cell, internal, switching, leakage, total in level.instances:
        if cell not in level.macro_mw:
            continue
        if cell not in libraries:
            raise Unreadable(f"no Liberty view of {cell} given")
        pin_mw = 0.0
        for pin, (rise, fall) in sorted(libraries[cell].items()):
            name = f"{instance}.{pin}"
            if name in level.activity:
                rate, source = level.activity[name][0], "sign-off activity"
            else:
                # Without the pin in the activity, its rate is taken as the clock's over the time its
                # port enable is high, and labelled so.
                enable = level.activity.get(f"{instance}.{ENABLES.get(pin, '')}")
                if enable is None:
                    raise Unreadable(f"no activity of {name} nor of its enable")
                rate, source = clock_rate * enable[1], f"derived: {ENABLES[pin]} high time"
            power = (rise + fall) / 2 * rate * 1e-12 * 1e3
            pin_mw += power
            pins.append({"pin": name, "rate": rate, "source": source, "power": power, "energy": rise + fall})
        macros.append({"instance": instance, "cell": cell, "stated": level.macro_mw[cell], "internal": internal,
                       "switching": switching, "leakage": leakage, "pins": pin_mw,
                       "total": level.macro_mw[cell] + total})
    if not macros:
        raise Unreadable(f"{level.name}: no instance of {', '.join(level.macro_mw)}")

    # Registers: every instance with a CLK pin in the activity, clock gates aside
    clocked = {"every edge": [0, 0.0], "gated": [0, 0.0], "never": [0, 0.0]}
    for instance, cell, internal, switching, leakage, total in level.instances:
        rate = level.activity.get(f"{instance}.CLK")
        if rate is None or cell.startswith("ICG"):
            continue
        ungated = any(abs(rate[0] - port) <= 0.001 * port for port in port_rates)
        kind = "never" if rate[0] == 0 else "every edge" if ungated else "gated"
        clocked[kind][0] += 1
        clocked[kind][1] += total

    groups = {
        "stated": sum(macro["stated"] for macro in macros),
        "macro internal": sum(macro["internal"] for macro in macros),
        "macro clock pins": sum(macro["pins"] for macro in macros),
        "macro switching": sum(macro["switching"] for macro in macros),
        "macro leakage": sum(macro["leakage"] for macro in macros),
        # The clock-tree stage names the buffer in front of each macro clock pin clkbuf_sram_N.
        "macro buffers": sum(row[5] for row in level.instances if row[0].startswith("clkbuf_sram_")),
        "clock gates": sum(row[5] for row in level.instances if row[1].startswith("ICG")),
        "cell leakage": sum(row[4] for row in level.instances if row[1] not in level.macro_mw),
    }
    figures = level.figures
    groups["tree"] = figures["clock_power_mw"] - groups["macro buffers"] - groups["clock gates"]

    # The split must add up to the report, or the groups above mean something else.
    checks = [
        ("macros", groups["stated"] + sum(macro["total"] - macro["stated"] for macro in macros),
         figures["macro_power_mw"]),
        ("instances and stated macro power", sum(row[5] for row in level.instances) + groups["stated"],
         figures["power_mw"]),
        ("groups", figures["macro_power_mw"] + figures["clock_power_mw"] + figures["sequential_power_mw"]
         + figures["combinational_power_mw"], figures["power_mw"]),
        ("registers", sum(value for _, value in clocked.values()), figures["sequential_power_mw"]),
    ]
    for label, found, reported in checks:
        if abs(found - reported) > TOLERANCE_MW:
            raise Unreadable(f"{level.name}: {label} add up to {found:.3f} mW, the report gives {reported:.3f} mW")
    return {"macros": macros, "pins": pins, "clocked": clocked, "groups": groups, "clock_rate": clock_rate}


def check_duty(result, duty):
    missing = sorted({pin["pin"] for pin in result["pins"]} - set(duty))
    extra = sorted(set(duty) - {pin["pin"] for pin in result["pins"]})
    if missing or extra:
        raise Unreadable(f"the duty table lacks {', '.join(missing) or 'no pin'} and has "
                         f"{', '.join(extra) or 'no other pin'} beyond the level's clock pins")


def read_duty(path):
    duty = {}
    with need(path).open(newline="") as handle:
        rows = csv.DictReader(handle)
        for number, row in enumerate(rows, 2):
            try:
                duty[row["pin"]] = float(row["duty"])
            except (KeyError, TypeError, ValueError):
                raise Unreadable(f"{path} line {number}: cannot read a pin and its duty")
    if not duty:
        raise Unreadable(f"{path} lists no pin")
    return duty


def group_rows(level, result):
    figures, groups, clocked = level.figures, result["groups"], result["clocked"]
    count = len(result["pins"])
    derived = sum(1 for pin in result["pins"] if pin["source"] != "sign-off activity")
    pins_label = f"    at the {count} clock pins" + (f" ({derived} rates derived)" if derived else "")
    return [
        ("macros", figures["macro_power_mw"]),
        ("  stated macro power (limits)", groups["stated"]),
        ("  Liberty internal", groups["macro internal"]),
        (pins_label, groups["macro clock pins"]),
        ("  switching", groups["macro switching"]),
        ("  leakage", groups["macro leakage"]),
        ("clock network", figures["clock_power_mw"]),
        ("  macro clock buffers", groups["macro buffers"]),
        ("  clock gates", groups["clock gates"]),
        ("  tree", groups["tree"]),
        ("sequential", figures["sequential_power_mw"]),
        ("  registers clocked on every edge", clocked["every edge"][1]),
        ("  registers behind clock gates", clocked["gated"][1]),
        ("  registers never clocked", clocked["never"][1]),
        ("combinational", figures["combinational_power_mw"]),
        ("total", figures["power_mw"]),
        ("", None),
        ("internal, cells and macros", figures["internal_power_mw"]),
        ("switching", figures["switching_power_mw"]),
        ("leakage", figures["leakage_power_mw"]),
        ("  of the macros", groups["macro leakage"]),
        ("  of the standard cells", groups["cell leakage"]),
        ("stated macro power", groups["stated"]),
    ]


def print_groups(level, result, baseline, baseline_result):
    rows = group_rows(level, result)
    base_rows = group_rows(baseline, baseline_result) if baseline else None
    width = max(len(label) for label, _ in rows) + 2
    header = f"{'mW':<{width}}{level.name:>22}"
    if baseline:
        header += f"{baseline.name:>22}{'change':>10}"
    print(header)
    for index, (label, value) in enumerate(rows):
        if value is None:
            print()
            continue
        line = f"{label:<{width}}{value:>22.3f}"
        if baseline:
            base = base_rows[index][1]
            line += f"{base:>22.3f}{value - base:>+10.3f}"
        print(line)

    print()
    counted = [(level.name, result["clocked"])]
    if baseline:
        counted.append((baseline.name, baseline_result["clocked"]))
    for name, clocked in counted:
        print(f"registers of {name}: {clocked['every edge'][0]} clocked at every edge of their clock, "
              f"{clocked['gated'][0]} behind clock gates, {clocked['never'][0]} never clocked")


def print_macros(result):
    print()
    print(f"{'macro':<45}{'cell':<20}{'stated':>8}{'internal':>10}{'clock pins':>12}"
          f"{'of internal':>13}{'of macro':>10}")
    for macro in result["macros"]:
        print(f"{macro['instance']:<45}{macro['cell']:<20}{macro['stated']:>8.3f}{macro['internal']:>10.3f}"
              f"{macro['pins']:>12.3f}{100 * macro['pins'] / macro['internal']:>12.1f}%"
              f"{100 * macro['pins'] / macro['total']:>9.1f}%")
    internal = sum(macro["internal"] for macro in result["macros"])
    pins = sum(macro["pins"] for macro in result["macros"])
    total = sum(macro["total"] for macro in result["macros"])
    print(f"{'all macros':<65}{sum(m['stated'] for m in result['macros']):>8.3f}{internal:>10.3f}{pins:>12.3f}"
          f"{100 * pins / internal:>12.1f}%{100 * pins / total:>9.1f}%")


def print_pins(result, duty):
    print()
    energies = sorted({round(pin["energy"], 6) for pin in result["pins"]})
    print(f"clock pin energy {' or '.join(f'{value:.3f}' for value in energies)} pJ a cycle (Liberty, rise and fall), "
          f"clock {result['clock_rate'] / 2e6:.2f} MHz")
    width = max(len(pin["pin"]) for pin in result["pins"])
    header = f"{'pin':<{width}}  {'toggles/s':>10}  {'of clock':>8}  {'mW':>6}"
    if duty:
        header += f"  {'RTL duty':>8}  {'over duty':>9}  {'at duty, mW':>11}"
    print(header + "  source")
    at_duty = 0.0
    for pin in result["pins"]:
        share = pin["rate"] / result["clock_rate"]
        line = f"{pin['pin']:<{width}}  {pin['rate']:>10.4g}  {100 * share:>7.1f}%  {pin['power']:>6.3f}"
        if duty:
            estimate = pin["energy"] / 2 * result["clock_rate"] * duty[pin["pin"]] * 1e-9
            at_duty += estimate
            line += f"  {100 * duty[pin['pin']]:>7.1f}%  {100 * (share - duty[pin['pin']]):>+8.1f}%  {estimate:>11.3f}"
        print(line + "  " + pin["source"])
    if duty:
        now = sum(pin["power"] for pin in result["pins"])
        print(f"clock pins {now:.3f} mW in the sign-off run; {at_duty:.3f} mW if each is clocked only on the edges "
              f"with its enable high (RTL duty), {now - at_duty:.3f} mW less")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", type=pathlib.Path, help="sign-off output folder of the level")
    parser.add_argument("--limits", type=pathlib.Path, help="default signoff/LEVEL.limits.toml")
    parser.add_argument("--baseline", type=pathlib.Path, help="sign-off output folder of the level to compare with")
    parser.add_argument("--baseline-limits", type=pathlib.Path, help="default signoff/BASELINE.limits.toml")
    parser.add_argument("--duty", type=pathlib.Path, help="duty table of the macro clock pins on the RTL")
    parser.add_argument("--liberty", type=pathlib.Path, nargs="+", help="Liberty views of the macros")
    parser.add_argument("--clocks", nargs="+", default=["clk", "apb_clk"],
                        help="clock ports, the macros' own first")
    arguments = parser.parse_args()

    try:
        liberty = arguments.liberty
        if not liberty:
            flow_home = os.environ.get("FLOW_HOME")
            if not flow_home:
                raise Unreadable("FLOW_HOME is not set and no --liberty given")
            folder = pathlib.Path(flow_home) / KIT_LIBERTY
            liberty = [folder / f"{name}.lib" for name in ("fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64")]
        libraries = dict(read_liberty(path) for path in liberty)

        def limits_of(folder, given):
            return given or ROOT / "signoff" / f"{folder.name}.limits.toml"

        level = Level(arguments.level, limits_of(arguments.level, arguments.limits))
        result = analyse(level, libraries, arguments.clocks)
        baseline = baseline_result = None
        if arguments.baseline:
            baseline = Level(arguments.baseline, limits_of(arguments.baseline, arguments.baseline_limits))
            baseline_result = analyse(baseline, libraries, arguments.clocks)
        duty = read_duty(arguments.duty) if arguments.duty else None
        if duty:
            check_duty(result, duty)

        print_groups(level, result, baseline, baseline_result)
        print_macros(result)
        print_pins(result, duty)
    except (Unreadable, OSError) as error:
        print(f"power_groups: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
