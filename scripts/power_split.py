#!/usr/bin/env python3

import argparse
import csv
import gzip
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

FIGURES = ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "macro_power_mw", "power_mw")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# Top-level cells that belong to no unit, by name
CATEGORIES = (
    ("clock tree", re.compile(r"^(clkbuf_|clkload|sram_clock_buffer_)")),
    ("fill, taps and end caps", re.compile(r"^(FILLER_|TAP_|PHY_EDGE_ROW_)")),
    ("spares", re.compile(r"^spare_")),
    ("port buffers", re.compile(r"^(input\d+$|output\d+$|input_|output_|scan_in_buffer_|scan_out_buffer_)")),
)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
PORTS = "ports"
SHARED = "between units"


class Failure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise Failure(message)


def opened(path):
    require(os.path.isfile(path), f"missing file {path}")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"unparsed number '{text}' in {where}")
    require(math.isfinite(value), f"value '{text}' in {where} is not finite")
    return value


# RUN FOLDER

def read_figures(run):
    with opened(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    for name in FIGURES + ("workload_ns",):
        require(isinstance(figures.get(name), (int, float)), f"report.json has no figure {name}")
    return figures


def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    rows = {}
    with opened(path) as handle:
        lines = list(csv.reader(handle, delimiter="\t"))
    require(lines and lines[0] == COLUMNS, f"{path}: header is not {' '.join(COLUMNS)}")
    for place, fields in enumerate(lines[1:], 2):
        where = f"{path} line {place}"
        require(len(fields) == len(COLUMNS), f"unparsed row in {where}: {len(fields)} fields")
        internal, switching, leakage, total = (number(text, where) for text in fields[2:])
        require(min(internal, switching, leakage, total) >= 0, f"negative power in {where}")
        require(abs(internal + switching + leakage - total) <= 1e-12 + 1e-6 * total,
                f"{where}: total is not internal plus switching plus leakage")
        require(fields[0] not in rows, f"{where}: instance {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    require(rows, f"{path} lists no instance")
    return rows


def read_power_groups(run):
    path = os.path.join(run, "power", "clocks.log")
    groups = {}
    with opened(path) as handle:
        for line in handle:
            if line.startswith("GROUP "):
                words = line.rstrip("\n").split(" ", 2)
                require(len(words) == 3 and words[1] in ("clock", "sequential"), f"unparsed line in {path}: {line}")
                groups.setdefault(words[2], words[1])
    kinds = Counter(groups.values())
    require(kinds["clock"] and kinds["sequential"], f"{path} names no clock or no sequential cells")
    return groups


def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    activity = {}
    with opened(path) as handle:
        for place, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            found = ACTIVITY.match(line.rstrip("\n"))
            require(found, f"unparsed line {place} of {path}")
            where = f"{path} line {place}"
            activity[found.group(1).replace("\\", "")] = (number(found.group(2), where),
                                                         number(found.group(3), where))
    require("clk" in activity and activity["clk"][0] > 0, f"{path} has no activity of clk")
    return activity


# LIBERTY

def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        cell = pin = None
        with opened(path) as handle:
            for line in handle:
                text = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if found and cell:
                    pin = found.group(2)
                    continue
                found = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", text)
                if found and cell and pin:
                    directions[cell].setdefault(pin, found.group(1))
    return directions


def read_macro_energy(path):
    """Energy in pJ a transition, averaged over rise and fall, of each input pin of the first cell, and whether the
    pin is a bus."""
    with opened(path) as handle:
        text = handle.read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r"voltage_unit\s*:\s*\"1V\"", text)
    require(cell and load and voltage, f"{path}: no cell, capacitive_load_unit or voltage_unit of 1V")
    scale = {"pf": 1.0, "ff": 1e-3}.get(load.group(1).lower())
    require(scale is not None, f"{path}: capacitive load unit {load.group(1)} is not read")
    energies = {}
    for block in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        start = block.end()
        depth, end = 1, start
        while depth:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction or direction.group(1) != "input":
            continue
        # Conditional groups of one pin carry one value each here, so their mean stands for the pin
        values = []
        for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{", body):
            part = body[group.end():]
            for kind in ("rise_power", "fall_power"):
                found = re.search(kind + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", part)
                require(found, f"{path}: pin {block.group(2)} has no {kind} values")
                table = [number(word, path) for word in found.group(1).replace(",", " ").split()]
                require(max(table) - min(table) <= 1e-9, f"{path}: pin {block.group(2)} energy depends on slew")
                values.append(table[0])
        if values:
            energies[block.group(2)] = (sum(values) / len(values) * scale, block.group(1) == "bus")
    require(energies, f"{path} gives no input pin energy")
    return cell.group(1), energies


# NETLIST

def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        return [word.strip() for word in text[1:-1].split(",") if word.strip()]
    return [text] if text else []


def read_netlist(path):
    with opened(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\)\s*;(.*)\bendmodule", text, re.S)
    require(body, f"{path}: no module")
    instances, ports, alias = {}, {}, {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire "):
            continue
        found = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)$", statement)
        if found:
            if found.group(2):
                low, high = sorted((int(found.group(2)), int(found.group(3))))
                for bit in range(low, high + 1):
                    ports[f"{found.group(4)}[{bit}]"] = found.group(1)
            else:
                ports[found.group(4)] = found.group(1)
            continue
        found = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if found:
            alias[found.group(2)] = found.group(1)
            continue
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        require(found, f"{path}: unparsed statement '{statement[:80]}'")
        pins = {pin: net_list(nets) for pin, nets in
                re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", found.group(3))}
        instances[found.group(2).lstrip("\\")] = (found.group(1), pins)
    require(instances and ports, f"{path}: no instances or no ports")
    return instances, ports, alias


# CLASSES AND UNITS

def category_of(name):
    for category, pattern in CATEGORIES:
        if pattern.match(name):
            return category
    return None


def unit_of(name):
    """Unit of a named cell, a category, or None for a cell that is charged by its cone."""
    if "." in name:
        return name.split(".")[0]
    return category_of(name)


def cell_class(name, cell, groups, macro):
    if cell == macro:
        return "macro"
    if groups.get(name) == "clock":
        return "clock gates" if cell.startswith("ICG") else "clock buffers"
    if groups.get(name) == "sequential":
        return "sequential"
    if PHYSICAL.match(cell):
        return "tie, fill, taps, decap"
    return "combinational"


def connect(instances, ports, alias, directions):
    """Each cell's driving and driven neighbours; a port is None."""
    def canonical(net):
        return alias.get(net, net)

    drivers, loads = {}, defaultdict(list)
    for name, (cell, pins) in instances.items():
        require(cell in directions, f"no Liberty directions for cell {cell}")
        for pin, nets in pins.items():
            direction = directions[cell].get(pin)
            require(direction in ("input", "output"), f"pin {pin} of {cell} has no input or output direction")
            for net in nets:
                if direction == "output":
                    drivers[canonical(net)] = name
                else:
                    loads[canonical(net)].append(name)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = None
        else:
            loads[port].append(None)
    for source, port in alias.items():
        if ports.get(port) == "output":
            loads[source].append(None)

    fanout, fanin = defaultdict(list), defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in map(canonical, nets):
                if directions[cell][pin] == "output":
                    fanout[name].extend(loads.get(net, []))
                elif net in drivers:
                    fanin[name].append(drivers[net])
    return fanout, fanin


def spread(starts, step, passable, terminal):
    """Units that each start reaches through passable cells: {cell: set of units}."""
    index, masks = {}, {}

    def bit(unit):
        if unit not in index:
            index[unit] = 1 << len(index)
        return index[unit]

    for root in starts:
        stack, on_stack = [(root, False)], set()
        while stack:
            name, expanded = stack.pop()
            if name in masks:
                continue
            if expanded:
                mask = 0
                for other in step(name):
                    mask |= masks.get(other, 0) if other in passable else bit(terminal(other))
                masks[name] = mask
                on_stack.discard(name)
                continue
            stack.append((name, True))
            on_stack.add(name)
            for other in step(name):
                if other in passable and other not in masks and other not in on_stack:
                    stack.append((other, False))
    units = {mask: unit for unit, mask in index.items()}
    return {name: {units[1 << place] for place in range(mask.bit_length()) if mask >> place & 1}
            for name, mask in masks.items()}


def charge_by_cone(fanout, fanin, instances):
    """Unit of every unnamed cell: the one unit that its output cone reaches, else the one that its input cone
    comes from, else 'between units'. Returns {instance: (unit, how)}."""
    unnamed = {name for name in instances if unit_of(name) is None}

    def terminal(other):
        return PORTS if other is None else unit_of(other)

    forward = spread(unnamed, lambda name: fanout[name], unnamed, terminal)
    backward = spread(unnamed, lambda name: fanin[name], unnamed, terminal)
    units = {}
    for name in unnamed:
        for reached, how in ((forward[name], "output cone"), (backward[name], "input cone")):
            if len(reached) == 1:
                units[name] = (next(iter(reached)), how)
                break
        else:
            units[name] = (SHARED, "several units")
    return units


def charge_clock_tree(fanout, instances, cone, macro):
    """Units that each clock tree cell feeds through the rest of the tree."""
    tree = {name for name in instances if category_of(name) == "clock tree"}

    def terminal(other):
        if other is None:
            return PORTS
        unit = unit_of(other) or cone[other][0]
        return f"{unit} macros" if instances[other][0] == macro else unit

    return spread(tree, lambda name: fanout[name], tree, terminal)


def register_stem(name):
    """RTL register of a flop, with the generate indices of its scope as [*]: (stem, copy)."""
    if name.startswith("spare_"):
        return "spare flops", name
    base = name.split("$")[0]
    parts = base.split(".")
    register = re.sub(r"(\[\d+\])+$", "", parts[-1])
    copy = ".".join(parts[:-1] + [register])
    stem = ".".join([re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]] + [register])
    return stem, copy


def fit_clock_energy(flops, activity):
    """Internal energy a clock-pin transition of each flop master, from a least-squares fit of the flops' internal
    power over their CLK, QN, D and SI transition rates. Masters with fewer than 20 flops take the fit of all flops."""
    import numpy

    def fit(members):
        rates = numpy.array([[activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for pin in ("CLK", "QN", "D", "SI")]
                             for name, _, _ in members])
        power = numpy.array([internal for _, _, internal in members])
        energy, _, _, _ = numpy.linalg.lstsq(rates, power, rcond=None)
        residual = power - rates @ energy
        return energy, float(numpy.sqrt(numpy.mean(residual ** 2))), float(numpy.mean(power))

    for name, _, _ in flops:
        require(f"{name}.CLK" in activity, f"no activity for the clock pin of flop {name}")
    masters = defaultdict(list)
    for flop in flops:
        masters[flop[1]].append(flop)
    pooled = fit(flops)
    fits = {}
    for master, members in masters.items():
        fits[master] = fit(members) + (len(members),) if len(members) >= 20 else pooled + (len(members),)
    for master, (energy, rms, mean, count) in fits.items():
        require(rms <= 0.05 * mean, f"the fit of {master} leaves {rms * 1e6:.3f} uW rms against "
                                    f"{mean * 1e6:.3f} uW a flop")
    return fits


# TABLES

def table(title, header, rows, notes=()):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print("-" * len(title))
    print()
    print(rule)
    for place, row in enumerate(text):
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if place == 0:
            print(rule)
    print(rule)
    for note in notes:
        print()
        print(note)
    print()


def mw(watts, places=4):
    return f"{watts * 1e3:.{places}f}"


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run split by cell class, unit and register")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--limits", required=True, help="limits file whose [power] macro_mw gives the allowance")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files for the cells' pin directions")
    parser.add_argument("--netlist", help="netlist of the run (layout/final.v of the run unless given)")
    parser.add_argument("--macro-liberty", help="the macro's view as the run read it (power/macro0.lib unless given)")
    parser.add_argument("--changes", help="register changes per edge from the workload simulation")
    parser.add_argument("--tolerance-mw", type=float, default=0.005)
    parser.add_argument("--saving-mw", type=float, default=0.3)
    parser.add_argument("--registers", type=int, default=40, help="register groups listed, largest clock-pin first")
    options = parser.parse_args()

    try:
        run = options.run
        figures = read_figures(run)
        rows = read_instances(run)
        groups = read_power_groups(run)
        activity = read_activity(run)
        with opened(options.limits) as handle:
            limits = tomllib.loads(handle.read())
        allowances = limits.get("power", {}).get("macro_mw", {})
        require(isinstance(allowances, dict) and allowances, f"{options.limits} has no [power] macro_mw")
        macro_liberty = options.macro_liberty or os.path.join(run, "power", "macro0.lib")
        macro, energies = read_macro_energy(macro_liberty)
        require(macro in allowances, f"{options.limits} gives no macro_mw for {macro}")
        allowance = allowances[macro] * 1e-3
        instances, ports, alias = read_netlist(options.netlist or os.path.join(run, "layout", "final.v"))
        directions = read_directions(options.liberty + [macro_liberty])
        # Fill, tap and decap cells have no signal pins, and the netlist leaves them out
        for name, cell in ((name, row[0]) for name, row in rows.items()):
            require(name in instances and instances[name][0] == cell or name not in instances and PHYSICAL.match(cell),
                    f"instance {name} ({cell}) of the power table is not so in the netlist")
        for name in instances:
            require(name in rows, f"netlist instance {name} is not in the power table")
        for name in groups:
            require(name in rows, f"power group member {name} is not in the power table")

        checks = []

        def check(label, value_w, figure):
            difference = value_w * 1e3 - figures[figure]
            require(abs(difference) <= options.tolerance_mw,
                    f"{label} sums to {value_w * 1e3:.4f} mW, the report's {figure} is {figures[figure]:.4f} mW")
            checks.append((label, f"{value_w * 1e3:.4f}", figure, f"{figures[figure]:.4f}", f"{difference:+.5f}"))

        macros = sorted(name for name, row in rows.items() if row[0] == macro)
        require(macros, f"the power table holds no {macro}")
        fixed = allowance * len(macros)
        sums = [sum(row[column] for row in rows.values()) for column in range(1, 5)]

        # REPORT TOTALS
        check("internal of every instance", sums[0], "internal_power_mw")
        check("switching of every instance", sums[1], "switching_power_mw")
        check("leakage of every instance", sums[2], "leakage_power_mw")
        check(f"every instance and {len(macros)} macro allowances", sums[3] + fixed, "power_mw")

        # CELL CLASSES
        classes = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, (cell, *power) in rows.items():
            entry = classes[cell_class(name, cell, groups, macro)]
            entry[0] += 1
            for column, value in enumerate(power, 1):
                entry[column] += value
        order = ["macro", "sequential", "clock buffers", "clock gates", "combinational", "tie, fill, taps, decap"]
        for name in classes:
            require(name in order, f"cell class {name} has no row")
        check("macros and their allowances", classes["macro"][4] + fixed, "macro_power_mw")
        check("sequential cells", classes["sequential"][4], "sequential_power_mw")
        check("clock buffers and clock gates", classes["clock buffers"][4] + classes["clock gates"][4],
              "clock_power_mw")
        check("combinational, tie and physical cells",
              classes["combinational"][4] + classes["tie, fill, taps, decap"][4], "combinational_power_mw")

        print(f"Power split of {os.path.abspath(run)}: {figures['power_mw']:.2f} mW over "
              f"{figures['workload_ns']:.3f} ns of workload, {len(rows)} instances")
        print()
        table("Sums against the report", ["sum", "mW", "report figure", "mW", "difference"], checks,
              [f"Each sum must match within {options.tolerance_mw} mW. The macro allowance is "
               f"{allowances[macro]} mW a {macro} from {options.limits}, and the table itself holds none of it."])

        total = sums[3] + fixed
        class_rows = [[name, classes[name][0], mw(classes[name][1]), mw(classes[name][2]), mw(classes[name][3]),
                       mw(classes[name][4]), f"{100 * classes[name][4] / total:.1f}"] for name in order]
        class_rows.append([f"macro allowance ({len(macros)} x {allowances[macro]} mW)", "", "", "", "", mw(fixed),
                           f"{100 * fixed / total:.1f}"])
        class_rows.append(["total", len(rows), mw(sums[0]), mw(sums[1]), mw(sums[2]), mw(total), "100.0"])
        table("By cell class", ["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"],
              class_rows, ["Clock buffers and clock gates are the cells whose outputs carry the clock, and "
                           "sequential cells are the registers, as the run's power groups list them."])

        # MACROS
        clock_rate = activity["clk"][0]
        macro_pins = defaultdict(list)
        for key, (rate, _) in activity.items():
            owner, _, pin = key.rpartition(".")
            if owner in macros:
                macro_pins[owner, pin.split("[")[0]].append(rate)
        macro_rows, split = [], defaultdict(float)
        for name in macros:
            _, internal, switching, leakage, power = rows[name]
            pins = {}
            for pin, (energy, _) in energies.items():
                require(macro_pins[name, pin], f"no activity for pin {pin} of {name}")
                pins[pin] = sum(macro_pins[name, pin]) * energy * 1e-12
            clock = pins.pop("clk")
            other = sum(value for pin, value in pins.items() if not energies[pin][1])
            buses = sum(value for pin, value in pins.items() if energies[pin][1])
            require(abs(clock + other - internal) <= 0.01 * internal,
                    f"{name}: the energy of its clock and single-bit input pins gives {(clock + other) * 1e3:.4f} mW, "
                    f"the table {internal * 1e3:.4f} mW")
            enable = activity[f"{name}.ce_in"][1]
            macro_rows.append([name.replace(".u_sram.u_macro", ""), f"{enable * 100:.2f}", mw(clock), mw(other),
                               mw(switching), mw(leakage), mw(power), mw(power + allowance)])
            for key, value in (("clock", clock), ("other", other), ("switching", switching), ("leakage", leakage),
                               ("internal", internal), ("total", power), ("buses", buses)):
                split[key] += value
        macro_rows.append(["ten macros", "", mw(split["clock"]), mw(split["other"]), mw(split["switching"]),
                           mw(split["leakage"]), mw(split["total"]), mw(split["total"] + fixed)])
        single = sorted(pin for pin, (_, bus) in energies.items() if not bus and pin != "clk")
        bused = sorted(pin for pin, (_, bus) in energies.items() if bus)
        table("Macros", ["macro", "ce_in high %", "clock pin mW", "single-bit pins mW", "switching mW", "leakage mW",
                         "table mW", "with allowance mW"], macro_rows,
              [f"The clock pin is charged {energies['clk'][0]:.3f} pJ at each transition of clk, rising and falling, "
               f"whatever ce_in is, and clk makes {clock_rate:.6g} transitions a second on the workload "
               f"({2e9 / clock_rate:.4f} ns a cycle). The view charges "
               + ", ".join(f"{pin} {energies[pin][0]:.3f} pJ" for pin in single + bused)
               + " a transition of each other input pin. The clock pin and the single-bit pins ("
               + ", ".join(single) + ") times their activity must give the table's internal power within 1%."])
        residual = split["internal"] - split["clock"] - split["other"]
        table("Macro share", ["part", "mW"], [
            [f"fixed allowance ({len(macros)} x {allowances[macro]} mW)", mw(fixed, 3)],
            ["clock-pin energy", mw(split["clock"], 3)],
            ["input pins " + ", ".join(single), mw(split["other"], 3)],
            ["read-data switching", mw(split["switching"], 3)],
            ["leakage", mw(split["leakage"], 3)],
            ["internal not matched by pin energy", mw(residual, 3)],
            ["macro share", mw(split["total"] + fixed, 3)],
        ], [f"The report's macro_power_mw is {figures['macro_power_mw']:.3f} mW. The bus input pins ("
            + ", ".join(bused) + f") would add {mw(split['buses'], 3)} mW by the view's energy and the activity, "
            "and the run's table holds none of it."])

        # UNITS
        fanout, fanin = connect(instances, ports, alias, directions)
        cone = charge_by_cone(fanout, fanin, instances)
        units = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
        for name, (cell, *power) in rows.items():
            unit, how = (unit_of(name), "named") if unit_of(name) or name not in cone else cone[name]
            if cell == macro:
                unit = f"{unit} macros"
            entry = units[unit]
            entry[0] += 1
            entry[1] += how != "named"
            for column, value in enumerate(power, 2):
                entry[column] += value
        slices = sorted((unit for unit in units if unit.startswith("g_slice[")),
                        key=lambda unit: int(re.search(r"\d+", unit).group()))
        fixed_order = ["u_reset_sync", "u_ingress", "u_sinr_buffer macros", "u_sinr_buffer", "u_lane_feed"]
        tail = ["u_rate_search", "u_subband_pass", "clock tree", "port buffers", "spares", "fill, taps and end caps",
                PORTS, SHARED]
        others = sorted(unit for unit in units if unit not in fixed_order + tail + slices)

        def unit_row(label, entries):
            values = [sum(entry[column] for entry in entries) for column in range(6)]
            return [label, values[0], values[1], mw(values[2]), mw(values[3]), mw(values[4]), mw(values[5]),
                    f"{100 * values[5] / total:.1f}"]

        unit_rows = [unit_row(unit, [units[unit]]) for unit in fixed_order if unit in units]
        if slices:
            unit_rows.append(unit_row(f"{len(slices)} slices, g_slice[*]", [units[unit] for unit in slices]))
        unit_rows += [unit_row(unit, [units[unit]]) for unit in tail[:2] + others + tail[2:] if unit in units]
        unit_rows.append([f"macro allowance", "", "", "", "", "", mw(fixed), f"{100 * fixed / total:.1f}"])
        unit_rows.append(unit_row("total", list(units.values()))[:6] + [mw(total), "100.0"])
        header = ["unit", "cells", "by cone", "internal mW", "switching mW", "leakage mW", "total mW", "%"]
        shared = units[SHARED][0] if SHARED in units else 0
        table("By unit", header, unit_rows,
              ["A unit is the top-level instance that holds a cell. Cells that synthesis and the layout left "
               "without a hierarchical name are charged by cone: to the one unit whose registers, macros or gates "
               "their outputs reach through other such cells, else to the one unit whose cells drive them, else to "
               f"'{SHARED}' ({shared} cells). Clock tree, port buffers, spares and physical cells go by name."])
        table("By slice", header, [unit_row(unit, [units[unit]]) for unit in slices])

        # CLOCK TREE
        fed = charge_clock_tree(fanout, instances, cone, macro)
        tree = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, reached in fed.items():
            key = next(iter(reached)) if len(reached) == 1 else "several units"
            entry = tree[key]
            entry[0] += 1
            entry[1] += rows[name][2]
            entry[2] += rows[name][1] + rows[name][3]
            entry[3] += rows[name][4]
        tree_rows = [[unit, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3])]
                     for unit, entry in sorted(tree.items(), key=lambda item: -item[1][3])]
        tree_rows.append(["clock tree", sum(entry[0] for entry in tree.values()),
                          mw(sum(entry[1] for entry in tree.values())), mw(sum(entry[2] for entry in tree.values())),
                          mw(sum(entry[3] for entry in tree.values()))])
        table("Clock tree by the units it feeds", ["unit fed", "cells", "switching mW", "internal and leakage mW",
                                                   "total mW"], tree_rows,
              ["A clock tree cell is charged to the one unit whose registers, gates or macros it feeds through the "
               "rest of the tree, else to 'several units'. Its switching power is the charge of the net it drives, "
               "clock pins included."])

        # REGISTER GROUPS
        flops = [(name, rows[name][0], rows[name][1]) for name, kind in groups.items()
                 if kind == "sequential" and rows[name][0] != macro]
        fits = fit_clock_energy(flops, activity)
        gates = [rows[name] for name, kind in groups.items() if kind == "clock" and rows[name][0].startswith("ICG")]
        require(gates, "the run has no clock gate whose own power could be read")
        gate_cost = max(internal + leakage for _, internal, _, leakage, _ in gates)
        changes, edges = {}, None
        if options.changes:
            with opened(options.changes) as handle:
                lines = [line.split() for line in handle]
            require(len(lines) > 2 and lines[0][:1] == ["edges"] and lines[1] == ["register", "changes"],
                    f"{options.changes} does not begin with its edge count and header")
            edges = int(number(lines[0][1], options.changes))
            for place, words in enumerate(lines[2:], 3):
                require(len(words) == 2, f"unparsed line {place} of {options.changes}")
                changes[words[0]] = number(words[1], f"{options.changes} line {place}")
            require(edges > 0, f"{options.changes} counts no edge")

        copies = defaultdict(lambda: defaultdict(list))
        for name, master, internal in flops:
            stem, copy = register_stem(name)
            copies[stem][copy].append((name, master, internal))
        register_rows = []
        for stem, members in copies.items():
            count = sum(len(flops_of) for flops_of in members.values())
            sequential = sum(rows[name][4] for flops_of in members.values() for name, _, _ in flops_of)
            internal = sum(value for flops_of in members.values() for _, _, value in flops_of)
            clock_pin, bit_mean, bit_max, clocked, saving, saving_bits = 0.0, 0.0, 0.0, 0.0, 0.0, 0.0
            group_change = None
            for copy, flops_of in members.items():
                copy_clock, copy_clocked, copy_max = 0.0, 0.0, 0.0
                for name, master, _ in flops_of:
                    rate = activity[f"{name}.CLK"][0]
                    copy_clock += fits[master][0][0] * rate
                    copy_clocked = max(copy_clocked, rate / clock_rate)
                    require(f"{name}.QN" in activity, f"no activity for the output of flop {name}")
                    fraction = activity[f"{name}.QN"][0] / rate * 2 if rate else 0.0
                    bit_mean += fraction / count
                    copy_max = max(copy_max, fraction)
                clock_pin += copy_clock
                clocked = max(clocked, copy_clocked)
                bit_max = max(bit_max, copy_max)
                saving_bits += copy_clock * max(0.0, 1 - copy_max)
                # Spare flops are the layout's own, with no register in the RTL, so their activity stands
                if options.changes and stem == "spare flops":
                    fraction = copy_max
                elif options.changes:
                    require(copy in changes, f"{options.changes} has no register {copy}")
                    fraction = changes[copy] / edges / copy_clocked if copy_clocked else 1.0
                if options.changes:
                    group_change = max(group_change or 0.0, min(1.0, fraction))
                    saving += copy_clock * max(0.0, 1 - min(1.0, fraction))
            cost = len(members) * gate_cost
            estimate = (saving if options.changes else saving_bits) - cost
            register_rows.append((clock_pin, [
                stem, len(members), count, mw(sequential), mw(internal), mw(clock_pin), f"{100 * clocked:.1f}",
                f"{100 * bit_mean:.2f}", f"{100 * bit_max:.2f}",
                "" if group_change is None else f"{100 * group_change:.2f}", mw(saving_bits - cost), mw(estimate),
                "yes" if estimate * 1e3 >= options.saving_mw else ""]))
        register_rows.sort(key=lambda entry: -entry[0])
        listed = [row for _, row in register_rows[:options.registers]]
        flagged = [row for _, row in register_rows if row[-1]]
        listed += [row for row in flagged if row not in listed]
        fit_notes = ", ".join(f"{master} {energy[0] * 1e15:.3f} fJ ({count} flops, {rms * 1e9:.1f} nW rms)"
                              for master, (energy, rms, _, count) in sorted(fits.items()))
        table("Register groups", ["register", "copies", "flops", "total mW", "internal mW", "clock pin mW",
                                  "clocked %", "bit change %", "bit max %", "group change %", "bit-max saving mW",
                                  "saving mW", f">= {options.saving_mw} mW"], listed, [
            f"{len(register_rows)} groups, {len(flops)} flops, {mw(sum(entry[0] for entry in register_rows), 3)} mW "
            f"of clock-pin power; the {options.registers} largest are listed, and every flagged one.",
            "A group is an RTL register, with the generate indices of its scope as [*]; a copy is one instance of "
            "it. The clock-pin power of a flop is its master's clock-pin energy times the transitions at its CLK "
            "pin. That energy comes from a least-squares fit of the flops' internal power over their CLK, QN, D "
            f"and SI transition rates: {fit_notes}.",
            "Clocked is the share of the design's clock edges that reach the group now. Bit change is the mean "
            "share of those edges at which one flop's output changes, and bit max the largest (activity file). "
            "Group change is the largest share, over the copies, of clocked edges at which any bit of a copy "
            "changes, from the workload simulation" + ("" if options.changes else " (not given)") + ".",
            f"Saving is the clock-pin power of each copy times the share of its clocked edges at which it does not "
            f"change, less one clock gate a copy at {gate_cost * 1e6:.3f} uW (the largest internal and leakage "
            f"power of the run's own clock gates). It uses the group change where given, else bit max, which is "
            f"an upper bound; bit-max saving is that bound. The leaf clock nets' charge, which the clock buffers "
            f"carry, is left out."])

        # LEAKAGE
        macro_leakage = split["leakage"]
        table("Leakage", ["part", "mW"], [
            ["macros", mw(macro_leakage)], ["logic (every other cell)", mw(sums[2] - macro_leakage)],
            ["total", mw(sums[2])]], [f"The report's leakage_power_mw is {figures['leakage_power_mw']:.4f} mW."])
    except Failure as failure:
        print(f"FAIL power split: {failure}")
        return 1
    print(f"PASS power split: {len(checks)} sums within {options.tolerance_mw} mW of the report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
