#!/usr/bin/env python3
"""Picture of a placed DEF with each unit's cells in its own colour."""

import argparse
import re
import struct
import sys
import zlib

from placement_map import read_components, unit_of

COLOURS = {
    "ingress": (230, 60, 60),
    "sinr buffer": (240, 150, 40),
    "lane feed": (240, 230, 60),
    "slices": (70, 170, 90),
    "rate search": (200, 80, 220),
    "subband pass": (60, 200, 230),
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
    args = parser.parse_args()
    die, cells, macros = read_def(args.def_path)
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
    for column in range(args.width):
        pixels[column] = pixels[(height - 1) * args.width + column] = OUTLINE
    for row in range(height):
        pixels[row * args.width] = pixels[row * args.width + args.width - 1] = OUTLINE
    write_png(args.out, args.width, height, pixels)


if __name__ == "__main__":
    main()
