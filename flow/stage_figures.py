#!/usr/bin/env python3

import argparse
import json
import os
import re

STAGES = [
    ("placement", "3_5_place_dp", "detailedplace"),
    ("clock tree", "4_1_cts", "cts"),
    ("global route", "5_1_grt", "globalroute"),
    ("detailed route", "5_2_route", "detailedroute"),
    ("final", "6_report", "finish"),
]


def read_metrics(path):
    # A stage that reports twice repeats its keys, and the later value is the one that holds.
    with open(path) as handle:
        return json.load(handle)


def overflow(log):
    with open(log) as handle:
        text = handle.read()
    found = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", text, re.M)
    return found[0] if found else "?"


def main():
    parser = argparse.ArgumentParser(
        description="Worst setup and hold slack, congestion, router markers and area at each layout stage")
    parser.add_argument("logs", help="the flow's log folder")
    options = parser.parse_args()

    columns = ["stage", "setup ps", "setup TNS ps", "hold ps", "overflow", "DRC", "cell area um2", "instances"]
    print("  ".join(f"{name:>14}" for name in columns))
    area = instances = "-"
    for name, stem, prefix in STAGES:
        path = os.path.join(options.logs, stem + ".json")
        if not os.path.exists(path):
            continue
        metrics = read_metrics(path)

        def value(key, digits=1):
            found = metrics.get(f"{prefix}__{key}")
            return "-" if found is None else f"{found:.{digits}f}"

        area = value("design__instance__area__stdcell") if prefix != "detailedroute" else area
        instances = value("design__instance__count__stdcell", 0) if prefix != "detailedroute" else instances
        row = [name, value("timing__setup__ws"), value("timing__setup__tns"), value("timing__hold__ws"),
               overflow(os.path.join(options.logs, stem + ".log")) if stem == "5_1_grt" else "-",
               value("route__drc_errors", 0), area, instances]
        print("  ".join(f"{word:>14}" for word in row))


if __name__ == "__main__":
    main()
