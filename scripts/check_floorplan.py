#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

import compare_levels

MACRO_MASTER = "fakeram_256x64"
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.005
PIN_TOLERANCE_UM = 2.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FLOP_PATTERNS = ("DFF*", "SDF*", "ASYNC_DFF*")
CHAIN_CELLS = ("BUF*", "INV*", "HB*", "CKINV*")
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90",
                "FE": "MYR90"}


# SETTINGS AND VIEWS

def read_settings(*paths):
    settings = {}
    for path in paths:
        with open(path) as config:
            for line in config:
                found = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
                if found:
                    settings[found.group(1)] = found.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def plain(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        with open(path) as text:
            content = text.read()
        self.units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", content).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", content)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.components = {}
        for statement in self.section(content, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            self.components[plain(words[1])] = {
                "master": words[2],
                "status": place.group(1) if place else "UNPLACED",
                "location": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
                "orientation": place.group(4) if place else None,
            }
        self.pins = {}
        for statement in self.section(content, "PINS"):
            words = statement.split()
            layers = re.findall(r"LAYER\s+(\w+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            self.pins[plain(words[1])] = {
                "layers": layers,
                "use": use.group(1) if use else "SIGNAL",
                "location": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
            }
        self.nets = {}
        self.routed_layers = set()
        for statement in self.section(content, "NETS"):
            name = plain(statement.split()[1])
            connections = [(plain(inst), plain(pin))
                           for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
                           if inst != "*" and not re.match(r"-?\d+$", inst)]
            self.nets[name] = connections
            self.routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))
        self.special_layers = set()
        for statement in self.section(content, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))

    @staticmethod
    def section(content, name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), content, re.S | re.M)
        if not found:
            return []
        return [statement.strip() for statement in re.split(r";\s*\n", found.group(1))
                if statement.strip().startswith("-")]


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlaps(first, second, margin=1e-6):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def is_flop(master):
    return any(fnmatch.fnmatch(master, pattern) for pattern in FLOP_PATTERNS)


# CHECKS

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, faults, figure):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {figure}")
            for fault in faults[:10]:
                print(f"     {fault}")
            if len(faults) > 10:
                print(f"     and {len(faults) - 10} more")
        else:
            self.passed += 1
            print(f"pass {name}: {figure}")

    # Lines of a level comparison, whose first line holds the verdict and the figure.
    def record(self, name, passed, lines):
        self.report(name, [line.strip() for line in lines[1:]] or ([] if passed else [lines[0]]),
                    lines[0].split(": ", 1)[-1])


def check_utilization(checks, floorplan, masters, settings, target=True):
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    faults = []
    for name, component in floorplan.components.items():
        master = masters.get(component["master"])
        if master is None:
            faults.append(f"{name}: no LEF for {component['master']}")
            continue
        used += master["size"][0] * master["size"][1]
    utilization = used / core_area
    die = [float(value) for value in settings["DIE_AREA"].split()]
    if any(abs(a - b) > 0.001 for a, b in zip(die, floorplan.die)):
        faults.append(f"die {floorplan.die} differs from the settings' {die}")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    figure = (f"{100 * utilization:.2f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core, "
              f"die aspect {aspect:.3f}")

    # A level on a fixed outline has its utilization measured, not held to the sizing target.
    if target:
        goal = float(settings["TARGET_UTILIZATION"])
        if abs(utilization - goal) > UTILIZATION_TOLERANCE:
            faults.append(f"{100 * utilization:.2f}% against {100 * goal:.1f}% +- {100 * UTILIZATION_TOLERANCE:.1f}")
        if abs(aspect / float(settings["TARGET_ASPECT"]) - 1) > ASPECT_TOLERANCE:
            faults.append(f"die aspect {aspect:.3f} against {settings['TARGET_ASPECT']}")
    else:
        figure += ", reported without a target"
    checks.report("utilization at the floorplan", faults, figure)


# Outline, pins and their order, macros, supply pins and scan ports, each equal to the reference level's.
def check_reference(checks, placed_path, reference_path, lefs):
    try:
        classes, sites, _ = compare_levels.read_lef(lefs)
        reference = compare_levels.Layout(reference_path)
        placed = compare_levels.Layout(placed_path)
        results = compare_levels.compare_footprint(reference, placed, classes, sites)
    except (OSError, compare_levels.ParseError, ValueError) as error:
        checks.report("footprint against the reference", [str(error)], "not compared")
        return
    for name, (passed, lines) in results:
        checks.record(f"{name} against the reference", passed, lines)


def check_macros(checks, design, masters, settings):
    core = [float(value) for value in settings["CORE_AREA"].split()]
    halo_x, halo_y = [float(value) for value in settings["MACRO_HALO"].split()]
    channel = float(settings["MACRO_CHANNEL"])
    macros = sorted(((box(component, masters), name, component) for name, component in design.components.items()
                     if component["master"] == MACRO_MASTER), key=lambda entry: entry[0][0])
    faults = []
    if len(macros) != 10:
        faults.append(f"{len(macros)} {MACRO_MASTER} macros, not 10")

    # ORIENTATION, ROW AND PAIRS
    for index, (outline, name, component) in enumerate(macros):
        orientation = ORIENTATIONS.get(component["orientation"], component["orientation"])
        expected = "MY" if index % 2 == 0 else "R0"
        if orientation != expected:
            faults.append(f"{name}: {orientation}, the {'first' if expected == 'MY' else 'second'} of a pair "
                          f"must be {expected}")
        if component["status"] not in ("FIXED", "FIRM"):
            faults.append(f"{name}: {component['status']}, not fixed")
        if abs(outline[1] - core[1]) > 0.001:
            faults.append(f"{name}: bottom at {outline[1]:.3f} um, not on the core's south edge {core[1]:.3f}")
        offset = (round((outline[0] - core[0]) * 1000), round((outline[1] - core[1]) * 1000))
        if offset[0] % round(SITE_WIDTH * 1000) or offset[1] % round(ROW_HEIGHT * 1000):
            faults.append(f"{name}: off the placement grid")
    for index in range(0, len(macros) - 1, 2):
        gap = macros[index + 1][0][0] - macros[index][0][2]
        if abs(gap - channel) > 0.5:
            faults.append(f"channel between {macros[index][1]} and {macros[index + 1][1]} is {gap:.2f} um")
    for first, second in zip(macros, macros[1:]):
        if overlaps(first[0], second[0]):
            faults.append(f"{first[1]} overlaps {second[1]}")

    # BANKS WEST TO EAST
    def indices(name):
        return [int(value) for value in re.findall(r"\d+", name)]
    by_name = sorted(macros, key=lambda entry: (indices(entry[1]), entry[1]))
    if [entry[1] for entry in by_name] != [entry[1] for entry in macros]:
        faults.append("macros are not in bank and index order from west to east")

    # KEEP-OUTS
    keepouts = [(outline[0] - halo_x, outline[1] - halo_y, outline[2] + halo_x, outline[3] + halo_y)
                for outline, _, _ in macros]
    intruders = 0
    for name, component in design.components.items():
        if component["master"] == MACRO_MASTER or component["location"] is None:
            continue
        outline = box(component, masters)
        for keepout in keepouts:
            if overlaps(outline, keepout):
                intruders += 1
                faults.append(f"{name} ({component['master']}) lies in a macro keep-out")
                break
    checks.report("macros", faults,
                  f"{len(macros)} macros in one row on the south edge, MY/R0 pairs, {intruders} cells in keep-outs")


def check_pins(checks, design, settings, order_path):
    die = design.die
    band_bottom, band_top = [float(value) for value in settings["LOGIC_BAND"].split()]
    faults = []
    expected = defaultdict(list)
    with open(order_path) as order:
        for line in order:
            words = line.split()
            if len(words) == 3:
                expected[words[0]].append((float(words[1]), words[2]))
    listed = {name for entries in expected.values() for _, name in entries}
    signal_pins = {name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(signal_pins - listed):
        faults.append(f"{name} is missing from the pin order")
    for name in sorted(listed - signal_pins):
        faults.append(f"{name} is in the pin order but not in the design")

    found = defaultdict(list)
    for name in signal_pins & listed:
        location = design.pins[name]["location"]
        if location is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = location
        edges = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]),
                 "north": abs(y - die[3])}
        edge = min(edges, key=edges.get)
        found[edge].append((x if edge in ("north", "south") else y, name))
        if edge in ("west", "east") and not band_bottom <= y <= band_top:
            faults.append(f"{name} at y {y:.2f} um lies outside the logic band {band_bottom}..{band_top}")

    for edge, entries in expected.items():
        wanted = [name for _, name in sorted(entries)]
        placed = [name for _, name in sorted(found.get(edge, []))]
        if wanted != placed:
            missing = [name for name in wanted if name not in placed]
            extra = [name for name in placed if name not in wanted]
            if missing or extra:
                faults.append(f"{edge} edge: missing {missing[:4]}, foreign {extra[:4]}")
            else:
                first = next(index for index, (a, b) in enumerate(zip(wanted, placed)) if a != b)
                faults.append(f"{edge} edge order differs from position {first}: {placed[first]} "
                              f"in place of {wanted[first]}")
        for fraction, name in entries:
            location = design.pins.get(name, {}).get("location")
            if location is None:
                continue
            if edge == "north":
                target = fraction * (die[2] - die[0])
                actual = location[0]
            else:
                target = band_bottom + fraction * (band_top - band_bottom)
                actual = location[1]
            if abs(actual - target) > PIN_TOLERANCE_UM:
                faults.append(f"{name} at {actual:.2f} um, {actual - target:+.2f} from its place in the order")
    for edge in found:
        if edge not in expected:
            faults.append(f"{len(found[edge])} pins on the {edge} edge, which the order leaves free")

    clock = design.pins.get("clk", {}).get("location")
    centre = (die[0] + die[2]) / 2
    clock_offset = abs(clock[0] - centre) if clock else float("inf")
    if clock_offset > PIN_TOLERANCE_UM:
        faults.append(f"clk lies {clock_offset:.2f} um from the centre of the north edge")
    checks.report("pins", faults,
                  ", ".join(f"{len(found[edge])} {edge}" for edge in ("west", "north", "east", "south")
                            if edge in found) + f", clk {clock_offset:.2f} um from the centre")


def check_scan(checks, design, settings):
    chains = int(settings["SCAN_CHAINS"])
    exclude = settings["SCAN_EXCLUDE"]
    faults = []

    # CONNECTIVITY
    net_of = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    loads = {net: [(inst, pin) for inst, pin in connections] for net, connections in design.nets.items()}
    masters = {name: component["master"] for name, component in design.components.items()}

    def through_buffers(net, wanted_pin):
        """Pins named wanted_pin reached from net, looking through buffers and inverters."""
        reached, frontier, seen = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    continue
                master = masters.get(inst, "")
                if pin == wanted_pin and is_flop(master):
                    reached.append(inst)
                elif any(fnmatch.fnmatch(master, pattern) for pattern in CHAIN_CELLS) and pin == "A":
                    output = net_of.get((inst, "Y"))
                    if output:
                        frontier.append(output)
        return reached, seen

    def port_in(nets, port):
        return any(("PIN", port) in design.nets.get(net, []) for net in nets)

    # TRACE EACH CHAIN
    lengths = []
    chained = set()
    for chain in range(chains):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            faults.append(f"scan_in[{chain}] drives nothing")
            lengths.append(0)
            continue
        net, length = start, 0
        while True:
            flops, nets = through_buffers(net, "SI")
            if not flops:
                if not port_in(nets, f"scan_out[{chain}]"):
                    faults.append(f"chain {chain} ends after {length} flops without reaching scan_out[{chain}]")
                break
            if len(flops) > 1:
                faults.append(f"chain {chain} forks after {length} flops ({len(flops)} SI pins on one net)")
                break
            flop = flops[0]
            if flop in chained:
                faults.append(f"chain {chain} loops at {flop}")
                break
            chained.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
            if net is None:
                faults.append(f"chain {chain} stops at {flop}, whose QN drives nothing")
                break
        lengths.append(length)

    # COVERAGE AND BALANCE
    flops = {name for name, master in masters.items() if is_flop(master) and not name.startswith("spare_")}
    synchronizer = {name for name in flops if fnmatch.fnmatchcase(name, exclude)}
    if len(synchronizer) != 2:
        faults.append(f"{len(synchronizer)} synchronizer flops match {exclude}, not 2")
    for name in sorted(synchronizer & chained):
        faults.append(f"synchronizer flop {name} is in a chain")
    for name in sorted(flops - synchronizer - chained)[:20]:
        faults.append(f"{name} ({masters[name]}) is in no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")

    # SCAN ENABLE
    enable_net = net_of.get(("PIN", "scan_en"))
    _, enable_nets = through_buffers(enable_net, "SE") if enable_net else ([], set())
    loose = [flop for flop in chained if net_of.get((flop, "SE")) not in enable_nets]
    if loose:
        faults.append(f"{len(loose)} scan flops have SE off scan_en, such as {loose[0]}")
    checks.report("scan chains", faults,
                  f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                  f"{len(chained)} of {len(flops - synchronizer)} flops chained, "
                  f"{len(synchronizer & flops)} synchronizer flops outside")


def check_layers(checks, design, settings):
    faults = []
    top = settings["MAX_ROUTING_LAYER"]
    if top != "M7":
        faults.append(f"MAX_ROUTING_LAYER is {top}, not M7")
    limit = LAYER_ORDER.index("M7")
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer in pin["layers"]:
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
                faults.append(f"signal pin {name} on {layer}")
    for layer in design.routed_layers:
        if LAYER_ORDER.index(layer) > limit:
            faults.append(f"signal wires on {layer}")
    supplies = {name: pin for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")}
    for net in ("VDD", "VSS"):
        layers = {layer for name, pin in supplies.items() if name == net or name.startswith(net + ".")
                  for layer in pin["layers"]}
        if "M9" not in layers:
            faults.append(f"{net} has no block pin on M9 (pins on {sorted(layers) or 'nothing'})")
        if any(layer not in ("M8", "M9") for layer in layers):
            faults.append(f"{net} has block pins below M8: {sorted(layers)}")
    if "M9" not in design.special_layers:
        faults.append("the power grid has no M9 straps")
    checks.report("routing layers", faults,
                  f"signals up to {top}, supply pins on {sorted({l for p in supplies.values() for l in p['layers']})}")


def main():
    parser = argparse.ArgumentParser(
        description="Hold the floorplan and the placed design to the floorplan and scan targets, and to the "
                    "footprint of a reference level")
    parser.add_argument("--config", required=True, help="the flow's design settings")
    parser.add_argument("--settings", required=True, help="the generated floorplan settings")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the power grid")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reference-def", help="routed DEF of a level whose footprint the design must keep")
    parser.add_argument("--report-utilization", action="store_true",
                        help="report the utilization at the floorplan without holding it to the target")
    options = parser.parse_args()

    settings = read_settings(options.config, options.settings)
    masters = read_lef(options.lef)
    floorplan = Def(options.floorplan)
    placed = Def(options.placed)

    checks = Checks()
    check_utilization(checks, floorplan, masters, settings, target=not options.report_utilization)
    check_macros(checks, placed, masters, settings)
    check_pins(checks, placed, settings, options.pin_order)
    check_scan(checks, placed, settings)
    check_layers(checks, placed, settings)
    if options.reference_def:
        print(f"reference: {options.reference_def}")
        check_reference(checks, options.placed, options.reference_def, options.lef)
    print(f"floorplan: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
