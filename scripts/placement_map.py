#!/usr/bin/env python3
"""Where each unit of the block lies in a placed DEF, by columns of the core from west to east."""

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--columns", type=int, default=10)
    args = parser.parse_args()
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
