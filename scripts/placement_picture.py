#!/usr/bin/env python3
"""Picture of a placed DEF with each unit's cells in its own colour."""

import argparse
import re
import struct
import sys
import zlib

from placement_map import flow_cells, read_components, unit_of

COLOURS = {
    "ingress": (230, 60, 60),
    "sinr buffer": (240, 150, 40),
    "lane feed": (240, 230, 60),
    "slices": (70, 170, 90),
    "rate search": (200, 80, 220),
    "subband pass": (60, 200, 230),
}
FLOW_COLOURS = {
    "ingress port": (255, 40, 40),
    "parser": (255, 140, 140),
    "shadow tables": (210, 0, 110),
    "SRAM write registers": (255, 150, 0),
    "read select bank 0": (255, 230, 60),
    "read select bank 1": (255, 230, 60),
    "read select join": (255, 230, 60),
    "SRAM read register": (255, 255, 190),
    "lane feed": (255, 255, 255),
    "slice array": (70, 170, 90),
    "rate search": (200, 80, 220),
    "subband pass": (60, 200, 230),
    "result FIFO": (60, 110, 255),
    "output registers": (160, 220, 255),
}
OTHER = (110, 110, 110)
MACRO = (40, 60, 120)
OUTLINE = (200, 200, 200)
BACKGROUND = (0, 0, 0)
SKIPPED = re.compile(r"^(PHY_|TAP_|FILLER|TAPCELL)")


def colour_of(name):
    return COLOURS.get(unit_of(name), OTHER)


def read_def(path):
    die, components = read_components(path)
    cells = [(x, y, colour_of(name)) for name, master, x, y in components
             if not SKIPPED.match(name) and not master.startswith("fakeram")]
    macros = [(x, y) for _, master, x, y in components if master.startswith("fakeram")]
    if not cells:
        sys.exit(f"FAIL placement picture: no placed cells in {path}")
    return die, cells, macros


def read_flow(path):
    """Cells coloured by data-flow unit, the macros, and each unit's and each slice's mean place."""
    die, components = read_components(path)
    _, macros, flow = flow_cells(path)
    units = {name: unit for unit, name, _, _ in flow}
    cells = [(x, y, FLOW_COLOURS[units[name]] if name in units else OTHER) for name, master, x, y in components
             if not SKIPPED.match(name) and not master.startswith("fakeram")]
    places = {}
    for unit, name, x, y in flow:
        keys = [unit] + (["slice " + re.match(r"g_slice\[(\d+)\]", name).group(1)] if unit == "slice array" else [])
        for key in keys:
            places.setdefault(key, []).append((x, y))
    means = {key: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
             for key, points in places.items()}
    return die, cells, macros, means


def write_png(path, width, height, pixels):
    rows = b"".join(b"\0" + bytes(channel for pixel in pixels[row * width:(row + 1) * width] for channel in pixel)
                    for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--macro-size", type=float, nargs=2, default=(16.72, 42.0), help="macro width and height, um")
    parser.add_argument("--flow", action="store_true",
                        help="colour the units of the data flow and mark each unit's mean place with a cross")
    args = parser.parse_args()
    if args.flow:
        die, cells, macros, means = read_flow(args.def_path)
    else:
        die, cells, macros = read_def(args.def_path)
        means = {}
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [BACKGROUND] * (args.width * height)

    def put(x, y, colour):
        column = min(args.width - 1, max(0, int((x - die[0]) * scale)))
        row = min(height - 1, max(0, height - 1 - int((y - die[1]) * scale)))
        pixels[row * args.width + column] = colour

    for x, y in macros:
        steps = int(args.macro_size[0] * scale), int(args.macro_size[1] * scale)
        for dx in range(steps[0]):
            for dy in range(steps[1]):
                put(x + dx / scale, y + dy / scale, MACRO)
    for x, y, colour in sorted(cells, key=lambda cell: cell[2] != OTHER):
        put(x, y, colour)
    # A black-edged cross marks each unit's mean, and a small white one each slice's.
    for key, (x, y) in means.items():
        if re.match(r"slice \d+$", key):
            arm, colour = 3, (255, 255, 255)
        else:
            arm, colour = 8, FLOW_COLOURS[key]
        for edge, paint in ((1, BACKGROUND), (0, colour)):
            for step in range(-arm - edge, arm + edge + 1):
                for side in range(-edge, edge + 1):
                    put(x + step / scale, y + side / scale, paint)
                    put(x + side / scale, y + step / scale, paint)
    for column in range(args.width):
        pixels[column] = pixels[(height - 1) * args.width + column] = OUTLINE
    for row in range(height):
        pixels[row * args.width] = pixels[row * args.width + args.width - 1] = OUTLINE
    write_png(args.out, args.width, height, pixels)


if __name__ == "__main__":
    main()
