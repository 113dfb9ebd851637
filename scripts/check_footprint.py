#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

import check_floorplan
import compare_levels

# A supply strap spans the core along its layer within this, in um.
SPAN_TOLERANCE_UM = 0.05
DEF_ORIENTATIONS = {name: code for code, name in check_floorplan.ORIENTATIONS.items()}


def microns(value, units):
    return f"{value / units:.3f}"


# POWER GRID
# The pin layers of the core grid, its supply nets and the stripe of each pin layer, from the grid script.
def read_grid(path):
    with open(path) as script:
        text = re.sub(r"\\\n", " ", script.read())
    commands = [re.findall(r"\{[^}]*\}|\S+", line) for line in text.split("\n")
                if line.strip() and not line.lstrip().startswith("#")]

    def options(words):
        found = {}
        position = 1
        while position < len(words):
            key = words[position]
            if not key.startswith("-"):
                raise ValueError(f"{path}: unparsed word {key} in {' '.join(words)}")
            if position + 1 < len(words) and not words[position + 1].startswith("-"):
                found[key] = words[position + 1].strip("{}")
                position += 2
            else:
                found[key] = None
                position += 1
        return found

    domains = {}
    grid, layers = None, []
    for words in commands:
        if words[0] == "set_voltage_domain":
            domain = options(words)
            domains[domain.get("-name")] = (domain.get("-ground"), domain.get("-power"))
        elif words[0] == "define_pdn_grid" and "-pins" in words:
            if grid:
                raise ValueError(f"{path}: more than one grid has pins")
            grid = options(words)
            layers = grid["-pins"].split()
    if not grid:
        raise ValueError(f"{path}: no grid has pins")
    nets = domains.get(grid.get("-voltage_domains"))
    if not nets or None in nets:
        raise ValueError(f"{path}: the supply nets of domain {grid.get('-voltage_domains')} are not read")

    stripes = {}
    for words in commands:
        if words[0] != "add_pdn_stripe":
            continue
        stripe = options(words)
        if stripe.get("-grid") != grid["-name"] or stripe.get("-layer") not in layers:
            continue
        unread = sorted(set(stripe) - {"-grid", "-layer", "-width", "-spacing", "-pitch", "-offset"})
        if unread or len(stripe) != 6:
            raise ValueError(f"{path}: the {stripe['-layer']} stripe has options that this check does not model: "
                             f"{' '.join(words)}")
        stripes[stripe["-layer"]] = tuple(float(stripe[key]) for key in ("-width", "-spacing", "-pitch", "-offset"))
    missing = [layer for layer in layers if layer not in stripes]
    if missing:
        raise ValueError(f"{path}: no stripe on the pin layers {', '.join(missing)}")
    return layers, nets, stripes


def read_directions(paths):
    directions = {}
    for path in paths:
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == "LAYER":
                    layer = words[1]
                elif layer and words[:1] == ["DIRECTION"]:
                    directions[layer] = words[1]
                elif layer and words == ["END", layer]:
                    layer = None
    return directions


# The grid puts the ground strap of each pair at the offset from the core's edge and the power strap one width and
# one spacing beyond it, pair after pair at the pitch while a strap fits inside the core.
def grid_straps(stripe, low, high, nets, units):
    width, spacing, pitch, offset = (round(value * units) for value in stripe)
    straps = []
    base = low + offset
    while base - width // 2 <= high:
        for index, net in enumerate(nets):
            centre = base + index * (width + spacing)
            if centre + width // 2 <= high:
                straps.append((net, centre))
        base += pitch
    return width, straps


# CHECKS

def check_outline(checks, layout, settings, sites):
    units = layout.units
    die = [round(float(value) * units) for value in settings["DIE_AREA"].split()]
    core = tuple(round(float(value) * units) for value in settings["CORE_AREA"].split())
    faults = []
    if layout.die != ((die[0], die[1]), (die[2], die[3])):
        faults.append(f"die {' '.join(f'( {x} {y} )' for x, y in layout.die)}, not ( {die[0]} {die[1]} ) "
                      f"( {die[2]} {die[3]} )")
    found = compare_levels.core_box(layout, sites)
    if found != core:
        faults.append(f"core {compare_levels.box_text(found)}, not {compare_levels.box_text(core)}")
    checks.report("outline", faults,
                  f"die {microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um, core from "
                  f"({microns(core[0], units)}, {microns(core[1], units)}) to ({microns(core[2], units)}, "
                  f"{microns(core[3], units)}) in {len(layout.rows)} rows")


def check_pins(checks, layout, settings, order_path):
    units = layout.units
    side_layer, end_layer = settings["PIN_LAYERS"].split()
    entries = check_floorplan.read_pin_places(order_path)
    signal = {name: pin for name, pin in layout.pins.items() if pin[2] not in ("POWER", "GROUND")}
    listed = {name for _, _, name in entries}
    faults = [f"{name} is missing" for name in sorted(listed - set(signal))]
    faults += [f"{name} is not in the pin order" for name in sorted(set(signal) - listed)]
    for edge, position, name in entries:
        if name not in signal:
            continue
        side, along = compare_levels.pin_edge(signal[name], layout.die)
        layers = sorted({shape[0] for shapes, _ in signal[name][4] for shape in shapes})
        layer = end_layer if edge in ("north", "south") else side_layer
        if side != edge:
            faults.append(f"{name} is on the {side} edge, not the {edge}")
        elif abs(along / units - position) > check_floorplan.PIN_PLACE_TOLERANCE_UM:
            faults.append(f"{name} at {along / units:.3f} um, {along / units - position:+.3f} from its place "
                          f"in the order")
        if layers != [layer]:
            faults.append(f"{name} on {','.join(layers) or 'no layer'}, not {layer}")
    orders = compare_levels.edge_orders(layout)
    counts = []
    for edge in check_floorplan.EDGES:
        wanted = [name for side, _, name in sorted(entries, key=lambda entry: entry[1]) if side == edge]
        placed = [name for name in orders.get(edge, []) if name in signal]
        common = set(wanted) & set(placed)
        wanted, placed = [name for name in wanted if name in common], [name for name in placed if name in common]
        if wanted != placed:
            first = next(index for index, pair in enumerate(zip(wanted, placed)) if pair[0] != pair[1])
            faults.append(f"order on the {edge} edge differs from pin {first + 1}: {' '.join(placed[first:first + 3])} "
                          f"in place of {' '.join(wanted[first:first + 3])}")
        if placed:
            counts.append(f"{len(placed)} {edge}")
    checks.report("pins", faults,
                  f"{len(signal)} signal pins ({', '.join(counts)}) against the edges, places and order of the "
                  f"pin order, {side_layer} at the sides and {end_layer} at the ends")


def check_macros(checks, layout, settings, classes):
    units = layout.units
    macros = {}
    for name, (master, place) in layout.components.items():
        if master not in classes:
            raise compare_levels.ParseError(f"{layout.path}: master {master} of {name} is in no LEF")
        if classes[master].startswith("BLOCK"):
            macros[check_floorplan.plain(name)] = (master, place)
    places, columns, rows = check_floorplan.column_places(settings, macros)
    faults = []
    if len(macros) != len(columns) * len(rows):
        faults.append(f"{len(macros)} macros for {len(columns)} columns of {len(rows)}")
    for name in sorted(macros, key=check_floorplan.dictionary_key):
        master, place = macros[name]
        if master != check_floorplan.MACRO_MASTER:
            faults.append(f"{name} is a {master}")
        if name not in places:
            faults.append(f"{name} has no place in the columns")
            continue
        x, y, orientation = places[name]
        wanted = ("FIXED", round(x * units), round(y * units), DEF_ORIENTATIONS[orientation])
        if place != wanted:
            faults.append(f"{name} {compare_levels.place_text(place)}, not {compare_levels.place_text(wanted)}")
    masters = Counter(master for master, _ in macros.values())
    checks.report("macros", faults,
                  f"{', '.join(f'{count} {master}' for master, count in sorted(masters.items()))} against the "
                  f"places of MACRO_COLUMN_X and MACRO_COLUMN_Y, FIXED, the west column {DEF_ORIENTATIONS['MY']} and "
                  f"the others {DEF_ORIENTATIONS['R0']}")


def check_supply(checks, layout, settings, grid_path, lefs):
    units = layout.units
    layers, nets, stripes = read_grid(grid_path)
    directions = read_directions(lefs)
    core = [round(float(value) * units) for value in settings["CORE_AREA"].split()]
    uses = dict(zip(nets, ("GROUND", "POWER")))
    faults = []

    # STRAPS OF THE PINS
    found = {}
    supplies = {name: pin for name, pin in layout.pins.items() if pin[2] in ("POWER", "GROUND")}
    for name in sorted(set(supplies) | set(nets)):
        pin = supplies.get(name)
        if pin is None:
            faults.append(f"no {name} pin")
            continue
        if name not in nets or pin[0] != name or pin[2] != uses[name]:
            faults.append(f"pin {name} on net {pin[0]} with USE {pin[2]} is not one of the grid's "
                          f"{' and '.join(f'{net} ({use})' for net, use in uses.items())}")
            continue
        for shapes, place in pin[4]:
            if place is None:
                faults.append(f"{name} has shapes that are not placed")
                continue
            turn = compare_levels.ORIENTATIONS[place[3]]
            for layer, x1, y1, x2, y2 in shapes:
                corners = [turn(x1, y1), turn(x2, y2)]
                xs = sorted(place[1] + x for x, _ in corners)
                ys = sorted(place[2] + y for _, y in corners)
                if layer not in layers:
                    faults.append(f"{name} has a shape on {layer}, outside {', '.join(layers)}")
                    continue
                if directions.get(layer) == "HORIZONTAL":
                    key, extent = (name, layer, (ys[0] + ys[1]) // 2), (ys[1] - ys[0], xs[0], xs[1])
                else:
                    key, extent = (name, layer, (xs[0] + xs[1]) // 2), (xs[1] - xs[0], ys[0], ys[1])
                if key in found:
                    faults.append(f"{name} has two shapes on {layer} at {microns(key[2], units)} um")
                found[key] = extent

    # STRAPS OF THE GRID
    counts = defaultdict(int)
    tolerance = round(SPAN_TOLERANCE_UM * units)
    for layer in layers:
        if directions.get(layer) not in ("HORIZONTAL", "VERTICAL"):
            faults.append(f"no direction for {layer} in the LEF")
            continue
        horizontal = directions[layer] == "HORIZONTAL"
        low, high = (core[1], core[3]) if horizontal else (core[0], core[2])
        start, end = (core[0], core[2]) if horizontal else (core[1], core[3])
        axis = "y" if horizontal else "x"
        width, straps = grid_straps(stripes[layer], low, high, nets, units)
        for net, centre in straps:
            extent = found.pop((net, layer, centre), None)
            if extent is None:
                faults.append(f"{net} strap on {layer} at {axis} {microns(centre, units)} um is missing")
                continue
            counts[(layer, net)] += 1
            if extent[0] != width:
                faults.append(f"{net} strap on {layer} at {axis} {microns(centre, units)} um is "
                              f"{microns(extent[0], units)} um wide, not {microns(width, units)}")
            if abs(extent[1] - start) > tolerance or abs(extent[2] - end) > tolerance:
                faults.append(f"{net} strap on {layer} at {axis} {microns(centre, units)} um runs from "
                              f"{microns(extent[1], units)} to {microns(extent[2], units)} um, not across the core")
    for (net, layer, centre) in sorted(found):
        faults.append(f"{net} has a shape on {layer} at {microns(centre, units)} um that is none of the grid's "
                      f"straps")
    figure = "; ".join(f"{layer} {', '.join(f'{net} {counts[(layer, net)]}' for net in nets)} straps "
                       f"{stripes[layer][0]:g} um wide at a {stripes[layer][2]:g} um pitch" for layer in layers)
    checks.report("supply pins", faults, f"{figure}, against the straps that the grid makes")


def main():
    parser = argparse.ArgumentParser(description="Hold a level's footprint to its own settings, pin order and power "
                                                 "grid: outline, pins, macros and supply pins")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", action="append", required=True,
                        help="the flow's design settings, the included files first")
    parser.add_argument("--settings", required=True, help="the level's floorplan settings")
    parser.add_argument("--pin-order", required=True, help="pin order with each pin's edge and place in um")
    parser.add_argument("--grid", required=True, help="the power grid script")
    parser.add_argument("--lef", action="append", required=True)
    options = parser.parse_args()

    checks = check_floorplan.Checks()
    try:
        settings = check_floorplan.read_settings(*options.config, options.settings)
        classes, sites, _ = compare_levels.read_lef(options.lef)
        layout = compare_levels.Layout(options.def_path)
        check_outline(checks, layout, settings, sites)
        check_pins(checks, layout, settings, options.pin_order)
        check_macros(checks, layout, settings, classes)
        check_supply(checks, layout, settings, options.grid, options.lef)
    except KeyError as error:
        print(f"FAIL footprint: no setting {error}")
        return 1
    except (OSError, ValueError, compare_levels.ParseError) as error:
        print(f"FAIL footprint: {error}")
        return 1
    print(f"footprint: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
