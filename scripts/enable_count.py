#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from collections import Counter

BANKS, MACROS = 2, 5
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ENABLE_PIN = "u_sinr_buffer.g_bank[{bank}].g_macro[{macro}].u_sram.u_macro.ce_in"
TRACE = re.compile(r"^(\d+) ([01xz]) ([01xz]) ([01xz]) ([01xz]{5}) ([01xz]{5})$")
TOTAL = re.compile(r"^ENABLE bank (\d) macro (\d) high (\d+)$")
EDGES = re.compile(r"^ENABLE edges (\d+) unknown (\d+)$")


class Failure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise Failure(message)


def read_text(path):
    require(os.path.isfile(path), f"missing file {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def from_activity(activity_path, report_path):
    """Cycles with each ce_in high, from its static probability over the workload's time and clock period."""
    activity = {}
    for place, line in enumerate(read_text(activity_path), 1):
        if line.startswith("set "):
            found = ACTIVITY.match(line)
            require(found, f"unparsed line {place} of {activity_path}")
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    figures = json.loads("\n".join(read_text(report_path))).get("figures", {})
    require(isinstance(figures.get("workload_ns"), (int, float)), f"{report_path} has no figure workload_ns")
    require(activity.get("clk", (0, 0))[0] > 0, f"{activity_path} has no activity of clk")
    period_ns = 2e9 / activity["clk"][0]
    cycles = figures["workload_ns"] / period_ns
    counts = {}
    for bank in range(BANKS):
        for macro in range(MACROS):
            pin = ENABLE_PIN.format(bank=bank, macro=macro)
            require(pin in activity, f"{activity_path} has no activity of {pin}")
            counts[bank, macro] = activity[pin][1] * cycles
    return counts, cycles, period_ns, figures["workload_ns"]


def read_trace(path, log_path):
    """Enables at every edge of a simulation, checked against the counter's own totals in the log."""
    edges = []
    for place, line in enumerate(read_text(path), 1):
        found = TRACE.match(line)
        require(found, f"unparsed line {place} of {path}")
        require(int(found.group(1)) == place, f"{path} line {place} is edge {found.group(1)}")
        enables = {}
        for bank, bits in enumerate((found.group(5), found.group(6))):
            for macro in range(MACROS):
                enables[bank, macro] = bits[MACROS - 1 - macro]
        edges.append((found.group(2) == "1", found.group(4) == "1", enables))
    require(edges, f"{path} holds no edge")

    lines = read_text(log_path)
    require("BENCH PASS" in lines, f"{log_path} has no BENCH PASS")
    totals, counted = {}, None
    for line in lines:
        found = TOTAL.match(line)
        if found:
            totals[int(found.group(1)), int(found.group(2))] = int(found.group(3))
        found = EDGES.match(line)
        if found:
            counted = (int(found.group(1)), int(found.group(2)))
    require(len(totals) == BANKS * MACROS and counted, f"{log_path} lacks the counter's totals")
    require(counted[0] == len(edges), f"{log_path} counts {counted[0]} edges, {path} holds {len(edges)}")
    for key, total in totals.items():
        traced = sum(enables[key] == "1" for _, _, enables in edges)
        require(traced == total, f"macro {key} is high at {traced} edges of {path}, {total} by the log")
    unknown = sum(any(value not in "01" for value in enables.values()) for _, _, enables in edges)
    require(unknown == counted[1], f"{path} has {unknown} edges with an unknown enable, the log {counted[1]}")
    return edges, totals, unknown


def table(title, header, rows, notes=()):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print("-" * len(title))
    print()
    print(rule)
    for place, row in enumerate(text):
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if place == 0:
            print(rule)
    print(rule)
    for note in notes:
        print()
        print(note)
    print()


def main():
    parser = argparse.ArgumentParser(description="Cycles with each SRAM enabled, from the activity and simulation")
    parser.add_argument("--activity", required=True, help="activity file of the sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "TRACE", "LOG"),
                        help="a simulation's label, enable trace and log; the first is the workload")
    parser.add_argument("--tolerance", type=float, default=1.0, help="cycles the two workload counts may differ")
    options = parser.parse_args()

    try:
        derived, cycles, period_ns, workload_ns = from_activity(options.activity, options.report)
        runs = [(label,) + read_trace(trace, log) for label, trace, log in options.run]

        # WORKLOAD, BOTH WAYS
        label, _, totals, _ = runs[0]
        rows, worst = [], 0.0
        for key in sorted(totals):
            difference = totals[key] - derived[key]
            worst = max(worst, abs(difference))
            rows.append([f"bank {key[0]} macro {key[1]}", f"{derived[key]:.1f}", totals[key], f"{difference:+.1f}"])
        rows.append(["ten macros", f"{sum(derived.values()):.1f}", sum(totals.values()),
                     f"{sum(totals.values()) - sum(derived.values()):+.1f}"])
        table(f"Cycles with ce_in high on the {label}", ["macro", "from activity", "simulated", "difference"], rows,
              [f"From activity is derived: the static probability of each ce_in pin in the sign-off activity times "
               f"{workload_ns:.3f} ns of workload over {period_ns:.4f} ns a cycle ({cycles:.1f} cycles). Simulated "
               f"counts the rising edges at which the enable register is high in the simulation of the RTL."])
        require(worst <= options.tolerance,
                f"the two counts differ by {worst:.1f} cycles at one macro, more than {options.tolerance}")

        # ENABLES PER CYCLE
        rows = []
        for label, edges, totals, unknown in runs:
            counts = [sum(value == "1" for value in enables.values()) for _, _, enables in edges]
            busy = [place for place, count in enumerate(counts) if count]
            require(busy, f"no macro is enabled in the {label} run")
            window = counts[busy[0]:busy[-1] + 1]
            histogram = Counter(counts)
            both = sum(any(enables[0, macro] == "1" for macro in range(MACROS))
                       and any(enables[1, macro] == "1" for macro in range(MACROS)) for _, _, enables in edges)
            rows.append([label, len(edges), sum(counts), f"{sum(counts) / len(edges):.4f}",
                         len(window), f"{sum(window) / len(window):.4f}", max(counts),
                         histogram[0], histogram[1], histogram[2], sum(histogram[n] for n in histogram if n > 2),
                         both, unknown])
        table("Macro enables per cycle", ["run", "edges", "enables", "per edge", "busy edges", "per busy edge",
                                          "most", "0", "1", "2", "3+", "both banks", "unknown"], rows,
              ["Busy edges run from the first to the last edge at which any macro is enabled. The columns 0 to 3+ "
               "count the edges with that many macros enabled. Unknown edges, before reset, count as none."])
    except Failure as failure:
        print(f"FAIL enable count: {failure}")
        return 1
    print(f"PASS enable count: the workload's two counts agree within {options.tolerance} cycles at every macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())
