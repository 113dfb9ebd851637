#!/usr/bin/env python3
"""Routing demand against track supply, per layer and region, from the global router's guides."""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

# ASAP7 preferred directions of the signal layers
DIRECTIONS = {"M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V"}
MACRO = "fakeram_256x64"


def read_def(path):
    """Die, track pitches, component units and net membership of a DEF."""
    die = None
    pitches = {}
    masters = {}
    places = {}
    nets = {}
    terminals = defaultdict(list)
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] == "TRACKS" and words[-2] in DIRECTIONS:
                # Layers with several track patterns (M2) give one statement each.
                across = "V" if words[1] == "X" else "H"
                if across == DIRECTIONS[words[-2]]:
                    pitches[words[-2]] = pitches.get(words[-2], 0.0) + 1.0 / int(words[6])
            elif words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
                found = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                if found:
                    places[words[1]] = (int(found.group(1)), int(found.group(2)))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                    words = words[2:]
                if net is None:
                    continue
                for found in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words)):
                    nets[net].append(found.group(1))
                    terminals[net].append((found.group(1), found.group(2)))
                if line.rstrip().endswith(";"):
                    net = None
    if die is None:
        sys.exit(f"congestion_map: no DIEAREA in {path}")
    pitches = {layer: 1.0 / density for layer, density in pitches.items()}
    missing = [layer for layer in DIRECTIONS if layer not in pitches]
    if missing:
        sys.exit(f"congestion_map: no tracks for {' '.join(missing)} in {path}")
    return die, pitches, masters, places, nets, terminals


def broadcast_nets(terminals, masters, sources):
    """Nets driven by the source cells, followed through buffers and inverters to the first logic."""
    outputs = ("Y", "QN", "Q")
    driven_by = {}
    loads = defaultdict(list)
    for net, pins in terminals.items():
        for instance, pin in pins:
            if pin in outputs or pin.startswith("rd_out"):
                driven_by[instance] = net
            else:
                loads[net].append(instance)
    found = set()
    frontier = [net for instance, net in driven_by.items() if sources(instance, masters.get(instance, ""))]
    while frontier:
        net = frontier.pop()
        if net in found:
            continue
        found.add(net)
        for instance in loads[net]:
            if re.match(r"(BUF|INV)x", masters.get(instance, "")) and instance in driven_by:
                frontier.append(driven_by[instance])
    return found


def unit(instance):
    instance = instance.replace("\\", "")
    for name, pattern in (("ingress", r"u_ingress\."), ("sinr buffer", r"u_sinr_buffer\."),
                          ("lane feed", r"u_lane_feed\."), ("slices", r"g_slice\["),
                          ("rate search", r"u_rate_search\."), ("subband pass", r"u_subband_pass\.")):
        if re.match(pattern, instance):
            return name
    return None


def label_cells(nets, masters):
    """A unit for every cell: named registers carry theirs, and unnamed gates take the commonest unit of the
    cells that they share nets with, round by round."""
    labels = {name: unit(name) for name in masters if unit(name)}
    neighbours = defaultdict(list)
    for name, pins in nets.items():
        cells = [pin for pin in pins if pin != "PIN"]
        if name == "clk" or name.startswith("clknet") or len(cells) > 40:
            continue
        for cell in cells:
            neighbours[cell].append(cells)
    for _ in range(30):
        found = {}
        for cell, groups in neighbours.items():
            if cell in labels:
                continue
            votes = defaultdict(int)
            for cells in groups:
                for other in cells:
                    if other in labels:
                        votes[labels[other]] += 1
            if votes:
                found[cell] = max(sorted(votes), key=votes.get)
        if not found:
            break
        labels.update(found)
    return labels


def net_group(name, pins, masters, labels):
    """The class of wire that a net is, from the cells it joins."""
    if name == "clk" or name.startswith(("clknet", "clk_")):
        return "clock"
    if any(masters.get(pin) == MACRO for pin in pins):
        return "SRAM buses"
    units = {labels.get(pin) for pin in pins if pin != "PIN"} - {None}
    if "PIN" in pins:
        return "ports"
    if units == {"slices"}:
        return "within slices"
    if "lane feed" in units and "slices" in units:
        return "feed to slices"
    if "slices" in units:
        return "slices to others"
    if len(units) == 1:
        return "within " + units.pop()
    if units:
        return "between " + " and ".join(sorted(units))
    return "unplaced in a unit"


def read_guides(path):
    guides = defaultdict(list)
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5 and net:
                guides[net].append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    if not guides:
        sys.exit(f"congestion_map: no guides in {path}")
    return guides


def write_png(path, rows):
    """An RGB picture from rows of (r, g, b) tuples."""
    height = len(rows)
    width = len(rows[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(ratio):
    """Blue at no demand, through green and yellow, to red at full and white beyond."""
    if ratio >= 1.0:
        return (255, 255, 255)
    stops = [(0.0, (0, 0, 90)), (0.3, (0, 150, 200)), (0.5, (0, 200, 0)), (0.7, (240, 220, 0)), (0.9, (255, 0, 0))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the global-routed design")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--bin", type=float, default=5.0, help="map bin in um")
    parser.add_argument("--band", type=float, nargs=2, help="logic band bottom and top in um")
    parser.add_argument("--band-x", type=float, nargs=2,
                        help="west and east edge in um of a logic band that runs south to north between two macro "
                             "columns")
    parser.add_argument("--top", type=int, default=8, help="hottest bins listed a layer")
    parser.add_argument("--png", help="picture of every layer's map")
    parser.add_argument("--macro-size", type=float, nargs=2, default=(16.72, 42.0), help="macro width and height, um")
    options = parser.parse_args()

    die, pitches, masters, places, nets, terminals = read_def(options.def_path)
    feed = broadcast_nets(terminals, masters, lambda name, master: unit(name) == "lane feed" and "DFF" in master
                          or unit(name) == "lane feed" and "SDF" in master)
    reads = broadcast_nets(terminals, masters, lambda name, master: master == MACRO)
    guides = read_guides(options.guides)
    units_per_um = 1000
    size = int(options.bin * units_per_um)
    columns = (die[2] - die[0] + size - 1) // size
    rows = (die[3] - die[1] + size - 1) // size

    # DEMAND
    # A guide longer than one gcell along its layer is a wire: it adds its length, in bins it crosses, to
    # each bin, in tracks. Single-gcell guides are pin and via patches and are left out.
    gcell = min(min(box[2] - box[0], box[3] - box[1]) for boxes in guides.values() for box in boxes)
    demand = {layer: defaultdict(float) for layer in DIRECTIONS}
    groups = {layer: defaultdict(lambda: defaultdict(float)) for layer in DIRECTIONS}
    group_of = {}
    labels = label_cells(nets, masters)
    used = 0
    for net, boxes in guides.items():
        if net in feed:
            group = "feed broadcast"
        elif net in reads:
            group = "SRAM read buses"
        else:
            group = group_of.setdefault(net, net_group(net, nets.get(net, []), masters, labels))
        for x0, y0, x1, y1, layer in boxes:
            if layer not in DIRECTIONS:
                continue
            along = (x1 - x0) if DIRECTIONS[layer] == "H" else (y1 - y0)
            if along <= gcell:
                continue
            used += 1
            for column in range(x0 // size, min(columns, (x1 - 1) // size + 1)):
                for row in range(y0 // size, min(rows, (y1 - 1) // size + 1)):
                    low_x, low_y = max(x0, column * size), max(y0, row * size)
                    high_x, high_y = min(x1, (column + 1) * size), min(y1, (row + 1) * size)
                    if DIRECTIONS[layer] == "H":
                        tracks = (high_x - low_x) / size * max(1, round((high_y - low_y) / gcell))
                    else:
                        tracks = (high_y - low_y) / size * max(1, round((high_x - low_x) / gcell))
                    demand[layer][(column, row)] += tracks
                    groups[layer][(column, row)][group] += tracks
    if used == 0:
        sys.exit("congestion_map: no wire guides on M2 to M7")

    # SUPPLY
    # Tracks a bin offers across its width, before the supply straps and macro blockages take their share.
    supply = {layer: size / pitches[layer] for layer in DIRECTIONS}

    totals = defaultdict(float)
    for layer in DIRECTIONS:
        for key, value in groups[layer].items():
            for group, tracks in value.items():
                totals[group] += tracks * options.bin
    print(f"guides {options.guides}: {len(guides)} nets, gcell {gcell / units_per_um:.2f} um, "
          f"bins {options.bin:g} um ({columns} x {rows})")
    print("wire length by class (um, from guides): " +
          ", ".join(f"{group} {length:.0f}" for group, length in sorted(totals.items(), key=lambda x: -x[1])))

    # REGIONS
    # A band given as an x range lies between two macro columns, whose ends are the lowest and highest macro edges.
    # The ends of the core are full width, and a bin belongs to the region that holds its centre.
    macro_size = [int(value * units_per_um) for value in options.macro_size]
    macros = sorted(place for name, place in places.items() if masters[name] == MACRO)
    region_of = {}
    if options.band_x:
        if not macros:
            sys.exit(f"congestion_map: no {MACRO} in {options.def_path} to bound the columns")
        west, east = (int(value * units_per_um) for value in options.band_x)
        south = min(y for _, y in macros)
        north = max(y for _, y in macros) + macro_size[1]
        for column in range(columns):
            for row in range(rows):
                x, y = (column + 0.5) * size, (row + 0.5) * size
                if y < south:
                    region_of[(column, row)] = "south end"
                elif y > north:
                    region_of[(column, row)] = "north end"
                elif x < west:
                    region_of[(column, row)] = "west column"
                elif x > east:
                    region_of[(column, row)] = "east column"
                else:
                    region_of[(column, row)] = "band"
        regions = ["band", "north end", "south end", "west column", "east column"]
        for region in regions:
            keys = [key for key, name in region_of.items() if name == region]
            low_x, high_x = min(c for c, _ in keys) * options.bin, (max(c for c, _ in keys) + 1) * options.bin
            low_y, high_y = min(r for _, r in keys) * options.bin, (max(r for _, r in keys) + 1) * options.bin
            print(f"{region}: x {low_x:g}-{high_x:g} um, y {low_y:g}-{high_y:g} um, {len(keys)} bins")

    for layer in DIRECTIONS:
        ratios = {key: value / supply[layer] for key, value in demand[layer].items()}
        if options.band_x:
            means = []
            for region in regions:
                keys = [key for key, name in region_of.items() if name == region]
                means.append(f"{region} mean {100 * sum(ratios.get(key, 0.0) for key in keys) / len(keys):.1f}%")
            print(f"{layer} ({DIRECTIONS[layer]}, pitch {pitches[layer] / units_per_um:.3f} um): " + ", ".join(means) +
                  f", bins over 70% {sum(1 for r in ratios.values() if r > 0.7)}, "
                  f"over 90% {sum(1 for r in ratios.values() if r > 0.9)}")
        if options.band:
            low, high = (int(value * units_per_um) // size for value in options.band)
            band = [ratio for (column, row), ratio in ratios.items() if low <= row < high]
            below = [ratio for (column, row), ratio in ratios.items() if row < low]
            band_rows = high - low
            print(f"{layer} ({DIRECTIONS[layer]}, pitch {pitches[layer] / units_per_um:.3f} um): "
                  f"band mean {100 * sum(band) / max(1, columns * band_rows):.1f}%, "
                  f"macro row mean {100 * sum(below) / max(1, columns * low):.1f}%, "
                  f"bins over 70% {sum(1 for r in ratios.values() if r > 0.7)}, "
                  f"over 90% {sum(1 for r in ratios.values() if r > 0.9)}")
        hottest = sorted(ratios.items(), key=lambda item: -item[1])[:options.top]
        for (column, row), ratio in hottest:
            share = groups[layer][(column, row)]
            total = sum(share.values())
            parts = ", ".join(f"{group} {100 * tracks / total:.0f}%"
                              for group, tracks in sorted(share.items(), key=lambda x: -x[1])[:3])
            where = f" {region_of[(column, row)]}" if region_of else ""
            print(f"  {layer} ({column * options.bin:.0f}-{(column + 1) * options.bin:.0f}, "
                  f"{row * options.bin:.0f}-{(row + 1) * options.bin:.0f}) um{where}: {100 * ratio:.0f}% ({parts})")

    # PIN EDGES
    # Wires that cross a band edge over the columns' length, against the horizontal tracks there.
    if options.band_x:
        for edge in (west, east):
            crossing = defaultdict(set)
            for net, boxes in guides.items():
                for x0, y0, x1, y1, layer in boxes:
                    if DIRECTIONS.get(layer) == "H" and x0 < edge < x1 and y0 < north and y1 > south:
                        crossing[layer].add(net)
            print(f"band edge x = {edge / units_per_um:.2f} um: " +
                  ", ".join(f"{layer} {len(crossing[layer])} wires against {(north - south) / pitches[layer]:.0f} "
                            f"tracks" for layer in DIRECTIONS if DIRECTIONS[layer] == "H"))

    # PIN CHANNELS
    # Wires that leave a channel between two macros upward, half a micron below the macro tops, against the
    # vertical tracks there.
    if macros and not options.band_x:
        middle = macros[0][1] + macro_size[1] - units_per_um // 2
        for left, right in zip(macros, macros[1:]):
            start, end = left[0] + macro_size[0], right[0]
            if end - start < 2 * units_per_um:
                continue
            crossing = defaultdict(set)
            for net, boxes in guides.items():
                for x0, y0, x1, y1, layer in boxes:
                    if DIRECTIONS.get(layer) == "V" and y0 < middle < y1 and x0 < end and x1 > start:
                        crossing[layer].add(net)
            wires = set().union(*crossing.values()) if crossing else set()
            tracks = sum((end - start) / pitches[layer] for layer in DIRECTIONS if DIRECTIONS[layer] == "V")
            print(f"channel {start / units_per_um:.1f}-{end / units_per_um:.1f} um: {len(wires)} wires "
                  f"(" + ", ".join(f"{layer} {len(crossing[layer])}" for layer in sorted(crossing)) +
                  f") against {tracks:.0f} vertical tracks on M3, M5 and M7")

    if options.png:
        scale = 4
        maps = []
        for layer in DIRECTIONS:
            block = []
            for row in reversed(range(rows)):
                line = []
                for column in range(columns):
                    ratio = demand[layer].get((column, row), 0.0) / supply[layer]
                    line.extend([colour(ratio)] * scale)
                block.extend([line] * scale)
            maps.append(block)
        if rows > columns:
            # A tall die reads better with the layers side by side.
            picture = [sum((block[index] + [(255, 255, 255)] * 2 for block in maps), [])
                       for index in range(rows * scale)]
            start = "west"
        else:
            picture = []
            for block in maps:
                picture.extend(block)
                picture.extend([[(255, 255, 255)] * (columns * scale)] * 2)
            start = "top"
        write_png(options.png, picture)
        print(f"picture {options.png}: layers {' '.join(DIRECTIONS)} from the {start}, north up")


if __name__ == "__main__":
    main()
