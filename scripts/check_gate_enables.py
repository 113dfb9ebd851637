#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][\w?]+|\d+)"
                   r"|([()\[\]{},;.:=])|(.)", re.S)
ESCAPED, NAME, NUMBER, SYMBOL, OTHER, END = 1, 2, 3, 4, 5, 6
SIZED = re.compile(r"(\d*)'")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
DIRECTIONS = {"input", "output", "inout"}

# Cell families of the kit, by master name
FAMILIES = (
    ("buffer", re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|SL|R)$")),
    ("inverter", re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_(L|SL|R)$")),
    ("register", re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_(L|SL|R)$")),
    ("gate", re.compile(r"^ICG\w*_ASAP7_75t_(L|SL|R)$")),
)
GATE_CLOCK_OUT, GATE_ENABLE = "GCLK", "ENA"
MACRO_CLOCK, MACRO_ENABLE = "clk", "ce_in"


class Unparsed(Exception):
    def __init__(self, position, message):
        super().__init__(message)
        self.position = position


class TraceFault(Exception):
    pass


def family(cell):
    for name, pattern in FAMILIES:
        if pattern.match(cell):
            return name
    return None


def shown(bit):
    name, index = bit
    if name is None:
        return f"constant {index}"
    return name if index is None else f"{name}[{index}]"


# LEF PINS
def read_lefs(paths):
    """{cell: {pin: (direction, [bit indices, most significant first] or None)}} without supply pins."""
    cells = {}
    for path in paths:
        with open(path) as lef:
            macro = pin = direction = use = None
            buses = defaultdict(list)
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, buses = words[1], defaultdict(list)
                    cells[macro] = {}
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif pin and words[0] == "DIRECTION" and len(words) > 1:
                    direction = words[1]
                elif pin and words[0] == "USE" and len(words) > 1:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                    if direction is None:
                        raise ValueError(f"{path}: pin {pin} of {macro} has no direction")
                    if use not in ("POWER", "GROUND"):
                        found = re.match(r"^(\w+)\[(\d+)\]$", pin)
                        if found:
                            buses[found.group(1)].append(int(found.group(2)))
                            cells[macro][found.group(1)] = (direction, None)
                        else:
                            cells[macro][pin] = (direction, None)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and macro and words[1] == macro:
                    for bus, indices in buses.items():
                        cells[macro][bus] = (cells[macro][bus][0], sorted(indices, reverse=True))
                    macro = None
    if not cells:
        raise ValueError("no cells in " + " ".join(paths))
    return cells


# NETLIST
class Netlist:
    def __init__(self, path):
        with open(path) as netlist:
            self.text = netlist.read()
        self.tokens = []
        for found in TOKEN.finditer(self.text):
            if found.lastindex:
                self.tokens.append((found.lastindex, found.group(found.lastindex), found.start()))
        self.tokens.append((END, "end of file", len(self.text)))
        self.index = 0
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def where(self, position):
        start = self.text.rfind("\n", 0, position) + 1
        end = self.text.find("\n", position)
        return self.text.count("\n", 0, position) + 1, self.text[start:end if end >= 0 else None].strip()[:100]

    def peek(self):
        return self.tokens[self.index]

    def take(self):
        token = self.tokens[self.index]
        if token[0] != END:
            self.index += 1
        return token

    def expect(self, text, context):
        token = self.take()
        if token[1] != text or token[0] not in (SYMBOL, NAME):
            raise Unparsed(token[2], f"expected '{text}' {context}, found '{token[1]}'")

    def name(self, context):
        kind, text, position = self.take()
        # An escaped name is kept without its backslash, and a bit of a bus is a (name, index) pair, so the two
        # never meet.
        if kind == ESCAPED:
            return text[1:]
        if kind != NAME or text in KEYWORDS:
            raise Unparsed(position, f"expected a name {context}, found '{text}'")
        return text

    def number(self, context):
        kind, text, position = self.take()
        if kind != NUMBER or not text.isdigit():
            raise Unparsed(position, f"expected an index {context}, found '{text}'")
        return int(text)

    def span(self, context):
        self.expect("[", context)
        first = self.number(context)
        self.expect(":", context)
        last = self.number(context)
        self.expect("]", context)
        return first, last

    def parse(self):
        self.expect("module", "at the top")
        self.module = self.name("of the module")
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                self.name("in the port list")
                if self.peek()[1] == ",":
                    self.take()
                elif self.peek()[1] != ")":
                    raise Unparsed(self.peek()[2], f"expected ',' or ')' in the port list, found '{self.peek()[1]}'")
            self.take()
        self.expect(";", "after the port list")
        while True:
            kind, text, position = self.peek()
            if kind == NAME and text == "endmodule":
                self.take()
                break
            if kind == NAME and (text in DIRECTIONS or text == "wire"):
                self.declaration()
            elif kind == NAME and text == "assign":
                self.assignment()
            elif kind in (NAME, ESCAPED) and text not in KEYWORDS:
                self.instance()
            else:
                raise Unparsed(position, f"expected a declaration, assignment or instance, found '{text}'")
        kind, text, position = self.peek()
        if kind != END:
            raise Unparsed(position, f"expected the end after endmodule, found '{text}' (one flat module is read)")

    def declaration(self):
        keyword = self.take()[1]
        if keyword in DIRECTIONS and self.peek()[1] == "wire":
            self.take()
        span = self.span(f"of a {keyword}") if self.peek()[1] == "[" else None
        while True:
            position = self.peek()[2]
            name = self.name(f"in a {keyword} declaration")
            if name in self.ranges and self.ranges[name] != span:
                raise Unparsed(position, f"{name} declared again with another range")
            self.ranges[name] = span
            if keyword in DIRECTIONS:
                self.ports[name] = keyword
            token = self.take()
            if token[1] == ";":
                return
            if token[1] != ",":
                raise Unparsed(token[2], f"expected ',' or ';' in a {keyword} declaration, found '{token[1]}'")

    def assignment(self):
        self.take()
        while True:
            position = self.peek()[2]
            target = self.expression("on the left of an assignment")
            self.expect("=", "in an assignment")
            source = self.expression("on the right of an assignment")
            if len(target) != len(source) or any(name is None for name, _ in target):
                raise Unparsed(position, "an assignment of unequal widths or to a constant")
            self.assigns.append((target, source))
            token = self.take()
            if token[1] == ";":
                return
            if token[1] != ",":
                raise Unparsed(token[2], f"expected ',' or ';' after an assignment, found '{token[1]}'")

    def instance(self):
        cell = self.name("of a cell")
        if self.peek()[1] == "#":
            raise Unparsed(self.peek()[2], f"parameters on an instance of {cell}")
        name = self.name(f"of an instance of {cell}")
        self.expect("(", f"after instance {name}")
        pins = {}
        while self.peek()[1] != ")":
            self.expect(".", f"before a pin of {name} (pins are read by name)")
            pin = self.name(f"of a pin of {name}")
            self.expect("(", f"after pin {pin} of {name}")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(f"on pin {pin} of {name}")
            self.expect(")", f"after the connection of pin {pin} of {name}")
            if self.peek()[1] == ",":
                self.take()
            elif self.peek()[1] != ")":
                raise Unparsed(self.peek()[2], f"expected ',' or ')' after pin {pin} of {name}, "
                                               f"found '{self.peek()[1]}'")
        self.take()
        self.expect(";", f"after instance {name}")
        self.instances.append((name, cell, pins))

    def expression(self, context):
        kind, text, position = self.peek()
        if text == "{" and kind == SYMBOL:
            self.take()
            bits = self.expression(context)
            while self.peek()[1] == ",":
                self.take()
                bits += self.expression(context)
            self.expect("}", context)
            return bits
        if kind == NUMBER:
            self.take()
            sized = SIZED.match(text)
            width = int(sized.group(1) or 32) if sized else 32
            return [(None, text)] * width
        name = self.name(context)
        span = self.ranges.get(name)
        if self.peek()[1] != "[":
            if span is None:
                return [(name, None)]
            first, last = span
        else:
            self.take()
            first = last = self.number(context)
            if self.peek()[1] == ":":
                self.take()
                last = self.number(context)
            self.expect("]", context)
            if span is None:
                raise Unparsed(position, f"select of {name}, which is not declared as a bus")
            low, high = sorted(span)
            if not (low <= first <= high and low <= last <= high):
                raise Unparsed(position, f"select outside the range of {name}")
        step = -1 if first >= last else 1
        return [(name, index) for index in range(first, last + step, step)]


# CONNECTIVITY
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.instances = {}
        self.drivers = defaultdict(list)
        self.unknown = Counter()
        self.problems = []
        for name, direction in netlist.ports.items():
            if direction != "output":
                for bit in self.port_bits(name):
                    self.drivers[bit].append(("port", name))
        for name, cell, pins in netlist.instances:
            self.instances[name] = (cell, pins)
            if cell not in cells:
                self.unknown[cell] += 1
                continue
            for pin, bits in pins.items():
                if pin not in cells[cell]:
                    self.problems.append(f"{name} has a pin {pin} that {cell} does not have")
                    continue
                direction, indices = cells[cell][pin]
                width = len(indices) if indices else 1
                if bits and len(bits) != width:
                    self.problems.append(f"pin {pin} of {name} has {len(bits)} bits, {cell} has {width}")
                    continue
                if direction == "INPUT":
                    continue
                for offset, bit in enumerate(bits):
                    if bit[0] is not None:
                        label = f"{pin}[{indices[offset]}]" if indices else pin
                        self.drivers[bit].append(("cell", name, label))
        for target, source in netlist.assigns:
            for bit, origin in zip(target, source):
                self.drivers[bit].append(("assign", origin))
        if len(self.instances) != len(netlist.instances):
            self.problems.append(f"{len(netlist.instances) - len(self.instances)} instance names are used twice")

    def port_bits(self, name):
        span = self.netlist.ranges.get(name)
        if span is None:
            return [(name, None)]
        first, last = span
        step = -1 if first >= last else 1
        return [(name, index) for index in range(first, last + step, step)]

    def multi_driven(self):
        return sorted(shown(bit) for bit, sources in self.drivers.items() if len(sources) > 1)

    def pin_bit(self, instance, pin):
        cell, pins = self.instances[instance]
        bits = pins.get(pin)
        if not bits:
            raise TraceFault(f"pin {pin} of {instance} ({cell}) is unconnected")
        if len(bits) != 1:
            raise TraceFault(f"pin {pin} of {instance} ({cell}) has {len(bits)} bits")
        if bits[0][0] is None:
            raise TraceFault(f"pin {pin} of {instance} ({cell}) is tied to {bits[0][1]}")
        return bits[0]

    def driver(self, bit):
        sources = self.drivers.get(bit, [])
        if not sources:
            raise TraceFault(f"net {shown(bit)} has no driver")
        if len(sources) > 1:
            raise TraceFault(f"net {shown(bit)} has {len(sources)} drivers")
        return sources[0]

    def trace(self, instance, pin):
        """(register, its cell, its output pin, inverted, buffers, inverters) behind an input pin."""
        bit = self.pin_bit(instance, pin)
        inverted = False
        buffers = inverters = 0
        seen = set()
        while True:
            if bit in seen:
                raise TraceFault(f"net {shown(bit)} lies on a loop of buffers and inverters")
            seen.add(bit)
            source = self.driver(bit)
            if source[0] == "port":
                raise TraceFault(f"net {shown(bit)} comes from input port {source[1]}, not a register")
            if source[0] == "assign":
                bit = source[1]
                if bit[0] is None:
                    raise TraceFault(f"net is tied to {bit[1]} by an assignment")
                continue
            _, name, output = source
            cell = self.instances[name][0]
            kind = family(cell)
            if kind == "register":
                return name, cell, output, inverted, buffers, inverters
            if kind not in ("buffer", "inverter"):
                raise TraceFault(f"net {shown(bit)} comes from {name} ({cell}) pin {output}, "
                                 f"which is no buffer, inverter or register")
            inputs = [pin for pin, (direction, _) in self.cells[cell].items() if direction == "INPUT"]
            if len(inputs) != 1:
                raise TraceFault(f"{cell} has {len(inputs)} inputs, not one")
            if kind == "inverter":
                inverted = not inverted
                inverters += 1
            else:
                buffers += 1
            bit = self.pin_bit(name, inputs[0])

    def loads(self, wanted):
        """{net: connections other than its drivers, as text} for a set of nets."""
        found = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                for bit in wanted.intersection(bits):
                    if self.cells[cell][pin][0] != "OUTPUT":
                        found[bit].append(f"{name} {pin}")
        for name, direction in self.netlist.ports.items():
            if direction != "input":
                for bit in wanted.intersection(self.port_bits(name)):
                    found[bit].append(f"port {name}")
        for target, source in self.netlist.assigns:
            for bit in wanted.intersection(source):
                found[bit].append("an assignment")
        return found


def through(buffers, inverters):
    parts = [f"{count} {word}{'s' if count != 1 else ''}" for count, word in ((buffers, "buffer"),
                                                                               (inverters, "inverter")) if count]
    return "through " + " and ".join(parts) if parts else "straight"


def main():
    parser = argparse.ArgumentParser(description="Traces each macro's clock gate enable and its ce_in to one register")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pin directions of the cells")
    parser.add_argument("--macro", required=True, help="master of the gated macros")
    parser.add_argument("--count", type=int, required=True, help="macros and gates that the netlist must hold")
    options = parser.parse_args()

    try:
        cells = read_lefs(options.lef)
        netlist = Netlist(options.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL gate enables: {error}")
        return 1
    try:
        netlist.parse()
    except Unparsed as error:
        number, line = netlist.where(error.position)
        print(f"FAIL gate enables: {options.netlist}:{number}: unparsed: {error} (line: {line})")
        return 1

    # Whole netlist
    design = Design(netlist, cells)
    failures = list(design.problems)
    if design.unknown:
        listed = ", ".join(f"{cell} ({count})" for cell, count in design.unknown.most_common(5))
        failures.append(f"{sum(design.unknown.values())} instances of cells that no LEF read holds: {listed}")
    multiple = design.multi_driven()
    if multiple:
        failures.append(f"{len(multiple)} net{'s' if len(multiple) != 1 else ''} with more than one driver: "
                        f"{', '.join(multiple[:5])}")
    if failures:
        for failure in failures:
            print(f"FAIL gate enables: {failure}")
        return 1

    # Each macro, its gate and register
    macros = sorted(name for name, (cell, _) in design.instances.items() if cell == options.macro)
    clocks = {}
    for macro in macros:
        try:
            clocks[macro] = design.pin_bit(macro, MACRO_CLOCK)
        except TraceFault as fault:
            failures.append(f"{macro}: {fault}")
    loads = design.loads(set(clocks.values()))
    pairs = []
    mismatched = []
    gates = set()
    for macro, clock in clocks.items():
        try:
            source = design.driver(clock)
            if source[0] != "cell" or family(design.instances[source[1]][0]) != "gate" \
                    or source[2] != GATE_CLOCK_OUT:
                origin = f"port {source[1]}" if source[0] == "port" else (
                    "an assignment" if source[0] == "assign" else
                    f"{source[1]} ({design.instances[source[1]][0]}) pin {source[2]}")
                raise TraceFault(f"its {MACRO_CLOCK} net {shown(clock)} comes from {origin}, not a clock gate's "
                                 f"{GATE_CLOCK_OUT}")
            gate = source[1]
            gate_cell = design.instances[gate][0]
            others = [load for load in loads[clock] if load != f"{macro} {MACRO_CLOCK}"]
            if others:
                raise TraceFault(f"{GATE_CLOCK_OUT} of {gate} also drives {', '.join(others[:3])}")
            gates.add(gate)
            for pin in cells[gate_cell]:
                design.pin_bit(gate, pin)
            enable_end = design.trace(gate, GATE_ENABLE)
            macro_end = design.trace(macro, MACRO_ENABLE)
            shared = design.pin_bit(gate, GATE_ENABLE) == design.pin_bit(macro, MACRO_ENABLE)
        except TraceFault as fault:
            failures.append(f"{macro}: {fault}")
            continue
        if enable_end[:4] != macro_end[:4]:
            mismatched.append((macro, gate, enable_end, macro_end))
            continue
        pairs.append((macro, gate, gate_cell, enable_end, macro_end, shared))

    def ending(end):
        register, cell, output, inverted = end[:4]
        return f"{register} {output} ({cell}), {'inverted' if inverted else 'direct'}"

    for macro, gate, enable_end, macro_end in mismatched:
        failures.append(f"{macro}: {GATE_ENABLE} of {gate} traces to {ending(enable_end)}, but {MACRO_ENABLE} to "
                        f"{ending(macro_end)}")
    for first, (macro, gate, enable_end, macro_end) in enumerate(mismatched):
        for other_macro, other_gate, other_enable, other_end in mismatched[first + 1:]:
            if enable_end[:4] == other_end[:4] and other_enable[:4] == macro_end[:4]:
                failures.append(f"the enables of {gate} and {other_gate} are exchanged, each follows the other "
                                f"macro's {MACRO_ENABLE} register")
    if len(macros) != options.count:
        failures.append(f"{len(macros)} {options.macro} instances, not {options.count}")
    if len(gates) != options.count:
        failures.append(f"{len(gates)} gates clock a macro alone, not {options.count}")

    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} gate enables: {len(pairs)} of {len(macros)} {options.macro} instances ({options.count} "
          f"needed) each on a gate of its own whose {GATE_ENABLE} reaches the register output behind the macro's "
          f"{MACRO_ENABLE} with the same polarity, in {options.netlist} ({len(design.instances)} instances)")
    for failure in failures:
        print(f"FAIL gate enables: {failure}")
    for macro, gate, gate_cell, enable_end, macro_end, shared in pairs:
        nets = "one net" if shared else "separate nets"
        print(f"  {macro}  gate {gate} ({gate_cell})  register {ending(enable_end)}: "
              f"{GATE_ENABLE} {through(*enable_end[4:])}, {MACRO_ENABLE} {through(*macro_end[4:])}, {nets}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
