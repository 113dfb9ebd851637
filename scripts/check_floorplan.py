#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

import compare_levels

MACRO_MASTER = "fakeram_256x64"
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.005
PIN_TOLERANCE_UM = 2.0
M4_PITCH = 0.048
# A pin order that gives places in um holds each pin to the track nearest its place.
PIN_PLACE_TOLERANCE_UM = M4_PITCH / 2
PIN_EDGE_TOLERANCE_UM = 0.5
COLUMN_JOINT = 2 * M4_PITCH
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
        # Rows as (x, y, sites, step) in um, one site high each
        self.rows = [(int(x) / self.units, int(y) / self.units, int(sites), int(step) / self.units)
                     for x, y, sites, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1"
                                                         r"\s+STEP\s+(\d+)\s+0\s*;", content, re.M)]
        self.unread_rows = len(re.findall(r"^ROW\s", content, re.M)) - len(self.rows)
        self.blockages = []
        self.unread_blockages = []
        for statement in self.section(content, "BLOCKAGES"):
            if not re.match(r"-\s+PLACEMENT\b", statement):
                continue
            rect = re.fullmatch(r"-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;?",
                                statement)
            if rect:
                self.blockages.append(tuple(int(value) / self.units for value in rect.groups()))
            else:
                self.unread_blockages.append(statement)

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


# A level with fixed macro places holds each macro to them, and its channel widths follow from them.
def check_macros(checks, design, masters, settings, fixed_places=False):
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
    if fixed_places:
        places_x = [float(value) for value in settings["MACRO_ROW_X"].split()]
        place_y = float(settings["MACRO_ROW_Y"])
        if len(places_x) != len(macros):
            faults.append(f"{len(places_x)} places in MACRO_ROW_X for {len(macros)} macros")
        for (outline, name, component), x in zip(macros, places_x):
            if abs(component["location"][0] - x) > 0.0005 or abs(component["location"][1] - place_y) > 0.0005:
                faults.append(f"{name} at ({component['location'][0]:.3f}, {component['location'][1]:.3f}), "
                              f"not at its place ({x:.3f}, {place_y:.3f})")
    else:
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
                  f"{len(macros)} macros in one row on the south edge, MY/R0 pairs, {intruders} cells in keep-outs"
                  + (", at the places of MACRO_ROW_X" if fixed_places else ""))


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


# FIXED OUTLINE
# The die and core of a level whose outline is given, with the core counted in whole rows and sites.
def check_outline(checks, design, settings, rows, sites):
    die = [float(value) for value in settings["DIE_AREA"].split()]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    faults = []
    if any(abs(a - b) > 0.0005 for a, b in zip(die, design.die)):
        faults.append(f"die {design.die} differs from the settings' {die}")
    if design.unread_rows:
        faults.append(f"{design.unread_rows} ROW statements not read")
    if not design.rows:
        checks.report("outline", faults + ["the DEF has no rows"], "no core")
        return
    settings_rows = (core[3] - core[1]) / ROW_HEIGHT
    settings_sites = (core[2] - core[0]) / SITE_WIDTH
    if abs(settings_rows - rows) > 1e-6 or abs(settings_sites - sites) > 1e-6:
        faults.append(f"CORE_AREA holds {settings_rows:.3f} rows of {settings_sites:.3f} sites, "
                      f"not {rows} of {sites}")
    for x, y, count, step in design.rows:
        if abs(step - SITE_WIDTH) > 1e-9:
            faults.append(f"row at y {y:.3f} steps {step:.3f} um, not one site")
            break
    low_x = min(x for x, _, _, _ in design.rows)
    low_y = min(y for _, y, _, _ in design.rows)
    high_x = max(x + count * SITE_WIDTH for x, _, count, _ in design.rows)
    heights = sorted({round((y - low_y) / ROW_HEIGHT, 6) for _, y, _, _ in design.rows})
    if heights != [float(index) for index in range(len(heights))]:
        faults.append("rows do not stand one above the other without gaps")
    found_rows = len(heights)
    found_sites = round((high_x - low_x) / SITE_WIDTH, 6)
    if (found_rows, found_sites) != (rows, sites):
        faults.append(f"core of {found_rows} rows by {found_sites:g} sites, not {rows} by {sites}")
    if abs(low_x - core[0]) > 0.0005 or abs(low_y - core[1]) > 0.0005:
        faults.append(f"core starts at ({low_x:.3f}, {low_y:.3f}), not at ({core[0]:.3f}, {core[1]:.3f})")
    top = low_y + found_rows * ROW_HEIGHT
    checks.report("outline", faults,
                  f"die {design.die[2] - design.die[0]:.3f} x {design.die[3] - design.die[1]:.3f} um, core "
                  f"{found_rows} rows by {found_sites:g} sites from ({low_x:.3f}, {low_y:.3f}), margins north "
                  f"{design.die[3] - top:.3f} and east {design.die[2] - high_x:.3f} um")


# PIN CHANNELS
# The channel between the facing pin edges of a pair carries the read buses up to the logic band. Until the
# fill a placement blockage keeps its rows free, and the fill removes the blockages, so a DEF with fill is held
# only to having nothing in the channels but fill and taps.
def check_channels(checks, design, masters, settings):
    core = [float(value) for value in settings["CORE_AREA"].split()]
    halo_x, halo_y = [float(value) for value in settings["MACRO_HALO"].split()]
    macros = sorted(((box(component, masters), name) for name, component in design.components.items()
                     if component["master"] == MACRO_MASTER), key=lambda entry: entry[0][0])
    physical = ("CORE SPACER", "CORE WELLTAP")
    filled = any(masters.get(component["master"], {}).get("class") == "CORE SPACER"
                 for component in design.components.values())
    faults = [f"unread blockage: {statement[:60]}" for statement in design.unread_blockages]
    channels = []
    for index in range(0, len(macros) - 1, 2):
        left, right = macros[index][0], macros[index + 1][0]
        channels.append((left[2], core[1], right[0], max(left[3], right[3]) + halo_y))
    if not channels:
        faults.append("no macro pairs, so no pin channels")

    # BLOCKAGES BEFORE THE FILL
    # A blockage stops at the end caps beside the halos, so half a micron is left at each side.
    if not filled:
        for channel in channels:
            needed = (channel[0] + halo_x + 0.5, channel[1], channel[2] - halo_x - 0.5, channel[3])
            if not any(blockage[0] <= needed[0] and blockage[1] <= needed[1] + 0.0005
                       and blockage[2] >= needed[2] and blockage[3] >= needed[3] - 0.0005
                       for blockage in design.blockages):
                faults.append(f"no placement blockage over the channel from x {channel[0]:.3f} to {channel[2]:.3f} "
                              f"up to y {channel[3]:.3f}")

    # CELLS IN THE CHANNELS
    intruders = 0
    for name, component in design.components.items():
        if component["location"] is None or component["master"] == MACRO_MASTER:
            continue
        master = masters.get(component["master"])
        if master is None:
            faults.append(f"{name}: no LEF for {component['master']}")
            continue
        if master["class"] in physical:
            continue
        outline = box(component, masters)
        if any(overlaps(outline, channel) for channel in channels):
            intruders += 1
            faults.append(f"{name} ({component['master']}) lies in a pin channel")
    widths = sorted({round(channel[2] - channel[0], 3) for channel in channels})
    state = "fill and taps only, blockages removed at the fill" if filled else \
        f"{len(design.blockages)} placement blockages"
    checks.report("pin channels", faults,
                  f"{len(channels)} channels {', '.join(f'{width:.3f}' for width in widths)} um wide, {state}, "
                  f"{intruders} cells in them")


# PIN NAMES, SIDES AND ORDER
# A level whose pins are respaced keeps the reference level's names, directions, layers, sides and order on
# every edge. Places are not compared.
def check_pin_reference(checks, placed_path, reference_path):
    try:
        reference = compare_levels.Layout(reference_path)
        placed = compare_levels.Layout(placed_path)
    except (OSError, compare_levels.ParseError, ValueError) as error:
        checks.report("pin order against the reference", [str(error)], "not compared")
        return

    def layers(pin):
        return sorted({shape[0] for shapes, _ in pin[4] for shape in shapes})

    def sides(layout):
        return {name: compare_levels.pin_edge(pin, layout.die)[0] for name, pin in layout.pins.items()}

    reference_sides, placed_sides = sides(reference), sides(placed)
    reference_orders, placed_orders = compare_levels.edge_orders(reference), compare_levels.edge_orders(placed)
    faults = [f"{name} is missing" for name in sorted(set(reference.pins) - set(placed.pins))]
    faults += [f"{name} is not in the reference" for name in sorted(set(placed.pins) - set(reference.pins))]
    for name in sorted(set(reference.pins) & set(placed.pins)):
        before, after = reference.pins[name], placed.pins[name]
        if before[1:3] != after[1:3]:
            faults.append(f"{name}: {' '.join(before[1:3])} in the reference, {' '.join(after[1:3])} here")
        if layers(before) != layers(after):
            faults.append(f"{name}: on {','.join(layers(before))} in the reference, {','.join(layers(after))} here")
        if reference_sides[name] != placed_sides[name]:
            faults.append(f"{name}: {reference_sides[name]} in the reference, {placed_sides[name]} here")
    for edge in sorted(set(reference_orders) | set(placed_orders)):
        before, after = reference_orders.get(edge, []), placed_orders.get(edge, [])
        if before != after:
            first = next((index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1]),
                         min(len(before), len(after)))
            faults.append(f"order on the {edge} edge differs from pin {first + 1}: "
                          f"{' '.join(before[first:first + 3])} -> {' '.join(after[first:first + 3])}")
    counts = ", ".join(f"{edge} {len(names)}" for edge, names in sorted(reference_orders.items()))
    checks.report("pin order against the reference", faults,
                  f"{len(reference.pins)} pins ({counts}), "
                  + ("" if faults else "names, directions, layers, sides and order equal, ") + "places not compared")

    scan = sorted(name for name in reference.pins if compare_levels.SCAN_PORT.fullmatch(name))
    scan_faults = [fault for fault in faults if fault.split(":")[0].split(" ")[0] in scan]
    for edge, names in sorted(reference_orders.items()):
        before = [name for name in names if name in scan]
        after = [name for name in placed_orders.get(edge, []) if name in scan]
        if before != after:
            scan_faults.append(f"scan ports on the {edge} edge in the order {' '.join(after[:4])} ..., "
                               f"not {' '.join(before[:4])} ...")
    if not scan:
        scan_faults.append(f"{reference_path} has no scan ports")
    scan_sides = sorted({reference_sides[name] for name in scan})
    checks.report("scan ports against the reference", scan_faults,
                  f"{len(scan)} ports on the {', '.join(scan_sides)} edge"
                  + ("" if scan_faults else " in the reference's order"))


# MACRO COLUMNS
# A level whose macros stand in columns names their places in MACRO_COLUMN_X (west to east) and MACRO_COLUMN_Y
# (north to south). A dictionary sort of the macro names fills the columns in turn, the west column in MY and the
# others in R0.
def dictionary_key(name):
    return [int(part) if part.isdigit() else part.lower() for part in re.split(r"(\d+)", name)]


def column_places(settings, names):
    columns = [float(value) for value in settings["MACRO_COLUMN_X"].split()]
    rows = [float(value) for value in settings["MACRO_COLUMN_Y"].split()]
    places = {}
    for index, name in enumerate(sorted(names, key=dictionary_key)[:len(columns) * len(rows)]):
        column = index // len(rows)
        places[name] = (columns[column], rows[index % len(rows)], "MY" if column == 0 else "R0")
    return places, columns, rows


def nearest_column(outline, columns):
    return min(range(len(columns)), key=lambda index: abs(outline[0] - columns[index]))


def check_macro_columns(checks, design, masters, settings):
    halo_x, halo_y = [float(value) for value in settings["MACRO_HALO"].split()]
    macros = {name: component for name, component in design.components.items()
              if component["master"] == MACRO_MASTER}
    places, columns, rows = column_places(settings, macros)
    faults = []
    if len(macros) != len(columns) * len(rows):
        faults.append(f"{len(macros)} {MACRO_MASTER} macros for {len(columns)} columns of {len(rows)}")

    # PLACES AND ORIENTATIONS
    for name in sorted(macros, key=dictionary_key):
        component = macros[name]
        if name not in places:
            faults.append(f"{name}: no place left in the columns")
            continue
        x, y, expected = places[name]
        if component["location"] is None:
            faults.append(f"{name}: not placed")
            continue
        orientation = ORIENTATIONS.get(component["orientation"], component["orientation"])
        if orientation != expected:
            faults.append(f"{name}: {orientation}, not {expected}")
        if component["status"] not in ("FIXED", "FIRM"):
            faults.append(f"{name}: {component['status']}, not fixed")
        if abs(component["location"][0] - x) > 0.0005 or abs(component["location"][1] - y) > 0.0005:
            faults.append(f"{name} at ({component['location'][0]:.3f}, {component['location'][1]:.3f}), "
                          f"not at its place ({x:.3f}, {y:.3f})")

    # KEEP-OUTS
    keepouts = [(outline[0] - halo_x, outline[1] - halo_y, outline[2] + halo_x, outline[3] + halo_y)
                for outline in (box(component, masters) for component in macros.values()
                                if component["location"] is not None)]
    intruders = 0
    for name, component in design.components.items():
        if component["master"] == MACRO_MASTER or component["location"] is None:
            continue
        outline = box(component, masters)
        if any(overlaps(outline, keepout) for keepout in keepouts):
            intruders += 1
            faults.append(f"{name} ({component['master']}) lies in a macro keep-out")
    checks.report("macros", faults,
                  f"{len(macros)} macros in {len(columns)} columns of {len(rows)} at the places of MACRO_COLUMN_X "
                  f"and MACRO_COLUMN_Y, west column MY, others R0, {intruders} cells in keep-outs")


# Stacked macros must not touch, because the supply stripes on M4 of two macros would then stand closer than wide
# M4 allows. Each joint is two M4 pitches, and each macro's y stays on the M4 grid from the die origin.
def check_macro_joints(checks, design, masters, settings):
    columns = [float(value) for value in settings["MACRO_COLUMN_X"].split()]
    stacks = defaultdict(list)
    for name, component in design.components.items():
        if component["master"] == MACRO_MASTER and component["location"] is not None:
            outline = box(component, masters)
            stacks[nearest_column(outline, columns)].append((outline, name))
    grid = round(M4_PITCH * 1000)
    faults = []
    joints = []
    for column, stack in sorted(stacks.items()):
        stack.sort(key=lambda entry: entry[0][1])
        for (lower, lower_name), (upper, upper_name) in zip(stack, stack[1:]):
            joint = upper[1] - lower[3]
            joints.append(joint)
            if joint < -0.0005:
                faults.append(f"{upper_name} overlaps {lower_name} by {-joint:.3f} um")
            elif joint < 0.0005:
                faults.append(f"{upper_name} touches {lower_name}, a joint of {joint:.3f} um")
            elif abs(joint - COLUMN_JOINT) > 0.0005:
                faults.append(f"joint of {joint:.3f} um between {lower_name} and {upper_name}, "
                              f"not {COLUMN_JOINT:.3f}")
        for outline, name in stack:
            if round((outline[1] - design.die[1]) * 1000) % grid:
                faults.append(f"{name}: y {outline[1]:.3f} um is off the {M4_PITCH:.3f} um grid from the die origin")
    if not joints:
        faults.append("no stacked macros")
    figure = (f"{len(joints)} joints of {min(joints):.3f} to {max(joints):.3f} um in {len(stacks)} columns"
              if joints else "no joints")
    checks.report("macro joints", faults, f"{figure}, each macro's y on the {M4_PITCH:.3f} um grid")


# The band between the columns holds all of the logic, so no placement blockage may lie in it.
def check_band_blockages(checks, design, masters, settings):
    columns = [float(value) for value in settings["MACRO_COLUMN_X"].split()]
    west_edges, east_edges = [], []
    for component in design.components.values():
        if component["master"] == MACRO_MASTER and component["location"] is not None:
            outline = box(component, masters)
            column = nearest_column(outline, columns)
            if column == 0:
                west_edges.append(outline[2])
            elif column == len(columns) - 1:
                east_edges.append(outline[0])
    faults = [f"unread blockage: {statement[:60]}" for statement in design.unread_blockages]
    if not west_edges or not east_edges:
        checks.report("band blockages", faults + ["no macro column on one side of the band"], "no band")
        return
    band = (max(west_edges), design.die[1], min(east_edges), design.die[3])
    inside = [blockage for blockage in design.blockages if overlaps(blockage, band)]
    for blockage in inside:
        faults.append(f"placement blockage ( {blockage[0]:.3f} {blockage[1]:.3f} ) ( {blockage[2]:.3f} "
                      f"{blockage[3]:.3f} ) lies in the band between the columns")
    checks.report("band blockages", faults,
                  f"band from x {band[0]:.3f} to {band[2]:.3f} um, {len(design.blockages)} placement blockages "
                  f"in the DEF, {len(inside)} in the band")


# PIN PLACES
# A pin order may give each pin's edge and its place in um along that edge, x on the north and south edges and y
# on the west and east edges.
EDGES = ("west", "north", "east", "south")
BUS_BIT = re.compile(r"(.+)\[(\d+)\]")


def read_pin_places(path):
    entries = []
    with open(path) as order:
        for number, line in enumerate(order, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or words[0] not in EDGES or not re.fullmatch(r"-?\d+(\.\d+)?", words[1]):
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            entries.append((words[0], float(words[1]), words[2]))
    if not entries:
        raise ValueError(f"{path}: no pins")
    return entries


def pin_side(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > PIN_EDGE_TOLERANCE_UM:
        return None, None
    return edge, x if edge in ("north", "south") else y


def check_pin_places(checks, design, order_path, edge_rules):
    die = design.die
    try:
        entries = read_pin_places(order_path)
    except (OSError, ValueError) as error:
        checks.report("pins", [str(error)], "pin order not read")
        return
    faults = []

    # THE ORDER ITSELF
    counts = Counter(name for _, _, name in entries)
    faults += [f"{name} is listed {count} times" for name, count in sorted(counts.items()) if count > 1]
    for edge, pattern in edge_rules:
        matched = [entry for entry in entries if fnmatch.fnmatchcase(entry[2], pattern)]
        if not matched:
            faults.append(f"no pin of the order matches {pattern}")
        faults += [f"{name} is on the {side} edge of the order, not the {edge}"
                   for side, _, name in matched if side != edge]
    buses = defaultdict(list)
    for edge, position, name in entries:
        bit = BUS_BIT.fullmatch(name)
        if bit:
            buses[(bit.group(1), edge)].append((int(bit.group(2)), position, name))
    for (_, edge), bits in sorted(buses.items()):
        bits.sort()
        for (_, before, lower), (_, after, upper) in zip(bits, bits[1:]):
            if after <= before:
                faults.append(f"{upper} at {after:.3f} um is not past {lower} at {before:.3f} um on the {edge} "
                              f"edge of the order")

    # PINS AGAINST THE ORDER
    signal_pins = {name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    faults += [f"{name} is missing from the pin order" for name in sorted(signal_pins - set(counts))]
    faults += [f"{name} is in the pin order but not in the design" for name in sorted(set(counts) - signal_pins)]
    found = defaultdict(list)
    for edge, position, name in entries:
        if name not in signal_pins:
            continue
        location = design.pins[name]["location"]
        if location is None:
            faults.append(f"{name} is not placed")
            continue
        side, along = pin_side(location, die)
        if side is None:
            faults.append(f"{name} at ({location[0]:.3f}, {location[1]:.3f}) lies on no edge")
            continue
        found[side].append((along, name))
        if side != edge:
            faults.append(f"{name} is on the {side} edge, not the {edge}")
        elif abs(along - position) > PIN_PLACE_TOLERANCE_UM:
            faults.append(f"{name} at {along:.3f} um, {along - position:+.3f} from its place in the order")
    for edge in EDGES:
        wanted = [name for side, _, name in sorted(entries, key=lambda entry: entry[1]) if side == edge]
        placed = [name for _, name in sorted(found.get(edge, []))]
        wanted_common = [name for name in wanted if name in set(placed)]
        placed_common = [name for name in placed if name in set(wanted)]
        if wanted_common != placed_common:
            first = next(index for index, (a, b) in enumerate(zip(wanted_common, placed_common)) if a != b)
            faults.append(f"{edge} edge order differs from position {first}: {placed_common[first]} in place of "
                          f"{wanted_common[first]}")

    # CLOCK AT THE MIDDLE OF ITS EDGE
    clock = [(edge, position) for edge, position, name in entries if name == "clk"]
    clock_text = "no clk"
    if not clock:
        faults.append("the pin order has no clk")
    else:
        edge, position = clock[0]
        middle = (die[0] + die[2]) / 2 if edge in ("north", "south") else (die[1] + die[3]) / 2
        offset = abs(position - middle)
        clock_text = f"clk {offset:.2f} um from the middle of the {edge} edge"
        if offset > PIN_TOLERANCE_UM:
            faults.append(f"clk lies {offset:.2f} um from the middle of the {edge} edge")
    checks.report("pins", faults,
                  ", ".join(f"{len(found[edge])} {edge}" for edge in EDGES if edge in found)
                  + f", each within {PIN_PLACE_TOLERANCE_UM:.3f} um of its place in the order, {clock_text}")


def main():
    parser = argparse.ArgumentParser(
        description="Hold the floorplan and the placed design to the floorplan and scan targets, and to the "
                    "footprint of a reference level")
    parser.add_argument("--config", action="append", required=True,
                        help="the flow's design settings, given again for each file that a level's settings include, "
                             "the included first")
    parser.add_argument("--settings", required=True, help="the generated floorplan settings")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the power grid")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reference-def", help="routed DEF of a level whose footprint the design must keep")
    parser.add_argument("--report-utilization", action="store_true",
                        help="report the utilization at the floorplan without holding it to the target")
    parser.add_argument("--core-grid", type=int, nargs=2, metavar=("ROWS", "SITES"),
                        help="the die and core are fixed settings, and the core holds this many rows and sites")
    parser.add_argument("--macro-places", action="store_true",
                        help="hold the macros to MACRO_ROW_X and MACRO_ROW_Y and the pin channels to their keep-outs")
    parser.add_argument("--pin-reference", help="DEF of a level whose pin names, sides and order the design keeps, "
                                                "wherever its pins lie")
    parser.add_argument("--macro-columns", action="store_true",
                        help="hold the macros to the columns of MACRO_COLUMN_X and MACRO_COLUMN_Y, with the joints "
                             "between stacked macros and their y on the M4 grid")
    parser.add_argument("--no-blockage-between-columns", action="store_true",
                        help="fail on any placement blockage in the band between the west and east macro columns")
    parser.add_argument("--pin-places", action="store_true",
                        help="the pin order gives each pin's edge and place in um along it")
    parser.add_argument("--pin-edge", nargs=2, action="append", default=[], metavar=("EDGE", "PATTERN"),
                        help="the pins that match PATTERN are on EDGE in the pin order")
    options = parser.parse_args()
    if options.macro_columns and options.macro_places:
        parser.error("--macro-columns and --macro-places exclude each other")
    if options.no_blockage_between_columns and not options.macro_columns:
        parser.error("--no-blockage-between-columns needs --macro-columns")
    if options.pin_edge and not options.pin_places:
        parser.error("--pin-edge needs --pin-places")

    settings = read_settings(*options.config, options.settings)
    masters = read_lef(options.lef)
    floorplan = Def(options.floorplan)
    placed = Def(options.placed)

    checks = Checks()
    check_utilization(checks, floorplan, masters, settings, target=not options.report_utilization)
    if options.core_grid:
        check_outline(checks, placed, settings, *options.core_grid)
    if options.macro_columns:
        check_macro_columns(checks, placed, masters, settings)
        check_macro_joints(checks, placed, masters, settings)
        if options.no_blockage_between_columns:
            check_band_blockages(checks, placed, masters, settings)
    else:
        check_macros(checks, placed, masters, settings, fixed_places=options.macro_places)
    if options.macro_places:
        check_channels(checks, placed, masters, settings)
    if options.pin_places:
        check_pin_places(checks, placed, options.pin_order, options.pin_edge)
    else:
        check_pins(checks, placed, settings, options.pin_order)
    check_scan(checks, placed, settings)
    check_layers(checks, placed, settings)
    if options.reference_def:
        print(f"reference: {options.reference_def}")
        check_reference(checks, options.placed, options.reference_def, options.lef)
    if options.pin_reference:
        print(f"pin reference: {options.pin_reference}")
        check_pin_reference(checks, options.placed, options.pin_reference)
    print(f"floorplan: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
