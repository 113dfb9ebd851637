"""List the GDS layers that differ between two layouts, and fail if any base layer is among them."""

import argparse
import collections
import re
import sys
import time

import klayout.db as db

# Routing metals and vias from M1 upward, in every purpose (drawing, pin, label, net, blockage). V0,
# the local interconnect (LIG, LISD), SDT, gate, fin, active, wells, implants, Vt layers and the cell
# boundary are base layers, and so is any layer that the map does not name.
METAL = re.compile(r"^(M[1-9]|V[1-9])$")


def read_layer_map(path):
    names = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or not (words[2].isdigit() and words[3].isdigit()):
                raise ValueError(f"{path}:{number}: unparsed layer map line")
            names[(int(words[2]), int(words[3]))] = (words[0], words[1])
    if not names:
        raise ValueError(f"{path}: no layers")
    return names


def classify(names, layer):
    if layer not in names:
        return "(not in the layer map)", "base"
    layer_name, purpose = names[layer]
    return f"{layer_name} {purpose}", "metal" if METAL.match(layer_name) else "base"


def read_top(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def layer_indexes(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def empty_layer(layout, layer):
    return layout.layer(db.LayerInfo(*layer))


# Every layer is XORed flat over the top cell, tile by tile, in one pass.
def xor_areas(before, after, layers, tile_um, threads):
    processor = db.TilingProcessor()
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.dbu = before[0].dbu
    outputs = {}
    lines = []
    for number, layer in enumerate(layers):
        for side, (layout, top, indexes) in (("a", before), ("b", after)):
            index = indexes.get(layer)
            if index is None:
                index = empty_layer(layout, layer)
            processor.input(f"{side}{number}", layout, top.cell_index(), index)
        outputs[layer] = db.Region()
        processor.output(f"o{number}", outputs[layer])
        lines.append(f"_output(o{number}, a{number} ^ b{number});")
    processor.queue("\n".join(lines))
    processor.execute("changed masks")
    scale = before[0].dbu ** 2
    return {layer: region.area() * scale for layer, region in outputs.items()}


def texts(layout, top, index):
    found = collections.Counter()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--from", dest="before", required=True, help="GDS of the level before")
    parser.add_argument("--to", dest="after", required=True, help="GDS of the new level")
    parser.add_argument("--layer-map", required=True, help="the kit's layer map (name purpose layer datatype)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=50.0)
    options = parser.parse_args()

    start = time.time()
    try:
        names = read_layer_map(options.layer_map)
        before_layout, before_top = read_top(options.before)
        after_layout, after_top = read_top(options.after)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL changed masks: {error}")
        return 1
    if before_top.name != after_top.name or before_layout.dbu != after_layout.dbu:
        print(f"FAIL changed masks: top cell {before_top.name} at {before_layout.dbu} um against "
              f"{after_top.name} at {after_layout.dbu} um")
        return 1

    before_indexes = layer_indexes(before_layout)
    after_indexes = layer_indexes(after_layout)
    layers = sorted(set(before_indexes) | set(after_indexes))
    print(f"changed masks from {options.before} to {options.after}")
    print(f"top cell {before_top.name}, {len(layers)} layers, tiles of {options.tile_um:g} um, "
          f"{options.threads} threads")

    areas = xor_areas((before_layout, before_top, before_indexes), (after_layout, after_top, after_indexes),
                      layers, options.tile_um, options.threads)

    changed = []
    for layer in layers:
        text_before = texts(before_layout, before_top, before_indexes.get(layer))
        text_after = texts(after_layout, after_top, after_indexes.get(layer))
        text_changes = sum(((text_before - text_after) + (text_after - text_before)).values())
        if areas[layer] > 0 or text_changes:
            name, kind = classify(names, layer)
            changed.append((name, layer, kind, areas[layer], text_changes))

    print()
    print(f"{'layer':<24} {'number':<8} {'class':<6} {'area um2':>14}  texts")
    for name, layer, kind, area, text_changes in changed:
        print(f"{name:<24} {f'{layer[0]}/{layer[1]}':<8} {kind:<6} {area:>14.4f}  {text_changes}")
    if not changed:
        print("(none)")
    print()

    seconds = time.time() - start
    base = [f"{name} {layer[0]}/{layer[1]}" for name, layer, kind, _, _ in changed if kind == "base"]
    metal = [entry for entry in changed if entry[2] == "metal"]
    if base:
        print(f"FAIL changed masks: {len(base)} base layers differ ({', '.join(base)}), "
              f"{len(metal)} metal and via layers differ, {seconds:.0f} s")
        return 1
    print(f"PASS changed masks: no base layer differs, {len(metal)} metal and via layers differ, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
