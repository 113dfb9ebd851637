#!/usr/bin/env python3
"""Where each unit of the block lies in a placed DEF, by columns of the core from west to east or along the
data flow."""

import argparse
import re
import sys
from collections import defaultdict

UNITS = [
    ("ingress", r"u_ingress\.|u_reset_sync\."),
    ("sinr buffer", r"u_sinr_buffer\."),
    ("lane feed", r"u_lane_feed\."),
    ("slices", r"g_slice\[\d+\]\."),
    ("rate search", r"u_rate_search\."),
    ("subband pass", r"u_subband_pass\."),
]
SKIPPED = re.compile(r"^(PHY_|TAP_|FILLER|TAPCELL|clkbuf|clkload|sram_clock|spare_)")

# DATA FLOW
# Units in the plan's order from the input pins to the output pins. A name takes the first pattern that it
# matches, so the rest of a module is matched last.
FLOW = [
    ("ingress port", "input end"),
    ("parser", "input end"),
    ("shadow tables", "input end"),
    ("SRAM write registers", "from the ingress"),
    ("read select bank 0", "bank 0 pin edge"),
    ("read select bank 1", "bank 1 pin edge"),
    ("read select join", "middle"),
    ("SRAM read register", "middle"),
    ("lane feed", "middle"),
    ("slice array", "along the feed"),
    ("rate search", "output end"),
    ("subband pass", "output end"),
    ("result FIFO", "output end"),
    ("output registers", "output end"),
]
DIRECTIONS = {"north-south": (1, True), "west-east": (0, False)}
FLOW_PATTERNS = [
    ("ingress port", r"u_ingress\.(in_|sinr_ready)|u_reset_sync\."),
    ("shadow tables", r"u_ingress\.(shadow_|table_|u_table_gate|copy_|stage_|late_|cfg_)"),
    ("parser", r"u_ingress\."),
    ("SRAM write registers", r"u_sinr_buffer\.(write_data|bank_)"),
    ("read select bank 0", r"u_sinr_buffer\.read_select\[0\]"),
    ("read select bank 1", r"u_sinr_buffer\.read_select\[1\]"),
    ("SRAM read register", r"u_sinr_buffer\.read_"),
    ("lane feed", r"u_lane_feed\."),
    ("slice array", r"g_slice\["),
    ("rate search", r"u_rate_search\."),
    ("result FIFO", r"u_subband_pass\.(fifo_|write_pointer|read_pointer|u_fifo_gate|report_word_sent)"),
    ("output registers", r"u_subband_pass\.res_"),
    ("subband pass", r"u_subband_pass\."),
]
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def read_components(path):
    """The die in um and every placed or fixed component as (name, master, x, y) in um."""
    components = []
    die = None
    scale = 1000
    inside = False
    name = master = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = [number / scale for number in numbers[:4]]
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside:
                if words[0] == "-":
                    name, master = words[1].replace("\\", ""), words[2]
                for status in ("PLACED", "FIXED"):
                    if name and status in words:
                        at = words.index(status)
                        components.append((name, master, int(words[at + 2]) / scale, int(words[at + 3]) / scale))
                        name = None
    if die is None:
        sys.exit(f"FAIL placement map: no DIEAREA in {path}")
    return die, components


def read_def(path):
    die, components = read_components(path)
    units = defaultdict(list)
    for name, master, x, _ in components:
        if SKIPPED.match(name) or master.startswith("fakeram"):
            continue
        units["all cells"].append(x)
        unit = unit_of(name)
        if unit:
            units[unit].append(x)
            if unit == "slices":
                slice_index = int(re.match(r"g_slice\[(\d+)\]", name).group(1))
                units[f"slice {slice_index}"].append(x)
    return die[2] - die[0], units


def read_nets(path):
    """Every net of a DEF as a list of (instance, pin), instance names without escapes."""
    nets = {}
    inside = False
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                inside = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not inside:
                continue
            if words[0] == "-":
                net = words[1]
                nets[net] = []
            if net is not None:
                for found in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    nets[net].append((found.group(1).replace("\\", ""), found.group(2)))
                if line.rstrip().endswith(";"):
                    net = None
    if not nets:
        sys.exit(f"FAIL placement map: no nets in {path}")
    return nets


def read_select_banks(components, nets):
    """The banks whose macro outputs reach each gate of the read-back select, followed through combinational
    cells from the macros' rd_out pins to the first register."""
    masters = {name: master for name, master, _, _ in components}
    driver = {}
    loads = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if pin in ("Y", "QN", "Q", "CLK_OUT", "GCLK") or pin.startswith("rd_out"):
                driver.setdefault(net, instance)
            else:
                loads[net].append(instance)
    outputs = defaultdict(list)
    for net, instance in driver.items():
        outputs[instance].append(net)
    banks = defaultdict(set)
    for name, master in masters.items():
        found = re.match(r"u_sinr_buffer\.g_bank\[(\d)\]", name)
        if not (found and master.startswith("fakeram")):
            continue
        frontier = list(outputs[name])
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance in loads[net]:
                if SEQUENTIAL.match(masters.get(instance, "")):
                    continue
                banks[instance].add(int(found.group(1)))
                frontier.extend(outputs[instance])
    if not banks:
        sys.exit("FAIL placement map: no gate reads an SRAM macro output")
    return banks


def flow_cells(path):
    """The die in um, the macro places, and every cell of a data-flow unit as (unit, name, x, y)."""
    die, components = read_components(path)
    banks = read_select_banks(components, read_nets(path))
    cells = []
    for name, master, x, y in components:
        if SKIPPED.match(name) or master.startswith("fakeram"):
            continue
        unit = next((unit for unit, pattern in FLOW_PATTERNS if re.match(pattern, name)), None)
        if unit is None and name in banks:
            unit = "read select join" if len(banks[name]) > 1 else f"read select bank {min(banks[name])}"
        if unit:
            cells.append((unit, name, x, y))
    macros = [(x, y) for _, master, x, y in components if master.startswith("fakeram")]
    found = {unit for unit, _, _, _ in cells}
    missing = [unit for unit, _ in FLOW if unit not in found]
    if missing:
        sys.exit(f"FAIL placement map: no cells of {', '.join(missing)} in {path}")
    return die, macros, cells


def spread(values):
    """Mean and the 10th and 90th percentile."""
    ordered = sorted(values)
    return (sum(ordered) / len(ordered), ordered[len(ordered) // 10],
            ordered[min(len(ordered) - 1, (9 * len(ordered)) // 10)])


def print_flow(path, direction):
    _, _, cells = flow_cells(path)
    places = defaultdict(list)
    for unit, name, x, y in cells:
        places[unit].append((x, y))
        if unit == "slice array":
            places["slice " + re.match(r"g_slice\[(\d+)\]", name).group(1)].append((x, y))
    plan = {unit: f"{rank:>2} {place}" for rank, (unit, place) in enumerate(FLOW, 1)}
    axis, descending = DIRECTIONS[direction]
    order = direction.replace("-", " to ")

    def row(unit, label):
        y, y_low, y_high = spread([y for _, y in places[unit]])
        x, x_low, x_high = spread([x for x, _ in places[unit]])
        line = (f"{label:<22}{plan.get(unit, ''):<20}{len(places[unit]):>6}{y:>8.1f}{y_low:>7.1f}-{y_high:<6.1f}"
                f"{x:>7.1f}{x_low:>7.1f}-{x_high:<6.1f}")
        return (x, y)[axis], line

    header = f"{'':<22}{'plan':<20}{'cells':>6}{'y':>8}{'y 10-90%':>14}{'x':>7}{'x 10-90%':>14}"
    print(f"units of {path}, {order} (um)")
    print(header)
    for _, line in sorted((row(unit, unit) for unit, _ in FLOW), reverse=descending):
        print(line)
    print()
    print(f"slices, {order} (um)")
    print(header)
    slices = [unit for unit in places if re.match(r"slice \d+$", unit)]
    for _, line in sorted((row(unit, unit) for unit in slices), reverse=descending):
        print(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--columns", type=int, default=10)
    parser.add_argument("--flow", choices=sorted(DIRECTIONS),
                        help="mean place of each unit of the data flow, in the flow's direction, in place of the "
                             "columns")
    args = parser.parse_args()
    if args.flow:
        print_flow(args.def_path, args.flow)
        return
    width, units = read_def(args.def_path)
    if not units:
        sys.exit(f"FAIL placement map: no unit cells in {args.def_path}")
    step = width / args.columns
    header = "".join(f"{int(index * step):>6}" for index in range(args.columns))
    print(f"{'cells per column (x in um)':<28}{header}  {'mean x':>7}")
    names = ["all cells"] + [unit for unit, _ in UNITS] + sorted((unit for unit in units if unit.startswith("slice ")),
                                                 key=lambda unit: int(unit.split()[1]))
    for unit in names:
        xs = units.get(unit, [])
        if not xs:
            continue
        counts = [0] * args.columns
        for x in xs:
            counts[min(int(x / step), args.columns - 1)] += 1
        cells = "".join(f"{count:>6}" for count in counts)
        print(f"{unit:<28}{cells}  {sum(xs) / len(xs):>7.1f}")


if __name__ == "__main__":
    main()
