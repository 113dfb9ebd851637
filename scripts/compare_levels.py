#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
SPARE_PREFIX = "spare_"
DETAIL_LINES = 40

# Clock tree cells by master name, with their clock input and output pins. The kit's LEF gives the
# clock gate's pins no direction, so the pins are named here.
TREE_KINDS = (
    ("buffer", re.compile(r"^(BUF|HB)"), "A", "Y"),
    ("inverter", re.compile(r"^(INV|CKINV)"), "A", "Y"),
    ("clock gate", re.compile(r"^ICG"), "CLK", "GCLK"),
)

# Orientation as a map of a shape's local point
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

NUMBER = r"-?\d+"
POINT = r"\( [-\d*]+ [-\d*]+(?: -?\d+)? \)"
NAME = r"[A-Za-z_][\w\[\]/.\\-]*"
WIRE = re.compile(
    r"(?:NEW|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)) [^ ]+(?: TAPER| TAPERRULE [^ ]+)?(?: STYLE \d+)?"
    rf"(?: (?:{POINT}|RECT \( {NUMBER} {NUMBER} {NUMBER} {NUMBER} \)|VIRTUAL \( {NUMBER} {NUMBER} \)|MASK \d+"
    rf"|{NAME}))++(?: ;)?")
SPECIAL_WIRE = re.compile(
    r"(?:NEW|\+ (?:ROUTED|FIXED|COVER)) [^ ]+ \d+(?: \+ SHAPE \w+)?(?: \+ STYLE \d+)?(?: \+ MASK \d+)?"
    rf"(?: (?:{POINT}|{NAME}(?: DO \d+ BY \d+ STEP \d+ \d+)?))++(?: ;)?")
PIN_SHAPE = re.compile(r"\+ LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                       r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;")
ROW = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+)(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)? ;")
HEADER_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY")
SKIPPED_SECTIONS = ("NONDEFAULTRULES", "BLOCKAGES")
NET_KEYWORDS = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN")


class ParseError(Exception):
    pass


# A wire statement without its lead word and end, so that a segment reads the same whether it comes first
# in its net or not
def wire_key(line):
    words = line.split()
    if words[-1] == ";":
        words.pop()
    return " ".join(words[1:] if words[0] == "NEW" else words[2:])


# LEF

def read_lef(paths):
    """Master classes, site sizes (in microns) and the layers of each fixed via from the LEF files."""
    classes, sites, vias = {}, {}, {}
    for path in paths:
        with open(path) as lef:
            block, name = None, None
            for number, line in enumerate(lef, start=1):
                words = line.split()
                if not words:
                    continue
                if block is None and words[0] in ("MACRO", "SITE") and len(words) == 2:
                    block, name = words
                elif block is None and words[0] == "VIA" and len(words) in (2, 3):
                    block, name = words[:2]
                    vias[name] = set()
                elif block and words == ["END", name]:
                    if block == "MACRO" and name not in classes:
                        raise ParseError(f"{path}:{number}: macro {name} has no CLASS")
                    if block == "SITE" and name not in sites:
                        raise ParseError(f"{path}:{number}: site {name} has no SIZE")
                    if block == "VIA" and not vias[name]:
                        raise ParseError(f"{path}:{number}: via {name} has no LAYER")
                    block, name = None, None
                elif block == "VIA" and words[0] == "LAYER":
                    vias[name].add(words[1])
                elif block == "MACRO" and words[0] == "CLASS" and name not in classes:
                    classes[name] = " ".join(words[1:]).rstrip(" ;").strip()
                elif block == "SITE" and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise ParseError(f"{path}:{number}: unparsed site size: {line.strip()}")
                    sites[name] = (float(words[1]), float(words[3]))
            if block:
                raise ParseError(f"{path}: {block} {name} has no END")
    return classes, sites, vias


# DEF

class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.cell_pins = defaultdict(dict)
        self.vias = {}
        self.wiring = {}
        self.special_wiring = {}
        self.read()

    def fail(self, number, message):
        raise ParseError(f"{self.path}:{number}: {message}")

    def read(self):
        with open(self.path) as text:
            lines = text.read().split("\n")
        self.lines = lines
        index = 0
        ended = False
        while index < len(lines):
            line = lines[index].strip()
            index += 1
            if not line or line.startswith("#"):
                continue
            if ended:
                self.fail(index, f"text after END DESIGN: {line[:80]}")
            words = line.split()
            keyword = words[0]
            if keyword == "END" and words[1:] == ["DESIGN"]:
                ended = True
            elif keyword in HEADER_STATEMENTS:
                while not line.endswith(";"):
                    if index >= len(lines):
                        self.fail(index, f"{keyword} statement has no end")
                    line += " " + lines[index].strip()
                    index += 1
                self.header(index, keyword, " ".join(line.split()))
            elif keyword in SKIPPED_SECTIONS:
                index = self.skipped_section(index, keyword, words)
            elif keyword == "COMPONENTS":
                index = self.statements(index, keyword, words, self.component)
            elif keyword == "PINS":
                index = self.statements(index, keyword, words, self.pin)
            elif keyword == "VIAS":
                index = self.statements(index, keyword, words, self.via)
            elif keyword in ("NETS", "SPECIALNETS"):
                index = self.net_section(index, keyword, words)
            else:
                self.fail(index, f"unparsed line: {line[:80]}")
        del self.lines
        missing = [cell for cell in self.cell_pins if cell not in self.components]
        if missing:
            raise ParseError(f"{self.path}: nets name {len(missing)} cells that COMPONENTS lacks, "
                             f"such as {missing[0]}")
        if not ended:
            raise ParseError(f"{self.path}: no END DESIGN, the file is cut short")
        for name, value in (("UNITS", self.units), ("DIEAREA", self.die), ("COMPONENTS", self.components),
                            ("PINS", self.pins), ("NETS", self.nets), ("ROW", self.rows)):
            if not value:
                raise ParseError(f"{self.path}: no {name}")

    def header(self, number, keyword, statement):
        if keyword == "UNITS":
            found = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", statement)
            if not found:
                self.fail(number, f"unparsed units: {statement}")
            self.units = int(found.group(1))
        elif keyword == "DIEAREA":
            points = re.findall(r"\( (-?\d+) (-?\d+) \)", statement)
            if len(points) < 2 or not re.fullmatch(r"DIEAREA(?: \( -?\d+ -?\d+ \))+ ;", statement):
                self.fail(number, f"unparsed die area: {statement}")
            self.die = tuple((int(x), int(y)) for x, y in points)
        elif keyword == "ROW":
            found = ROW.fullmatch(statement)
            if not found:
                self.fail(number, f"unparsed row: {statement}")
            name, site, x, y, orientation, across, up, step_x, step_y = found.groups()
            self.rows.append((name, site, int(x), int(y), orientation, int(across or 1), int(up or 1),
                              int(step_x or 0), int(step_y or 0)))
        elif keyword in ("TRACKS", "GCELLGRID"):
            if not re.fullmatch(rf"{keyword} [XY] -?\d+ DO \d+ STEP \d+(?: MASK \d+(?: SAMEMASK)?)?"
                                r"(?: LAYER \S+(?: \S+)*)? ;", statement):
                self.fail(number, f"unparsed {keyword.lower()}: {statement}")
        elif len(statement.split()) < 3:
            self.fail(number, f"unparsed line: {statement}")

    def section_end(self, index, keyword):
        end = f"END {keyword}"
        try:
            return self.lines.index(end, index)
        except ValueError:
            pass
        for position in range(index, len(self.lines)):
            if self.lines[position].strip() == end:
                return position
        self.fail(index, f"{keyword} has no {end}")

    def declared(self, number, keyword, words):
        if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
            self.fail(number, f"unparsed section start: {' '.join(words)}")
        return int(words[1])

    # Sections that the comparison does not use are checked for their form and count only.
    def skipped_section(self, index, keyword, words):
        count = self.declared(index, keyword, words)
        end = self.section_end(index, keyword)
        statements = 0
        for position in range(index, end):
            line = self.lines[position].strip()
            if line.startswith("- "):
                statements += 1
            elif not (line.startswith("+ ") or line == ";"):
                self.fail(position + 1, f"unparsed line: {line[:80]}")
        if statements != count:
            self.fail(end + 1, f"{keyword} declares {count} statements and holds {statements}")
        return end + 1

    def statements(self, index, keyword, words, handler):
        count = self.declared(index, keyword, words)
        end = self.section_end(index, keyword)
        statements = 0
        position = index
        while position < end:
            first = position
            line = self.lines[position].strip()
            position += 1
            if not line:
                continue
            if not line.startswith("- "):
                self.fail(position, f"unparsed line: {line[:80]}")
            while not line.endswith(";"):
                if position >= end:
                    self.fail(first + 1, f"statement has no end: {line[:80]}")
                line += " " + self.lines[position].strip()
                position += 1
            handler(first + 1, line)
            statements += 1
        if statements != count:
            self.fail(end + 1, f"{keyword} declares {count} statements and holds {statements}")
        return end + 1

    def component(self, number, statement):
        found = COMPONENT.fullmatch(statement)
        if found:
            name, master, status, x, y, orientation = found.groups()
            place = (status, int(x), int(y), orientation)
        else:
            words = statement.split()
            if len(words) < 4 or words[-1] != ";":
                self.fail(number, f"unparsed component: {statement[:80]}")
            name, master = words[1], words[2]
            place = ("UNPLACED", None, None, None)
            position = 3
            while position < len(words) - 1:
                if words[position] != "+" or position + 1 >= len(words):
                    self.fail(number, f"unparsed component: {statement[:80]}")
                key = words[position + 1]
                if key in ("PLACED", "FIXED", "COVER"):
                    point = words[position + 2:position + 7]
                    if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS:
                        self.fail(number, f"unparsed component place: {statement[:80]}")
                    place = (key, int(point[1]), int(point[2]), point[4])
                    position += 7
                elif key == "UNPLACED":
                    position += 2
                elif key in ("SOURCE", "WEIGHT", "REGION"):
                    position += 3
                else:
                    self.fail(number, f"unparsed component field {key}: {statement[:80]}")
            if position != len(words) - 1:
                self.fail(number, f"unparsed component: {statement[:80]}")
        if name in self.components:
            self.fail(number, f"component {name} appears twice")
        if place[3] is not None and place[3] not in ORIENTATIONS:
            self.fail(number, f"unknown orientation {place[3]}")
        self.components[name] = (master, place)

    def via(self, number, statement):
        words = statement.split()
        layers = set()
        for position, word in enumerate(words[:-1]):
            if word == "LAYERS":
                layers.update(words[position + 1:position + 4])
            elif word in ("RECT", "POLYGON"):
                layers.add(words[position + 1])
        if words[0] != "-" or len(words) < 3 or not layers or words[1] in self.vias:
            self.fail(number, f"unparsed via: {statement[:80]}")
        self.vias[words[1]] = layers

    def pin(self, number, statement):
        words = statement.split()
        name = words[1]
        fields = {"net": None, "special": False, "direction": "", "use": "SIGNAL"}
        ports = []
        shapes = []
        position = 2
        while position < len(words) - 1:
            if words[position] != "+" or position + 1 >= len(words):
                self.fail(number, f"unparsed pin {name}: {' '.join(words[position:position + 6])}")
            key = words[position + 1]
            if key in ("NET", "DIRECTION", "USE"):
                fields[key.lower()] = words[position + 2]
                position += 3
            elif key == "SPECIAL":
                fields["special"] = True
                position += 2
            elif key == "PORT":
                if shapes:
                    ports.append((tuple(shapes), None))
                    shapes = []
                position += 2
            elif key == "LAYER":
                found = PIN_SHAPE.match(" ".join(words[position:position + 16]))
                if not found:
                    self.fail(number, f"unparsed pin {name} shape: {' '.join(words[position:position + 12])}")
                layer, *corners = found.groups()
                shapes.append((layer, *map(int, corners)))
                position += len(found.group(0).split())
            elif key in ("PLACED", "FIXED", "COVER"):
                point = words[position + 2:position + 7]
                if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS:
                    self.fail(number, f"unparsed pin {name} place: {' '.join(words[position:position + 7])}")
                ports.append((tuple(shapes), (key, int(point[1]), int(point[2]), point[4])))
                shapes = []
                position += 7
            else:
                self.fail(number, f"unparsed pin {name} field {key}")
        if words[-1] != ";" or fields["net"] is None:
            self.fail(number, f"unparsed pin {name}")
        if shapes:
            ports.append((tuple(shapes), None))
        if name in self.pins:
            self.fail(number, f"pin {name} appears twice")
        self.pins[name] = (fields["net"], fields["direction"], fields["use"], fields["special"], tuple(ports))

    def net_section(self, index, keyword, words):
        count = self.declared(index, keyword, words)
        end = self.section_end(index, keyword)
        special = keyword == "SPECIALNETS"
        wire = SPECIAL_WIRE if special else WIRE
        statements = 0
        header, first, routing = None, 0, False
        for position in range(index, end):
            line = self.lines[position].strip()
            if not line:
                continue
            if header is None:
                if not line.startswith("- "):
                    self.fail(position + 1, f"unparsed line: {line[:80]}")
                header, first, routing, wires = [], position + 1, False, []
            if line.startswith(("NEW ", "+ ROUTED ", "+ FIXED ", "+ COVER ", "+ NOSHIELD ")):
                if not wire.fullmatch(line) and not wire.fullmatch(" ".join(line.split())):
                    self.fail(position + 1, f"unparsed wire: {line[:80]}")
                routing = True
                wires.append(wire_key(line))
            elif routing:
                self.fail(position + 1, f"unparsed line: {line[:80]}")
            else:
                header.append(line)
            if line.endswith(";"):
                name = self.net(first, " ".join(header), special)
                (self.special_wiring if special else self.wiring)[name] = tuple(sorted(wires))
                statements += 1
                header = None
        if header is not None:
            self.fail(first, "net statement has no end")
        if statements != count:
            self.fail(end + 1, f"{keyword} declares {count} statements and holds {statements}")
        return end + 1

    def net(self, number, header, special):
        words = header.split()
        if words[-1] == ";":
            words.pop()
        if len(words) < 2 or words[0] != "-":
            self.fail(number, f"unparsed net: {header[:80]}")
        name = words[1]
        connections = []
        position = 2
        while position < len(words) and words[position] == "(":
            if position + 3 >= len(words) or words[position + 3] != ")":
                self.fail(number, f"unparsed connection in net {name}: {' '.join(words[position:position + 5])}")
            connections.append((words[position + 1], words[position + 2]))
            position += 4
        use = "SIGNAL"
        while position < len(words):
            if words[position] != "+" or position + 2 >= len(words) or words[position + 1] not in NET_KEYWORDS:
                self.fail(number, f"unparsed net {name}: {' '.join(words[position:position + 4])}")
            key = words[position + 1]
            if key == "USE":
                use = words[position + 2]
            position += 3
        if special:
            if name in self.special_wiring:
                self.fail(number, f"special net {name} appears twice")
            return name
        if name in self.nets:
            self.fail(number, f"net {name} appears twice")
        self.nets[name] = (use, tuple(connections))
        for cell, pin in connections:
            if cell != "PIN":
                self.cell_pins[cell][pin] = name
        return name


# OUTLINE

def core_box(layout, sites):
    lows_x, lows_y, highs_x, highs_y = [], [], [], []
    for name, site, x, y, orientation, across, up, step_x, step_y in layout.rows:
        if site not in sites:
            raise ParseError(f"{layout.path}: row {name} uses site {site}, which no LEF defines")
        width = round(sites[site][0] * layout.units)
        height = round(sites[site][1] * layout.units)
        lows_x.append(x)
        lows_y.append(y)
        highs_x.append(x + (across - 1) * step_x + width)
        highs_y.append(y + (up - 1) * step_y + height)
    return (min(lows_x), min(lows_y), max(highs_x), max(highs_y))


def box_text(box):
    return f"( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )"


def compare_outline(start, end, sites):
    problems = []
    if start.units != end.units:
        problems.append(f"units {start.units} -> {end.units}")
    if start.die != end.die:
        problems.append(f"die {start.die} -> {end.die}")
    start_core, end_core = core_box(start, sites), core_box(end, sites)
    if start_core != end_core:
        problems.append(f"core {box_text(start_core)} -> {box_text(end_core)}")
    if sorted(start.rows) != sorted(end.rows):
        changed = len(set(start.rows) ^ set(end.rows))
        problems.append(f"rows differ ({len(start.rows)} -> {len(end.rows)} rows, {changed} not in both)")
    die = " ".join(f"( {x} {y} )" for x, y in start.die)
    summary = f"die {die}, core {box_text(start_core)} from {len(start.rows)} rows"
    if problems:
        return False, [f"FAIL outline: {'; '.join(problems)}"]
    return True, [f"PASS outline: {summary}, equal"]


# PINS

def pin_edge(pin, die):
    low_x, low_y = min(x for x, _ in die), min(y for _, y in die)
    high_x, high_y = max(x for x, _ in die), max(y for _, y in die)
    for shapes, place in pin[4]:
        if place is None:
            continue
        _, origin_x, origin_y, orientation = place
        turn = ORIENTATIONS[orientation]
        for _, x1, y1, x2, y2 in shapes:
            corners = [turn(x1, y1), turn(x2, y2)]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            if min(xs) <= low_x:
                return "west", centre[1]
            if max(xs) >= high_x:
                return "east", centre[1]
            if max(ys) >= high_y:
                return "north", centre[0]
            if min(ys) <= low_y:
                return "south", centre[0]
    return "inside", 0


def edge_orders(layout):
    edges = defaultdict(list)
    for name, pin in layout.pins.items():
        edge, position = pin_edge(pin, layout.die)
        if edge != "inside":
            edges[edge].append((position, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def pin_text(pin):
    direction, ports = pin[1], pin[4]
    places = " ".join(f"{place[0]} ( {place[1]} {place[2]} ) {place[3]}" for _, place in ports if place)
    layers = ",".join(sorted({shape[0] for shapes, _ in ports for shape in shapes}))
    return f"{direction} {layers} {places}"


def compare_pins(start, end):
    details = []
    for name in sorted(set(start.pins) - set(end.pins)):
        details.append(f"  pin removed {name}")
    for name in sorted(set(end.pins) - set(start.pins)):
        details.append(f"  pin added {name}")
    for name in sorted(set(start.pins) & set(end.pins)):
        before, after = start.pins[name], end.pins[name]
        if before == after:
            continue
        fields = [label for label, index in (("net", 0), ("direction", 1), ("use", 2), ("special", 3))
                  if before[index] != after[index]]
        before_shapes = [shapes for shapes, _ in before[4]]
        after_shapes = [shapes for shapes, _ in after[4]]
        if before_shapes != after_shapes:
            fields.append("layer or shape")
        if [place for _, place in before[4]] != [place for _, place in after[4]]:
            fields.append("place")
        details.append(f"  pin {name} {', '.join(fields)}: {pin_text(before)} -> {pin_text(after)}")
    changed = len(details)

    start_orders, end_orders = edge_orders(start), edge_orders(end)
    reordered = []
    for edge in sorted(set(start_orders) | set(end_orders)):
        before, after = start_orders.get(edge, []), end_orders.get(edge, [])
        if before != after:
            reordered.append(edge)
            first = next((index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1]),
                         min(len(before), len(after)))
            details.append(f"  order on the {edge} edge differs from pin {first + 1}: "
                           f"{' '.join(before[first:first + 3])} -> {' '.join(after[first:first + 3])}")
    counts = ", ".join(f"{edge} {len(names)}" for edge, names in sorted(start_orders.items()))
    inside = len(start.pins) - sum(len(names) for names in start_orders.values())
    if changed or reordered:
        problems = []
        if changed:
            problems.append(f"{changed} of {len(start.pins)} pins differ")
        if reordered:
            problems.append(f"order differs on the {', '.join(reordered)} edge")
        return False, [f"FAIL pins: {'; '.join(problems)}"] + limited(details)
    return True, [f"PASS pins: {len(start.pins)} pins equal in name, direction, layer, shape and place, "
                  f"order equal on every edge ({counts}, {inside} inside the die)"]


# FOOTPRINT
# A level that takes another's slot keeps its macros, supply pins and scan ports as well as its outline and
# pins. The supply and scan groups repeat part of the pin comparison, so that each is reported by itself.
SUPPLY_LAYERS = ("M8", "M9")
SCAN_PORT = re.compile(r"scan_(?:in|out)\[\d+\]|scan_en|scan_mode")


def compare_macros(start, end, classes):
    def macros(layout):
        found = {}
        for name, (master, place) in layout.components.items():
            if master not in classes:
                raise ParseError(f"{layout.path}: master {master} of {name} is in no LEF")
            if classes[master].startswith("BLOCK"):
                found[name] = (master, place)
        return found

    before, after = macros(start), macros(end)
    details = [f"  macro removed {name} {before[name][0]} {place_text(before[name][1])}"
               for name in sorted(set(before) - set(after))]
    details += [f"  macro added {name} {after[name][0]} {place_text(after[name][1])}"
                for name in sorted(set(after) - set(before))]
    for name in sorted(set(before) & set(after)):
        if before[name] != after[name]:
            details.append(f"  macro {name} {before[name][0]} {place_text(before[name][1])} -> "
                           f"{after[name][0]} {place_text(after[name][1])}")
    if not before:
        return False, [f"FAIL macros: {start.path} has no macros"]
    if details:
        return False, [f"FAIL macros: {len(details)} of {len(before)} macros differ"] + limited(details)
    masters = Counter(master for master, _ in before.values())
    kinds = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    return True, [f"PASS macros: {kinds} equal in name, master, status, place and orientation"]


def shape_text(shape):
    return f"{shape[0]} ( {shape[1]} {shape[2]} ) ( {shape[3]} {shape[4]} )"


# Words: group label, a test of a pin's name and fields, and the layers that the group may use.
def compare_pin_group(start, end, label, member, layers=None):
    def group(layout):
        return {name: pin for name, pin in layout.pins.items() if member(name, pin)}

    before, after = group(start), group(end)
    details = [f"  {name} removed" for name in sorted(set(before) - set(after))]
    details += [f"  {name} added" for name in sorted(set(after) - set(before))]
    for name in sorted(set(before) & set(after)):
        if before[name] == after[name]:
            continue
        old = [(shape, place) for shapes, place in before[name][4] for shape in shapes]
        new = [(shape, place) for shapes, place in after[name][4] for shape in shapes]
        first = next((index for index, pair in enumerate(zip(old, new)) if pair[0] != pair[1]),
                     min(len(old), len(new)))
        if first < min(len(old), len(new)):
            (shape, place), (new_shape, new_place) = old[first], new[first]
            change = (f"shape {first + 1} {shape_text(shape)} {place_text(place or ('', None, None, None))} -> "
                      f"{shape_text(new_shape)} {place_text(new_place or ('', None, None, None))}")
        else:
            change = f"fields or shape count differ, {len(old)} -> {len(new)} shapes"
        details.append(f"  {name} {change}")
    used = sorted({shape[0] for pin in after.values() for shapes, _ in pin[4] for shape in shapes})
    if layers:
        strays = [layer for layer in used if layer not in layers]
        if strays:
            details.append(f"  shapes on {', '.join(strays)}, outside {', '.join(layers)}")
    if not before:
        return False, [f"FAIL {label}: {start.path} has none"]
    if details:
        problems = plural(len(details), "difference")
        return False, [f"FAIL {label}: {problems} among {len(before)} pins"] + limited(details)
    shapes = sum(len(shapes) for pin in before.values() for shapes, _ in pin[4])
    return True, [f"PASS {label}: {', '.join(sorted(before)) if len(before) <= 4 else plural(len(before), 'pin')} "
                  f"with {shapes} shapes on {', '.join(used)}, equal"]


def compare_footprint(start, end, classes, sites):
    return [
        ("outline", compare_outline(start, end, sites)),
        ("pins", compare_pins(start, end)),
        ("macros", compare_macros(start, end, classes)),
        ("supply pins", compare_pin_group(start, end, "supply pins", lambda name, pin: pin[2] in ("POWER", "GROUND"),
                                          SUPPLY_LAYERS)),
        ("scan ports", compare_pin_group(start, end, "scan ports", lambda name, pin: SCAN_PORT.fullmatch(name))),
    ]


# CLOCK TREE

def tree_kind(master):
    for kind, pattern, clock_pin, output_pin in TREE_KINDS:
        if pattern.match(master):
            return kind, clock_pin, output_pin
    return None


def trace_clock(layout, seeds):
    pending = list(seeds)
    seen = set()
    drivers = {}
    cells, sinks = {}, {}
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in layout.nets[net][1]:
            if cell == "PIN":
                continue
            if cell not in layout.components:
                raise ParseError(f"{layout.path}: net {net} names cell {cell}, which COMPONENTS lacks")
            master, place = layout.components[cell]
            kind = tree_kind(master)
            if kind and pin == kind[2]:
                drivers[net] = cell
            elif kind and pin == kind[1]:
                cells[cell] = (kind[0], master, place, net)
                output = layout.cell_pins[cell].get(kind[2])
                if output:
                    pending.append(output)
            else:
                sinks[(cell, pin)] = net
    return seen, cells, sinks, drivers


# The clock nets are those reached from the clock port through tree cells, and those marked USE CLOCK
# with the nets that they reach in turn.
def clock_tree(layout, clock_port):
    if clock_port not in layout.pins:
        raise ParseError(f"{layout.path}: no pin {clock_port}")
    root = layout.pins[clock_port][0]
    if root not in layout.nets:
        raise ParseError(f"{layout.path}: no net {root} on pin {clock_port}")
    marked = [name for name, (use, _) in layout.nets.items() if use == "CLOCK"]
    reached = trace_clock(layout, [root])[0]
    nets, cells, sinks, drivers = trace_clock(layout, [root] + marked)
    drivers[root] = clock_port
    tree = {cell: (kind, master, place, drivers.get(net, "none")) for cell, (kind, master, place, net) in
            cells.items()}
    sinks = {key: (net, drivers.get(net, "none")) for key, net in sinks.items()}
    return tree, sinks, (len(nets), len(marked), len(reached))


def place_text(place):
    status, x, y, orientation = place
    return f"{status} ( {x} {y} ) {orientation}" if x is not None else status


def compare_clock(start, end, clock_port, renamed):
    start_tree, start_sinks, start_nets = clock_tree(start, clock_port)
    end_tree, end_sinks, end_nets = clock_tree(end, clock_port)
    details, problems = [], []

    for cell in sorted(set(start_tree) - set(end_tree)):
        details.append(f"  tree cell removed {cell} {start_tree[cell][1]} {place_text(start_tree[cell][2])}")
    for cell in sorted(set(end_tree) - set(start_tree)):
        details.append(f"  tree cell added {cell} {end_tree[cell][1]} {place_text(end_tree[cell][2])}")
    for cell in sorted(set(start_tree) & set(end_tree)):
        (_, master, place, parent), (_, new_master, new_place, new_parent) = start_tree[cell], end_tree[cell]
        if (master, place[1:], parent) != (new_master, new_place[1:], new_parent):
            details.append(f"  tree cell {cell} {master} {place_text(place)} fed by {parent} -> {new_master} "
                           f"{place_text(new_place)} fed by {new_parent}")
    if details:
        problems.append(f"{len(details)} of {len(start_tree)} tree cells differ")

    # Sinks
    start_leaves = {net for net, _ in start_sinks.values()}
    added, from_spares, rehung = [], 0, []
    taken = {new: old for old, new in renamed.items()}
    for cell, pin in sorted(set(end_sinks) - set(start_sinks)):
        net, driver = end_sinks[(cell, pin)]
        before = start_sinks.get((taken.get(cell), pin))
        if before and before[0] == net:
            from_spares += 1
            added.append(f"  sink added {cell} {pin} on {net}, spare flop {taken[cell]} already a sink there")
        elif before:
            rehung.append(f"  sink {cell} {pin} moved from leaf {before[0]} to {net} (was {taken[cell]})")
        elif net in start_leaves:
            added.append(f"  sink added {cell} {pin} on the existing leaf {net} driven by {driver}")
        else:
            rehung.append(f"  sink added {cell} {pin} on {net}, which was no leaf before")
    lost = []
    for cell, pin in sorted(set(start_sinks) - set(end_sinks)):
        if not (cell in renamed and (renamed[cell], pin) in end_sinks):
            lost.append(f"  sink removed {cell} {pin} from {start_sinks[(cell, pin)][0]}")
    for key in sorted(set(start_sinks) & set(end_sinks)):
        if start_sinks[key][0] != end_sinks[key][0]:
            rehung.append(f"  sink {key[0]} {key[1]} moved from leaf {start_sinks[key][0]} to "
                          f"{end_sinks[key][0]}")
    if rehung:
        problems.append(f"{plural(len(rehung), 'sink')} changed leaf or joined a new one")
    if lost:
        problems.append(f"{plural(len(lost), 'sink')} removed")

    kinds = Counter(kind for kind, *_ in start_tree.values())
    kind_text = ", ".join(plural(count, kind) for kind, count in sorted(kinds.items()))
    sink_text = (f"sinks {len(start_sinks)} before, {len(end_sinks)} after, "
                 f"{len(set(end_sinks) - set(start_sinks))} added ({from_spares} from spare flops already sinks, "
                 f"{len(added) - from_spares} new on existing leaves)")
    lines = details + rehung + lost
    net_text = (f"clock nets {start_nets[0]} before, {end_nets[0]} after ({start_nets[1]} and {end_nets[1]} "
                f"marked USE CLOCK, {start_nets[2]} and {end_nets[2]} reached from {clock_port})")
    if problems:
        return False, ([f"FAIL clock tree: {'; '.join(problems)}; {sink_text}; {net_text}"]
                       + limited(lines) + limited(added))
    return True, [f"PASS clock tree: {len(start_tree)} cells ({kind_text}) equal in name, master, place, "
                  f"orientation and parent; {sink_text}; {net_text}"] + limited(added)


# CELLS

def is_spare(name):
    return name.startswith(SPARE_PREFIX)


def compare_cells(start, end, classes, limit):
    def logic(layout):
        cells = {}
        physical = 0
        for name, (master, place) in layout.components.items():
            if master not in classes:
                raise ParseError(f"{layout.path}: master {master} of {name} is in no LEF")
            if classes[master].startswith(PHYSICAL_CLASSES):
                physical += 1
            else:
                cells[name] = (master, place)
        return cells, physical

    start_cells, start_physical = logic(start)
    end_cells, end_physical = logic(end)
    removed = sorted(set(start_cells) - set(end_cells))
    added = sorted(set(end_cells) - set(start_cells))

    # A spare that an ECO takes over can be renamed in place, so a removed spare and an added cell of the
    # same master and place are one cell.
    by_place = defaultdict(list)
    for name in added:
        master, place = end_cells[name]
        by_place[(master, place[1:])].append(name)
    renamed = {}
    for name in removed:
        master, place = start_cells[name]
        candidates = by_place.get((master, place[1:]))
        if is_spare(name) and place[1] is not None and candidates:
            renamed[name] = candidates.pop()
    removed = [name for name in removed if name not in renamed]
    added = [name for name in added if name not in set(renamed.values())]

    moved, resized = [], []
    for name in sorted(set(start_cells) & set(end_cells)):
        (master, place), (new_master, new_place) = start_cells[name], end_cells[name]
        if place[1:] != new_place[1:]:
            moved.append(f"  moved {name} {master} {place_text(place)} -> {place_text(new_place)}")
        if master != new_master:
            resized.append(f"  resized {name} {master} -> {new_master}")

    spares = []
    for name in sorted(cell for cell in start_cells if is_spare(cell)):
        new_name = renamed.get(name, name)
        if new_name not in end_cells:
            continue
        before, after = start.cell_pins.get(name, {}), end.cell_pins.get(new_name, {})
        pins = sorted(pin for pin in set(before) | set(after) if before.get(pin) != after.get(pin))
        if pins or new_name != name:
            taken = f", now {new_name}" if new_name != name else ""
            spares.append(f"  spare used {name} {start_cells[name][0]}{taken}, "
                          f"pins reconnected {' '.join(pins) or 'none'}")

    changed = len(added) + len(moved)
    problems = []
    if changed > limit:
        problems.append(f"added + moved {changed} over the limit of {limit}")
    if removed:
        problems.append(f"{plural(len(removed), 'cell')} removed")
    verdict = "FAIL" if problems else "PASS"
    lines = [f"{verdict} cells: {len(added)} added, {len(removed)} removed, {len(moved)} moved, "
             f"{len(resized)} resized, {len(spares)} spares used ({len(renamed)} renamed); added + moved "
             f"{changed} (limit {limit}); cells {len(start_cells)} before, {len(end_cells)} after; fill, decap "
             f"and tap cells not counted ({start_physical} before, {end_physical} after)"
             + (f"; {'; '.join(problems)}" if problems else "")]
    lines += limited([f"  removed {name} {start_cells[name][0]} {place_text(start_cells[name][1])}"
                      for name in removed])
    lines += limited([f"  added {name} {end_cells[name][0]} {place_text(end_cells[name][1])}" for name in added])
    lines += limited(moved) + limited(resized) + limited(spares)
    return not problems, lines, renamed


# METAL-ONLY CHANGE
# Fill and macros are held to their places like every other cell. Wiring is compared by segment, because the
# router may write a net's segments in another order.
METAL_ONLY_LAYERS = tuple(f"M{level}" for level in range(1, 8)) + tuple(f"V{level}" for level in range(1, 7))
WIRE_WORDS = {"RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "DO", "BY", "STEP", "+"}


def clock_leaves(layout, clock_port):
    leaves = defaultdict(dict)
    for (cell, pin), (net, _) in clock_tree(layout, clock_port)[1].items():
        leaves[cell][pin] = net
    return leaves


def leaf_text(pins):
    return ", ".join(f"{pin} on {net}" for pin, net in sorted(pins.items())) or "no clock pin"


def compare_cells_metal(start, end, classes, clock_port):
    def physical(master):
        return classes[master].startswith(PHYSICAL_CLASSES)

    for layout in (start, end):
        for name, (master, _) in layout.components.items():
            if master not in classes:
                raise ParseError(f"{layout.path}: master {master} of {name} is in no LEF")
    start_cells, end_cells = start.components, end.components
    start_leaves, end_leaves = clock_leaves(start, clock_port), clock_leaves(end, clock_port)
    removed = sorted(set(start_cells) - set(end_cells))
    added = sorted(set(end_cells) - set(start_cells))

    # Renames, matched by origin. A logic cell at a filler's origin is an added cell, not a rename.
    by_origin = defaultdict(list)
    for name in added:
        place = end_cells[name][1]
        if place[1] is not None:
            by_origin[place[1:3]].append(name)
    renamed, pairs, changed, taken = [], {}, [], set()
    for name in removed:
        master, place = start_cells[name]
        candidates = [candidate for candidate in by_origin.get(place[1:3], []) if candidate not in taken
                      and physical(end_cells[candidate][0]) == physical(master)]
        if place[1] is None or not candidates:
            continue
        new_name = candidates[-1]
        taken.add(new_name)
        pairs[name] = new_name
        new_master, new_place = end_cells[new_name]
        before, after = start_leaves.get(name, {}), end_leaves.get(new_name, {})
        differences = []
        if new_master != master:
            differences.append(f"master {master} -> {new_master}")
        if new_place[3] != place[3]:
            differences.append(f"orientation {place[3]} -> {new_place[3]}")
        if before != after:
            differences.append(f"clock leaf {leaf_text(before)} -> {leaf_text(after)}")
        if differences:
            changed.append(f"  renamed {name} -> {new_name} at ( {place[1]} {place[2]} ) with "
                           f"{', '.join(differences)}")
        else:
            renamed.append(f"  renamed {name} -> {new_name} {master} at ( {place[1]} {place[2]} ) {place[3]}, "
                           f"clock leaf {leaf_text(before)}, same")
    removed = [name for name in removed if name not in pairs]
    added = [name for name in added if name not in taken]

    moved, turned, resized = [], [], []
    for name in sorted(set(start_cells) & set(end_cells)):
        (master, place), (new_master, new_place) = start_cells[name], end_cells[name]
        if place[1:3] != new_place[1:3]:
            moved.append(f"  moved {name} {master} {place_text(place)} -> {place_text(new_place)}")
        elif place[3] != new_place[3]:
            turned.append(f"  re-oriented {name} {master} {place_text(place)} -> {place_text(new_place)}")
        if master != new_master:
            resized.append(f"  resized {name} {master} -> {new_master}")

    fill = sum(1 for master, _ in start_cells.values() if physical(master))
    problems = [f"{len(group)} {label}" for group, label in (
        (added, "added"), (removed, "removed"), (moved, "moved"), (turned, "re-oriented"), (resized, "resized"),
        (changed, "renamed with changes")) if group]
    verdict = "FAIL" if problems else "PASS"
    lines = [f"{verdict} cells: {len(start_cells)} compared ({len(start_cells) - fill} logic and macros, "
             f"{fill} fill, decap and tap), {len(end_cells)} after; {len(added)} added, {len(removed)} removed, "
             f"{len(moved)} moved, {len(turned)} re-oriented, {len(resized)} resized, {len(renamed)} renamed, "
             f"{len(changed)} renamed with changes" + (f"; not metal-only: {', '.join(problems)}" if problems else "")]
    lines += limited([f"  removed {name} {start_cells[name][0]} {place_text(start_cells[name][1])}"
                      for name in removed])
    lines += limited([f"  added {name} {end_cells[name][0]} {place_text(end_cells[name][1])}" for name in added])
    lines += limited(moved) + limited(turned) + limited(resized) + limited(changed) + limited(renamed)
    return not problems, lines, pairs


def wire_layers(statements, vias, path):
    layers = set()
    for statement in statements:
        words = statement.split()
        layers.add(words[0])
        for position, word in enumerate(words[1:], start=1):
            if word[0].isalpha() and word not in WIRE_WORDS and words[position - 1] not in ("SHAPE", "TAPERRULE",
                                                                                         "MASK", "STYLE"):
                if word not in vias:
                    raise ParseError(f"{path}: via {word} is in neither the LEF nor the DEF's VIAS")
                layers.update(vias[word])
    return layers


def wiring_changes(start_wiring, end_wiring, start_vias, end_vias, end_path):
    changed, layers = [], set()
    for name in sorted(set(start_wiring) | set(end_wiring)):
        before, after = Counter(start_wiring.get(name, ())), Counter(end_wiring.get(name, ()))
        if before == after:
            continue
        changed.append(name)
        layers |= wire_layers(before - after, start_vias, end_path)
        layers |= wire_layers(after - before, end_vias, end_path)
    return changed, layers


def compare_nets(start, end, pairs, lef_vias):
    start_vias, end_vias = {**lef_vias, **start.vias}, {**lef_vias, **end.vias}
    removed = sorted(set(start.nets) - set(end.nets))
    added = sorted(set(end.nets) - set(start.nets))
    reconnected = []
    for name in sorted(set(start.nets) & set(end.nets)):
        before = {(pairs.get(cell, cell), pin) for cell, pin in start.nets[name][1]}
        if before != set(end.nets[name][1]):
            reconnected.append(name)
    rewired, layers = wiring_changes(start.wiring, end.wiring, start_vias, end_vias, end.path)
    special, special_layers = wiring_changes(start.special_wiring, end.special_wiring, start_vias, end_vias,
                                             end.path)
    layers |= special_layers
    strays = sorted(layer for layer in layers if layer not in METAL_ONLY_LAYERS)
    layer_text = ", ".join(sorted(layers, key=lambda layer: (layer[0], int(layer[1:]) if layer[1:].isdigit() else 0)))
    summary = (f"nets {len(start.nets)} before, {len(end.nets)} after; {len(added)} added, {len(removed)} removed, "
               f"{len(reconnected)} of the others reconnected; wiring differs on {plural(len(rewired), 'net')} "
               f"(added and removed ones included) and {len(special)} of {len(start.special_wiring)} special nets, "
               f"on {layer_text or 'no layer'}")
    details = limited([f"  net added {name}" for name in added])
    details += limited([f"  net removed {name}" for name in removed])
    details += limited([f"  net reconnected {name}" for name in reconnected])
    details += limited([f"  special net rewired {name}" for name in special])
    if strays:
        return False, [f"FAIL wiring: {summary}; changed on {', '.join(strays)}, outside M1 to M7 and their "
                       f"vias"] + details
    return True, [f"PASS wiring: {summary}"] + details


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def limited(lines):
    if len(lines) <= DETAIL_LINES:
        return lines
    return lines[:DETAIL_LINES] + [f"  ... and {len(lines) - DETAIL_LINES} more"]


def main():
    parser = argparse.ArgumentParser(description="Frozen items and cell changes between two routed levels, or the "
                                                 "footprint alone")
    parser.add_argument("--start", required=True, help="DEF of the level before")
    parser.add_argument("--end", required=True, help="DEF of the level after")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-changed", type=int, help="limit on added plus moved cells")
    parser.add_argument("--footprint", action="store_true",
                        help="compare the outline, pins, macros, supply pins and scan ports only")
    parser.add_argument("--metal-only", action="store_true",
                        help="hold every cell, fill included, to its place and master, and allow wiring changes "
                             "on M1 to M7 only")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--name", default="", help="label of the comparison, such as A0 to eco1")
    options = parser.parse_args()
    if not (options.footprint or options.metal_only) and options.max_changed is None:
        parser.error("--max-changed is needed unless --footprint or --metal-only is given")
    if options.footprint and options.metal_only:
        parser.error("--footprint and --metal-only exclude each other")
    label = options.name or f"{options.start} to {options.end}"

    try:
        classes, sites, vias = read_lef(options.lef)
        start = Layout(options.start)
        end = Layout(options.end)
        if options.footprint:
            results = compare_footprint(start, end, classes, sites)
        elif options.metal_only:
            cells_passed, cell_lines, pairs = compare_cells_metal(start, end, classes, options.clock_port)
            results = [
                ("outline", compare_outline(start, end, sites)),
                ("pins", compare_pins(start, end)),
                ("clock tree", compare_clock(start, end, options.clock_port, pairs)),
                ("cells", (cells_passed, cell_lines)),
                ("wiring", compare_nets(start, end, pairs, vias)),
            ]
        else:
            cells_passed, cell_lines, renamed = compare_cells(start, end, classes, options.max_changed)
            results = [
                ("outline", compare_outline(start, end, sites)),
                ("pins", compare_pins(start, end)),
                ("clock tree", compare_clock(start, end, options.clock_port, renamed)),
                ("cells", (cells_passed, cell_lines)),
            ]
    except (OSError, ParseError, ValueError) as error:
        print(f"FAIL levels {label}: {error}")
        return 1

    for _, (_, lines) in results:
        print("\n".join(lines))
    failed = [name for name, (passed, _) in results if not passed]
    if failed:
        print(f"FAIL levels {label}: {', '.join(failed)}")
        return 1
    print(f"PASS levels {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
