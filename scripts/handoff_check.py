#!/usr/bin/env python3

import argparse
import os
import sys

SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def read_slacks(path):
    """[(side, role, slack_ps, start, end)] from a session's slack list, which must end with 'end'."""
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path}: slack list is cut short")
    found = []
    for number, line in enumerate(lines[:-1], start=1):
        words = line.split("\t")
        if len(words) != 6 or words[0] != "slack":
            raise ValueError(f"{path}:{number}: unparsed line: {line[:80]}")
        found.append((words[1], words[2], float(words[3]) * 1000, words[4], words[5]))
    return found


def read_signoff(path, ports):
    """The sign-off session's worst path at each endpoint, where it starts or ends at a port."""
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path}: sign-off facts are cut short")
    found = []
    for line in lines:
        words = line.split("\t")
        if words[0] != "slack":
            continue
        if len(words) != 7:
            raise ValueError(f"{path}: unparsed slack line: {line[:80]}")
        side, role, _, slack, end, start = words[1:]
        if start in ports or end in ports:
            found.append((side, role, float(slack) * 1000, start, end))
    return found


def ports_of(path):
    with open(path) as report:
        return {line.split("\t")[1] for line in report if line.startswith("port\t")}


def key(side, start, end, ports):
    """Inputs are matched by port and endpoint, outputs by port alone."""
    if end in ports:
        return (side, end)
    return (side, start, end)


def compare(session, signoff, ports):
    mine = {}
    for side, role, slack, start, end in session:
        index = key(side, start, end, ports)
        mine[index] = min(slack, mine.get(index, slack))
    rows, missing = [], []
    for side, role, slack, start, end in signoff:
        index = key(side, start, end, ports)
        if index not in mine:
            missing.append(f"{side} {start} -> {end}")
            continue
        rows.append((mine[index] - slack, side, role, start, end, slack, mine[index]))
    return rows, missing


def worst_by_port(path, skip):
    """{(side, port): worst slack in ps} of a session's slack list."""
    worst = {}
    for side, role, slack, start, end in read_slacks(path):
        port = end if role.startswith("output") else start
        if port in skip:
            continue
        worst[side, port] = min(slack, worst.get((side, port), slack))
    return worst


def compare_model(options):
    """Each port's worst slack on the timing model under a top, against the same on the layout netlist.

    Only a model that is more optimistic than the layout fails: a chip that times with it would miss what
    the layout shows."""
    failed = False
    largest = 0.0
    for mode in options.modes:
        skip = set(options.model_skip) if mode == options.modes[0] else set()
        for corner in options.corners:
            try:
                flat = worst_by_port(os.path.join(options.slacks, f"{mode}_{corner}.tsv"), skip)
                model = worst_by_port(os.path.join(options.model_slacks, f"model_{mode}_{corner}.tsv"), skip)
            except (OSError, ValueError) as error:
                print(f"FAIL {options.label} model: {mode} {corner}: {error}")
                failed = True
                continue
            if set(flat) != set(model) or not flat:
                print(f"FAIL {options.label} model: {mode} {corner}: ports differ: "
                      f"{sorted(set(flat) ^ set(model))[:4]}")
                failed = True
                continue
            rows = [(model[key] - flat[key], key) for key in flat]
            low = min(rows)
            high = max(rows)
            largest = max(largest, high[0])
            failed |= high[0] > options.model_tolerance_ps
            print(f"{mode:6s} {corner:8s} model minus layout per port from {low[0]:+.2f} ps ({low[1][0]} {low[1][1]}) "
                  f"to {high[0]:+.2f} ps ({high[1][0]} {high[1][1]})")
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} {options.label} model: no port's worst slack on the model is more than {largest:.2f} ps above "
          f"the layout netlist's (tolerance {options.model_tolerance_ps:g} ps)")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Port slacks of the hand-off views against the sign-off run")
    parser.add_argument("--signoff", required=True, help="sign-off run folder of the level")
    parser.add_argument("--slacks", required=True, help="folder of MODE_CORNER.tsv slack lists")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--label", default="hand-off views")
    parser.add_argument("--model-slacks", help="folder of model_MODE_CORNER.tsv, compared with --slacks")
    parser.add_argument("--model-tolerance-ps", type=float, default=0.0, help="largest optimism of the model")
    parser.add_argument("--model-skip", nargs="*", default=[], help="ports left out in the first mode")
    options = parser.parse_args()

    if options.model_slacks:
        return 1 if compare_model(options) else 0

    failed = False
    worst_overall = 0.0
    compared = 0
    for mode in options.modes:
        for corner in options.corners:
            facts = os.path.join(options.signoff, "timing", mode, SIGNOFF_CORNERS[corner], "sta.tsv")
            session = os.path.join(options.slacks, f"{mode}_{corner}.tsv")
            try:
                ports = ports_of(facts)
                rows, missing = compare(read_slacks(session), read_signoff(facts, ports), ports)
            except (OSError, ValueError) as error:
                print(f"FAIL {options.label}: {mode} {corner}: {error}")
                failed = True
                continue
            if not rows:
                print(f"FAIL {options.label}: {mode} {corner}: no port path to compare")
                failed = True
                continue
            for path in missing[:5]:
                print(f"FAIL {options.label}: {mode} {corner}: no path {path}")
            failed |= bool(missing)
            worst = max(rows, key=lambda row: abs(row[0]))
            over = [row for row in rows if abs(row[0]) > options.tolerance_ps]
            failed |= bool(over)
            compared += len(rows)
            worst_overall = max(worst_overall, abs(worst[0]))
            print(f"{mode:6s} {corner:8s} {len(rows):4d} port paths, largest difference {worst[0]:+.2f} ps "
                  f"({worst[1]} {worst[3]} -> {worst[4]}: sign-off {worst[5]:.2f}, here {worst[6]:.2f})")
            for row in sorted(over, key=lambda row: -abs(row[0]))[:10]:
                print(f"  over {options.tolerance_ps:g} ps: {row[1]} {row[3]} -> {row[4]} "
                      f"sign-off {row[5]:.2f}, here {row[6]:.2f} ({row[0]:+.2f})")
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} {options.label}: {compared} port paths within {worst_overall:.2f} ps of the sign-off run "
          f"(tolerance {options.tolerance_ps:g} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
