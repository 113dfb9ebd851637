#!/usr/bin/env python3

import argparse
import os
import re
import sys

HELPER_SOURCE = re.compile(r"^source\s+\S*sdc\.tcl\s*$")
ARRIVAL_SET = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
PLAIN_SET = re.compile(r"^set\s+(\w+)\s+(.+?)\s*$")
CREATE_CLOCK = re.compile(r"^create_clock\s.*-name\s+(\w+)\s")
BUDGET_NOTE = re.compile(r"^#.*mean clock arrival", re.IGNORECASE)


def read_reference(path):
    """{clock: pin} and {clock: [(corner, mean, reference, early, late)]} from the timing session's report."""
    pins, arrivals = {}, {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path}: report is cut short")
    for number, line in enumerate(lines[:-1], start=1):
        words = line.split()
        if len(words) == 3 and words[0] == "reference":
            pins[words[1]] = words[2]
        elif len(words) == 11 and words[0] == "arrival" and words[3:10:2] == ["mean", "reference", "early", "late"]:
            arrivals.setdefault(words[1], []).append(tuple([words[2]] + [float(word) for word in words[4:11:2]]))
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    return pins, arrivals


def logical_lines(path):
    """Lines of a constraints file with backslash continuations joined."""
    joined, pending = [], ""
    with open(path) as constraints:
        for line in constraints.read().splitlines():
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            joined.append(pending + line)
            pending = ""
    if pending:
        raise ValueError(f"{path}: ends inside a continued line")
    return joined


def offset(line, clock, arrivals, corner):
    """A port delay counted from the clock's edge at the port, for the reference register's arrival at the corner."""
    found = re.match(r"^(set_input_delay|set_output_delay)\s.*\s-(max|min)\s+(-?[\d.]+)\s", line)
    if not found:
        raise ValueError(f"a port delay without -max or -min: {line}")
    command, side, value = found.groups()
    rows = [row for row in arrivals[clock] if row[0] == corner]
    if not rows:
        raise ValueError(f"no arrival of {clock} at the {corner} corner")
    _, _, _, early, late = rows[0]
    if command == "set_input_delay":
        shifted = float(value) + (late if side == "max" else early)
    else:
        shifted = float(value) - (early if side == "max" else late)
    return line[:found.start(3)] + f"{shifted:.1f}" + line[found.end(3):]


def resolve(path, pins, arrivals, generator, layout, model, corner=None):
    values = {}
    clock_of = {}
    out = []
    for number, line in enumerate(logical_lines(path), start=1):
        text = line.strip()
        if HELPER_SOURCE.match(text):
            continue
        if BUDGET_NOTE.match(text):
            continue
        found = ARRIVAL_SET.match(text)
        if found:
            variable, clock = found.groups()
            if clock not in pins:
                raise ValueError(f"{path}:{number}: no reference register found for {clock}")
            if corner:
                values[variable] = (f"-clock {clock}", True)
                clock_of[variable] = clock
                out.append(f"# Budgets count from the arrival of {clock} at {pins[clock]} at the {corner} corner.")
                continue
            values[variable] = (f"-clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]", True)
            out.append(f"# Budgets count from the clock pin of {pins[clock].rsplit('/', 1)[0]}, the register nearest")
            out.append("# the mean clock arrival. Mean arrival and that register's arrival, in ps:")
            for name, mean, reference, _, _ in arrivals[clock]:
                out.append(f"#   {name:8s} {mean:7.1f} {reference:7.1f}")
            continue
        found = PLAIN_SET.match(text)
        if found:
            variable, value = found.groups()
            values[variable] = (value, False)
            continue
        if model and text.startswith("set_driving_cell"):
            continue
        # The model holds the block's own derates, which a top must not apply again.
        if corner and text.startswith("set_timing_derate"):
            continue

        def expand(match):
            name = match.group(2)
            if name not in values:
                raise ValueError(f"{path}:{number}: ${name} is not set above")
            value, words = values[name]
            if match.group(1) and not words:
                raise ValueError(f"{path}:{number}: {{*}}${name} expands a single value")
            return value

        code = text.split("#", 1)[0]
        if re.search(r"\$(?!\w)|\{\*\}(?!\$)|\$\{", code):
            raise ValueError(f"{path}:{number}: cannot resolve: {text}")
        line = re.sub(r"(\{\*\})?\$(\w+)", expand, line)
        used = [clock_of[name] for name in re.findall(r"\{\*\}\$(\w+)", code) if name in clock_of]
        if used:
            line = offset(line, used[0], arrivals, corner)
        out.append(line)
        found = CREATE_CLOCK.match(text)
        if found:
            out.append(f"set_propagated_clock [get_clocks {found.group(1)}]")

    while out and not out[-1].strip():
        out.pop()
    purpose = "timing model constraints, without input drivers" if model else "hand-off constraints"
    if corner:
        purpose = f"budgets of a top that holds the timing model, {corner} corner"
    header = f"# Generated by {generator} from {path} and the clock tree of {layout} ({purpose})"
    return "\n".join([header] + out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Standalone mode constraints with the port budgets resolved")
    parser.add_argument("--sdc", required=True, help="mode constraints that use the clock arrival helper")
    parser.add_argument("--reference", required=True, help="report of the reference timing session")
    parser.add_argument("--layout", required=True, help="routed database that the reference came from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", action="store_true", help="leave out set_driving_cell")
    parser.add_argument("--corner", help="budgets from the clock port at this corner, for a top with the model")
    options = parser.parse_args()

    try:
        pins, arrivals = read_reference(options.reference)
        text = resolve(options.sdc, pins, arrivals, "scripts/handoff_sdc.py", options.layout, options.model,
                       options.corner)
    except (OSError, ValueError) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1
    # An unchanged file keeps its date, so the models and checks that read it are not redone.
    if os.path.exists(options.out):
        with open(options.out) as old:
            if old.read() == text:
                return 0
    with open(options.out, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
