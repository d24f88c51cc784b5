#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE_MW = 0.01
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_ENABLES = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB\d)")
DECLARATIONS = ("module", "input", "output", "inout", "wire", "supply0", "supply1")
GROUPS = ["SRAM clock pins", "SRAM, the rest", "fixed macro figures", "registers", "clock tree", "clock gates",
          "other logic", "fill, tap and decap"]


class Failure(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Failure(f"input missing: {path}")
    return path


def bracketed(text, start):
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise Failure("unbalanced braces")


def liberty_groups(text, kind):
    for found in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\s\"()]*)\"?\s*\)\s*\{{", text):
        yield found.group(1), bracketed(text, found.end())


def table_value(body, kind, where):
    tables = list(liberty_groups(body, kind))
    if len(tables) != 1:
        raise Failure(f"{where}: {len(tables)} {kind} tables, 1 expected")
    values = re.search(r"\bvalues\s*\(([^)]*)\)", tables[0][1])
    if not values:
        raise Failure(f"{where}: {kind} has no values")
    numbers = {float(number) for number in re.findall(r"[-+0-9.eE]+", values.group(1))}
    if len(numbers) != 1:
        raise Failure(f"{where}: {kind} depends on the slew, which this count does not read")
    return numbers.pop()


# Energy per clock edge of each macro clock pin, in joules
def read_macro_libs(paths):
    macros = {}
    for path in paths:
        text = path.read_text()
        voltage = re.search(r"\bvoltage_unit\s*:\s*\"(\d+)(m?V)\"", text)
        capacitance = re.search(r"\bcapacitive_load_unit\s*\(\s*(\d+)\s*,\s*(\w+)\s*\)", text)
        if not voltage or not capacitance:
            raise Failure(f"{path}: no voltage or capacitance unit")
        volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1)
        farads = float(capacitance.group(1)) * {"ff": 1e-15, "pf": 1e-12}[capacitance.group(2).lower()]

        # Liberty states internal energy in units of the load capacitance times the voltage squared.
        joules = farads * volts * volts
        cells = list(liberty_groups(text, "cell"))
        if len(cells) != 1:
            raise Failure(f"{path}: {len(cells)} cells, 1 expected")
        cell, body = cells[0]
        clocks = {}
        for pin, pin_body in liberty_groups(body, "pin"):
            if not re.search(r"\bclock\s*:\s*true\b", pin_body):
                continue
            where = f"{path.name} {cell}/{pin}"
            if pin not in CLOCK_ENABLES:
                raise Failure(f"{where}: no enable is known for this clock pin")
            rise = table_value(pin_body, "rise_power", where)
            fall = table_value(pin_body, "fall_power", where)
            clocks[pin] = (rise + fall) / 2 * joules
        if not clocks:
            raise Failure(f"{path}: {cell} has no clock pin")
        macros[cell] = clocks
    return macros


def read_clock_ports(path):
    ports = re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?([^\s{}\]]+)\}?\s*\]", path.read_text(), re.M)
    if not ports:
        raise Failure(f"{path}: no clock on a port")
    return ports


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", path.read_text(), flags=re.S)
    cells, nets, alias = {}, {}, {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first == "module":
            modules += 1
        if first in DECLARATIONS:
            continue
        if first == "assign":
            sides = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if not sides:
                raise Failure(f"{path}: unparsed assignment: {statement[:80]}")
            alias[sides.group(1)] = sides.group(2)
            continue
        found = re.fullmatch(r"(\S+)\s+(\S+)\s*\((.*)\)", statement, re.S)
        if not found:
            raise Failure(f"{path}: unparsed statement: {' '.join(statement.split())[:80]}")
        cell, name, body = found.groups()
        connections = re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)
        if re.sub(r"\.\w+\s*\([^()]*\)|[\s,]", "", body):
            raise Failure(f"{path}: unparsed connections of {name}")
        name = name.lstrip("\\")
        if name in cells:
            raise Failure(f"{path}: instance {name} twice")
        cells[name] = cell
        nets[name] = dict(connections)
    if modules != 1:
        raise Failure(f"{path}: {modules} modules, a flat netlist expected")
    return cells, nets, alias


def clock_instances(cells, nets, alias, ports):
    def root(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    loads = {}
    for name, pins in nets.items():
        for pin, net in pins.items():
            loads.setdefault(root(net), []).append((name, pin))
    tree = set()
    waiting = [root(port) for port in ports]
    while waiting:
        for name, pin in loads.get(waiting.pop(), []):
            cell = cells[name]
            if BUFFER.match(cell) and pin == "A":
                output = "Y"
            elif CLOCK_GATE.match(cell) and pin == "CLK":
                output = "GCLK"
            else:
                continue
            if name in tree:
                continue
            if output not in nets[name]:
                raise Failure(f"clock cell {name} ({cell}) has no pin {output}")
            tree.add(name)
            waiting.append(root(nets[name][output]))
    return tree


def read_instances(path):
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path}: the header is not {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            values = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise ValueError
        except ValueError:
            raise Failure(f"{path.name} line {number}: unparsed: {line[:80]}") from None

        # The power tool adds the parts in single precision, so its total may differ from their sum by 1e-7.
        if abs(sum(values[:3]) - values[3]) > 1e-15 + 1e-6 * values[3]:
            raise Failure(f"{path.name} line {number}: the total is not the sum of its parts")
        if fields[0] in rows:
            raise Failure(f"{path.name} line {number}: instance {fields[0]} twice")
        rows[fields[0]] = (fields[1], [value * 1e3 for value in values])
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_activity(path, macro_instances):
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    activity = {}
    for number, line in enumerate(path.open(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        found = pattern.fullmatch(line.rstrip("\n"))
        if not found:
            raise Failure(f"{path.name} line {number}: unparsed: {line[:80]}")
        name = found.group(1).replace("\\", "")
        instance = name.rpartition(".")[0]
        if instance in macro_instances:
            activity[name] = (float(found.group(2)), float(found.group(3)))
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", type=Path, required=True, help="sign-off's power folder")
    parser.add_argument("--netlist", type=Path, help="default: the run's layout/final.v")
    parser.add_argument("--activity", type=Path, help="default: the run's activity/activity.tcl")
    parser.add_argument("--report", type=Path, help="default: the run's report.json")
    parser.add_argument("--limits", type=Path, default=Path("signoff/gallery_hdp.limits.toml"))
    args = parser.parse_args()
    run = args.power.parent
    netlist = args.netlist or run / "layout" / "final.v"
    activity_file = args.activity or run / "activity" / "activity.tcl"
    report_file = args.report or run / "report.json"

    misses = []
    try:
        for path in (args.power / "instances.tsv", args.power / "mode.sdc", netlist, activity_file, report_file,
                     args.limits):
            need(path)
        libs = sorted(args.power.glob("macro*.lib"))
        if not libs:
            raise Failure(f"input missing: {args.power}/macro*.lib")

        macro_clocks = read_macro_libs(libs)
        fixed_mw = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})
        report = json.loads(report_file.read_text()).get("figures", {})
        figures = {}
        for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
            if not isinstance(report.get(key), (int, float)):
                raise Failure(f"{report_file} has no figure {key}")
            figures[key] = report[key]
        ports = read_clock_ports(args.power / "mode.sdc")
        cells, nets, alias = read_netlist(netlist)
        tree = clock_instances(cells, nets, alias, ports)
        rows = read_instances(args.power / "instances.tsv")

        # GROUPS
        sums = {group: [0, [0.0] * 4] for group in GROUPS}

        def add(group, count, values):
            sums[group][0] += count
            sums[group][1] = [old + new for old, new in zip(sums[group][1], values)]

        macros = []
        for name, (cell, values) in rows.items():
            if cell in macro_clocks:
                macros.append((name, cell, values))
                continue
            if name not in cells:
                if not PHYSICAL.match(cell):
                    raise Failure(f"instances.tsv has {name} ({cell}), which the netlist lacks")
                group = "fill, tap and decap"
            elif cells[name] != cell:
                raise Failure(f"{name} is {cell} in instances.tsv and {cells[name]} in the netlist")
            elif CLOCK_GATE.match(cell):
                group = "clock gates"
            elif name in tree:
                group = "clock tree"
            elif REGISTER.match(cell):
                group = "registers"
            else:
                group = "other logic"
            add(group, 1, values)
        absent = [name for name in cells if name not in rows]
        if absent:
            raise Failure(f"{len(absent)} instances of the netlist are not in instances.tsv, such as {absent[0]}")
        if not macros:
            raise Failure("instances.tsv holds no macro of the macro libraries")

        # SRAM CLOCK PINS
        activity = read_activity(activity_file, {name for name, _, _ in macros})
        pins = []
        for name, cell, values in sorted(macros):
            clock_mw = 0.0
            for pin, joules in sorted(macro_clocks[cell].items()):
                enable = CLOCK_ENABLES[pin]
                for wanted in (pin, enable):
                    if f"{name}.{wanted}" not in activity:
                        raise Failure(f"{activity_file.name} has no activity for {name}/{wanted}")
                rate = activity[f"{name}.{pin}"][0]
                duty = activity[f"{name}.{enable}"][1]
                pin_mw = joules * rate * 1e3
                clock_mw += pin_mw
                pins.append((f"{name}/{pin}", cell, pin_mw, enable, duty))
            if clock_mw > values[0] * (1 + 1e-6):
                misses.append(f"{name}: its clock pins take {clock_mw:.4f} mW by the library and the activity, "
                              f"more than its internal power of {values[0]:.4f} mW")
            add("SRAM clock pins", len(macro_clocks[cell]), [clock_mw, 0.0, 0.0, clock_mw])
            add("SRAM, the rest", 1, [values[0] - clock_mw, values[1], values[2], values[3] - clock_mw])
            if cell not in fixed_mw:
                raise Failure(f"{args.limits} gives no power.macro_mw for {cell}")
            add("fixed macro figures", 1, [0.0, 0.0, 0.0, float(fixed_mw[cell])])
    except (Failure, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        return 1

    # TABLE
    totals = [sum(sums[group][1][column] for group in GROUPS) for column in range(4)]
    print(f"power by group, {args.power} (mW)")
    print(f"{'group':<22}{'count':>9}{'internal':>11}{'switching':>11}{'leakage':>10}{'total':>10}")
    for group in GROUPS:
        count, values = sums[group]
        shown = ["-" if group == "fixed macro figures" and column < 3 else f"{value:.3f}"
                 for column, value in enumerate(values)]
        print(f"{group:<22}{count:>9,}{shown[0]:>11}{shown[1]:>11}{shown[2]:>10}{shown[3]:>10}")
    print(f"{'total':<31}{totals[0]:>11.3f}{totals[1]:>11.3f}{totals[2]:>10.3f}{totals[3]:>10.3f}")
    print(f"{'sign-off report':<31}{figures['internal_power_mw']:>11.3f}{figures['switching_power_mw']:>11.3f}"
          f"{figures['leakage_power_mw']:>10.3f}{figures['power_mw']:>10.3f}")
    print()
    print(f"{'macro clock pin':<48}{'cell':<20}{'mW':>7}  {'enable':<8}{'duty %':>7}{'mW, enable low':>16}")
    for pin, cell, pin_mw, enable, duty in pins:
        print(f"{pin:<48}{cell:<20}{pin_mw:>7.3f}  {enable:<8}{100 * duty:>7.2f}{pin_mw * (1 - duty):>16.3f}")
    print(f"{'all macro clock pins':<68}{sum(pin[2] for pin in pins):>7.3f}{'':>15}"
          f"{sum(pin[2] * (1 - pin[4]) for pin in pins):>16.3f}")
    print()

    # CHECKS
    fixed_total = sums["fixed macro figures"][1][3]
    for column, key, words in ((0, "internal_power_mw", "internal"), (1, "switching_power_mw", "switching"),
                               (2, "leakage_power_mw", "leakage")):
        if abs(totals[column] - figures[key]) > TOLERANCE_MW:
            misses.append(f"the groups' {words} power adds up to {totals[column]:.3f} mW, "
                          f"the report gives {figures[key]:.3f} mW")
    if abs(totals[3] - figures["power_mw"]) > TOLERANCE_MW:
        misses.append(f"the groups add up to {totals[3]:.3f} mW ({fixed_total:.3f} mW of it fixed macro figures), "
                      f"the report's total is {figures['power_mw']:.3f} mW")
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        print("POWER GROUPS FAIL")
        return 1
    print(f"POWER GROUPS PASS: {totals[3]:.3f} mW in groups, the report's total is {figures['power_mw']:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
