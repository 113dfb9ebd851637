#!/usr/bin/env python3

import argparse
import os
import re
import sys

from handoff_check import read_slacks

WEST = re.compile(r"^sinr_(valid|data\[\d+\])$")


def hold_by_port(path):
    """Worst hold slack in ps of each west input."""
    worst = {}
    for side, role, slack, start, end in read_slacks(path):
        if side == "min" and not role.startswith("output") and WEST.match(start):
            worst[start] = min(slack, worst.get(start, slack))
    return worst


def bit_order(port):
    found = re.search(r"\[(\d+)\]", port)
    return int(found.group(1)) if found else -1


def main():
    parser = argparse.ArgumentParser(description="Hold margin of each west input on the hand-off views")
    parser.add_argument("--slacks", required=True, help="folder of the check sessions")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    kinds = {"driver": "func_{}.tsv", "ideal": "ideal_func_{}.tsv", "model": "model_func_{}.tsv"}
    table = {}
    try:
        for kind, pattern in kinds.items():
            for corner in options.corners:
                table[kind, corner] = hold_by_port(os.path.join(options.slacks, pattern.format(corner)))
    except (OSError, ValueError) as error:
        print(f"FAIL west hold: {error}")
        return 1
    ports = sorted(table["driver", options.corners[0]], key=bit_order)
    if len(ports) != 64:
        print(f"FAIL west hold: {len(ports)} west inputs have a hold path, where 64 are read (sinr_data[48] is not)")
        return 1
    for (kind, corner), found in table.items():
        if set(found) != set(ports):
            print(f"FAIL west hold: {kind} at {corner} covers other inputs than the rest")
            return 1

    columns = [f"{kind}_{corner}" for kind in kinds for corner in options.corners]
    lines = ["# Hold slack (ps) of each west input: with the specification's driver and load on the layout netlist",
             "# and SPEF (driver), with a sharp edge at the pin (ideal), and on the timing model under a top with the",
             "# driver (model). least_ps is the least delay from the reference register's early clock arrival to",
             "# the earliest change at the pin (sharp edge) that meets hold at every corner.",
             "port " + " ".join(columns) + " least_ps"]
    for port in ports:
        values = [table[kind, corner][port] for kind in kinds for corner in options.corners]
        least = max(-table["ideal", corner][port] for corner in options.corners)
        lines.append(port + " " + " ".join(f"{value:.2f}" for value in values) + f" {least:.2f}")
    lines.append("end")
    with open(options.out, "w") as output:
        output.write("\n".join(lines) + "\n")

    for kind in kinds:
        worst = min((table[kind, corner][port], port, corner) for corner in options.corners for port in ports)
        print(f"west hold, {kind}: worst {worst[0]:+.2f} ps at {worst[1]}, {worst[2]} corner")
    least = max(float(line.split()[-1]) for line in lines[5:-1])
    print(f"west hold: least delay before the west inputs {least:.2f} ps (sharp edge, from the reference register)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
