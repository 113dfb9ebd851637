#!/usr/bin/env python3
"""Picture of a routed DEF with the wiring of chosen nets drawn over its cells, one colour for each layer."""

import argparse
import fnmatch
import re
import sys

from placement_map import read_components
from placement_picture import write_png

LAYER_COLOURS = {
    "M1": (255, 255, 255), "M2": (90, 140, 255), "M3": (80, 220, 120), "M4": (255, 210, 60),
    "M5": (255, 120, 40), "M6": (230, 60, 200), "M7": (60, 230, 230),
}
CELL = (55, 55, 55)
SPARE = (120, 120, 120)
USED = (255, 70, 70)
MACRO = (30, 45, 90)
OUTLINE = (200, 200, 200)
SKIPPED = re.compile(r"^(PHY_|TAP_|FILLER|TAPCELL)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_wiring(path, patterns):
    """Segments (layer, x1, y1, x2, y2) in DEF units of every net whose name matches a pattern."""
    segments = []
    names = set()
    text = open(path).read()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        sys.exit(f"FAIL eco picture: no NETS section in {path}")
    for statement in nets.group(1).split(";"):
        header = re.match(r"\s*-\s+(\S+)", statement)
        if not header:
            continue
        name = header.group(1).replace("\\", "")
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            continue
        names.add(name)
        for route in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)|\bNEW\b", statement)[1:]:
            words = route.split()
            if not words:
                continue
            layer = words[0]
            points = []
            for x, y in POINT.findall(route):
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            for first, second in zip(points, points[1:]):
                segments.append((layer, *first, *second))
    return names, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", nargs="+", required=True, help="net name patterns")
    parser.add_argument("--used", nargs="*", default=[], help="instance name patterns drawn as used spares")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--units", type=int, default=1000, help="DEF units per um")
    parser.add_argument("--macro-size", type=float, nargs=2, default=(16.72, 42.0), help="macro width and height, um")
    args = parser.parse_args()

    die, components = read_components(args.def_path)
    names, segments = read_wiring(args.def_path, args.nets)
    if not segments:
        sys.exit(f"FAIL eco picture: no wiring on nets {' '.join(args.nets)}")
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [(0, 0, 0)] * (args.width * height)

    def put(x, y, colour):
        column = min(args.width - 1, max(0, int((x - die[0]) * scale)))
        row = min(height - 1, max(0, height - 1 - int((y - die[1]) * scale)))
        pixels[row * args.width + column] = colour

    used = []
    for name, master, x, y in components:
        if master.startswith("fakeram"):
            for dx in range(int(args.macro_size[0] * scale)):
                for dy in range(int(args.macro_size[1] * scale)):
                    put(x + dx / scale, y + dy / scale, MACRO)
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in args.used):
            used.append((x, y))
        elif not SKIPPED.match(name):
            put(x, y, SPARE if name.startswith("spare_") else CELL)
    for layer, x1, y1, x2, y2 in segments:
        colour = LAYER_COLOURS.get(layer, OUTLINE)
        steps = max(1, int(max(abs(x2 - x1), abs(y2 - y1)) / args.units * scale * 2))
        for step in range(steps + 1):
            put((x1 + (x2 - x1) * step / steps) / args.units, (y1 + (y2 - y1) * step / steps) / args.units, colour)
    for x, y in used:
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                put(x + dx / scale, y + dy / scale, USED)
    for column in range(args.width):
        pixels[column] = pixels[(height - 1) * args.width + column] = OUTLINE
    for row in range(height):
        pixels[row * args.width] = pixels[row * args.width + args.width - 1] = OUTLINE
    write_png(args.out, args.width, height, pixels)
    print(f"eco picture: {len(names)} nets, {len(segments)} segments, {len(used)} used spares, {args.out}")


if __name__ == "__main__":
    main()
