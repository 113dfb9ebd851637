#!/usr/bin/env python3

import argparse
import re
import sys

HEADER = re.compile(r"^clock (\S+) period ([\d.]+) parasitics (extracted|estimated) unannotated (\d+)$")
SINK = re.compile(r"^sink (tree|west|east) (\S+) (-?[\d.]+) (-?[\d.]+)$")
END = re.compile(r"^end (\d+) sinks$")


def read_report(path):
    """Header fields and {pin: (group, latency)}, with the latency midway between early and late."""
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not HEADER.match(lines[0]):
        raise ValueError(f"{path}: no clock line at the top")
    header = HEADER.match(lines[0]).groups()
    sinks = {}
    for number, line in enumerate(lines[1:-1], start=2):
        found = SINK.match(line)
        if not found:
            raise ValueError(f"{path}:{number}: unparsed line: {line[:80]}")
        group, pin, early, late = found.groups()
        sinks[pin] = (group, (float(early) + float(late)) / 2)
    end = END.match(lines[-1]) if len(lines) > 1 else None
    if not end or int(end.group(1)) != len(sinks):
        raise ValueError(f"{path}: report is cut short ({len(sinks)} sinks read)")
    return header, sinks


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay, mean arrival and port register skew from a "
                                                 "latency report")
    parser.add_argument("--report", required=True)
    parser.add_argument("--corner", default="SS", help="label of the corner that the report was timed at")
    parser.add_argument("--max-insertion-ps", type=float, help="insertion limit, reported only if not given")
    parser.add_argument("--max-skew-ps", type=float, required=True)
    parser.add_argument("--period-ps", type=float, help="clock period that the report must have been timed at")
    options = parser.parse_args()

    try:
        (clock, period, parasitics, unannotated), sinks = read_report(options.report)
    except (OSError, ValueError) as error:
        print(f"FAIL clock tree: {error}")
        return 1
    if int(unannotated):
        print(f"FAIL clock tree: {unannotated} drivers on the clock paths have no parasitics")
        return 1
    if options.period_ps is not None and abs(float(period) - options.period_ps) > 0.001:
        print(f"FAIL clock tree: {clock} timed at {float(period):g} ps, not at {options.period_ps:g} ps")
        return 1

    ports = {pin: latency for pin, (group, latency) in sinks.items() if group != "tree"}
    counts = {edge: sum(1 for group, _ in sinks.values() if group == edge) for edge in ("west", "east")}
    if not all(counts.values()):
        print(f"FAIL clock tree: port registers found west {counts['west']}, east {counts['east']}")
        return 1

    # Early and late arrivals carry opposite derates, so their midpoint is the nominal latency.
    deepest = max(sinks, key=lambda pin: sinks[pin][1])
    insertion = sinks[deepest][1]
    mean = sum(latency for _, latency in sinks.values()) / len(sinks)
    earliest = min(ports, key=ports.get)
    latest = max(ports, key=ports.get)
    skew = ports[latest] - ports[earliest]
    limited = options.max_insertion_ps is not None
    passed = (not limited or insertion <= options.max_insertion_ps) and skew <= options.max_skew_ps
    insertion_limit = f"limit {options.max_insertion_ps:g}" if limited else f"no limit at {options.corner}"
    print(f"{'PASS' if passed else 'FAIL'} clock tree: insertion {insertion:.1f} ps ({insertion_limit}) "
          f"over {len(sinks)} sinks, skew {skew:.1f} ps (limit {options.max_skew_ps:g}) over {len(ports)} port "
          f"registers ({counts['west']} west, {counts['east']} east), {clock} at {float(period):g} ps, "
          f"{parasitics} parasitics, {options.corner} corner")
    print(f"  mean arrival {mean:.1f} ps over {len(sinks)} sinks")
    print(f"  deepest sink {deepest} {insertion:.1f} ps")
    print(f"  port registers from {earliest} {ports[earliest]:.1f} ps to {latest} {ports[latest]:.1f} ps")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
