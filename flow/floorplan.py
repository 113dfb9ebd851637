#!/usr/bin/env python3

import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MACRO_MASTER = "fakeram_256x64"
TAP_MASTER = "TAPCELL_ASAP7_75t_L"
PAIRS = 5
JOINT_SPACING = 0.072  # wide-metal spacing of M4, between the obstructions of back-to-back macros


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def read_instances(netlist, masters):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(netlist) as verilog:
        for line in verilog:
            found = pattern.match(line)
            if found and found.group(1) in masters:
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def scan_twin(master):
    """DFFHQNxN becomes SDFHxN after the swap, in the same threshold flavour."""
    found = re.match(r"DFFHQNx(\d)(_ASAP7_75t_\w+)$", master)
    return f"SDFHx{found.group(1)}{found.group(2)}" if found else master


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def tap_estimate(core_width, core_height, macro_height, channel, end_gap, halo, distance):
    """Taps and end caps for the row pieces that the keep-outs leave.

    Each piece gets an end cap at both ends, and a piece longer than twice the distance gets
    a tap every two distances, since taps alternate between rows.
    """
    def per_piece(length):
        return 2 + (length / (2 * distance) if length > 2 * distance else 0)

    rows = int(core_height / ROW_HEIGHT)
    macro_rows = int(macro_height / ROW_HEIGHT + 0.999)
    pieces = PAIRS * per_piece(channel - 2 * halo)
    if end_gap > halo:
        pieces += 2 * per_piece(end_gap - halo)
    return round((rows - macro_rows) * per_piece(core_width) + macro_rows * pieces)


def main():
    parser = argparse.ArgumentParser(
        description="Derive the die, the core and the macro row from the synthesized netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    settings = read_settings(options.config)
    utilization = float(settings["TARGET_UTILIZATION"])
    aspect = float(settings["TARGET_ASPECT"])
    margin = float(settings["CORE_MARGIN_UM"])
    channel = float(settings["MACRO_CHANNEL"])
    halo = [float(value) for value in settings["MACRO_HALO"].split()]
    tap_distance = float(settings["TAP_DISTANCE"])

    sizes, classes = read_lef_sizes(options.lef)
    counts = read_instances(options.netlist, sizes)
    if MACRO_MASTER not in counts:
        sys.exit(f"floorplan: no {MACRO_MASTER} in {options.netlist}")

    # CELL AREA AFTER THE SCAN SWAP
    cell_area = 0.0
    macro_area = 0.0
    for master, count in counts.items():
        width, height = sizes[scan_twin(master)]
        if classes.get(master, "").startswith("BLOCK"):
            macro_area += count * width * height
        else:
            cell_area += count * width * height
    macro_count = counts[MACRO_MASTER]
    macro_width, macro_height = sizes[MACRO_MASTER]
    if macro_count != 2 * PAIRS:
        sys.exit(f"floorplan: expected {2 * PAIRS} macros, found {macro_count}")

    # CORE FROM UTILIZATION, TAPS BY ITERATION
    tap_width, tap_height = sizes[TAP_MASTER]
    row_length = PAIRS * (2 * macro_width + channel)
    taps = 0
    for _ in range(5):
        area = (cell_area + taps * tap_width * tap_height + macro_area) / utilization
        # The die is aspect to 1, and the core is the die less the margin on every side.
        linear = 2 * margin * (aspect + 1)
        die_height = (linear + math.sqrt(linear * linear - 4 * aspect * (4 * margin * margin - area))) \
            / (2 * aspect)
        core_height = snap(die_height - 2 * margin, ROW_HEIGHT)
        core_width = snap(area / core_height, SITE_WIDTH)
        end_gap = (core_width - row_length) / 2
        taps = tap_estimate(core_width, core_height, macro_height + halo[1], channel, end_gap, halo[0],
                            tap_distance)

    if end_gap < halo[0]:
        sys.exit(f"floorplan: the macro row ({row_length:.2f} um) does not fit the core ({core_width:.2f} um)")

    die_width = round(core_width + 2 * margin, 4)
    die_height = round(core_height + 2 * margin, 4)
    core_area = core_width * core_height
    expected = (cell_area + taps * tap_width * tap_height + macro_area) / core_area

    # MACRO ROW
    # Pair k holds a mirrored macro (pins east) and an upright one (pins west) around a channel.
    # Every macro starts on a site, so the channel and the joints between pairs round up to one.
    # A joint of less than the wide-metal spacing leaves the router a marker between the two
    # macros' M4 obstructions.
    offsets = []
    row_end = 0.0
    for _ in range(PAIRS):
        offsets.append(row_end)
        offsets.append(snap_up(row_end + macro_width + channel, SITE_WIDTH))
        row_end = snap_up(offsets[-1] + macro_width + JOINT_SPACING, SITE_WIDTH)
    start = margin + snap((core_width - row_end) / 2, SITE_WIDTH)
    macro_x = [round(start + offset, 4) for offset in offsets]
    macro_y = margin

    with open(options.out, "w") as out:
        out.write(f"# cell area {cell_area:.1f} um2 (scan flops), {taps} taps, macro area {macro_area:.1f} um2\n")
        out.write(f"# core {core_width:.3f} x {core_height:.3f} um, utilization {100 * expected:.2f}%\n")
        out.write(f"export DIE_AREA = 0 0 {die_width} {die_height}\n")
        out.write(f"export CORE_AREA = {margin} {margin} {round(margin + core_width, 4)} "
                  f"{round(margin + core_height, 4)}\n")
        out.write(f"export MACRO_ROW_X = {' '.join(f'{x:.3f}' for x in macro_x)}\n")
        out.write(f"export MACRO_ROW_Y = {macro_y}\n")
        out.write(f"export LOGIC_BAND = {round(macro_y + macro_height + halo[1], 4)} "
                  f"{round(margin + core_height, 4)}\n")
    print(f"die {die_width} x {die_height} um, core {core_width:.3f} x {core_height:.3f} um, "
          f"expected utilization {100 * expected:.2f}%")


if __name__ == "__main__":
    main()
