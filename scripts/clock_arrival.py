#!/usr/bin/env python3

import argparse
import os
import sys

from check_clock_tree import read_report


def mean_arrival(path):
    (clock, period, parasitics, unannotated), sinks = read_report(path)
    if int(unannotated):
        raise ValueError(f"{path}: {unannotated} drivers on the clock paths have no parasitics")
    return sum(latency for _, latency in sinks.values()) / len(sinks), len(sinks), float(period), parasitics


def main():
    parser = argparse.ArgumentParser(description="Mean clock arrival at each corner beside a reference level's")
    parser.add_argument("--reports", required=True, help="folder with CORNER/latency.txt of the level")
    parser.add_argument("--reference-reports", required=True, help="the same of the reference level")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--label", default="level")
    parser.add_argument("--reference-label", default="reference")
    options = parser.parse_args()

    rows = []
    try:
        for corner in options.corners:
            level = mean_arrival(os.path.join(options.reports, corner, "latency.txt"))
            reference = mean_arrival(os.path.join(options.reference_reports, corner, "latency.txt"))
            if reference[3] != "extracted":
                raise ValueError(f"{corner}: the reference was timed on {reference[3]} parasitics")
            if abs(level[2] - reference[2]) > 0.001:
                raise ValueError(f"{corner}: timed at {level[2]:g} ps against the reference's {reference[2]:g} ps")
            rows.append((corner, level, reference))
    except (OSError, ValueError) as error:
        print(f"FAIL clock arrival: {error}")
        return 1

    print(f"{'corner':<8}{options.label + ' (ps)':>16}{options.reference_label + ' (ps)':>16}{'difference (ps)':>18}")
    for corner, level, reference in rows:
        print(f"{corner:<8}{level[0]:>16.1f}{reference[0]:>16.1f}{level[0] - reference[0]:>+18.1f}")
    level_sinks = rows[0][1][1]
    reference_sinks = rows[0][2][1]
    print(f"PASS clock arrival: mean over {level_sinks} sinks against {reference_sinks}, midway between early and late, "
          f"{rows[0][1][3]} parasitics against {rows[0][2][3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
