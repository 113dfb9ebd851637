#!/usr/bin/env python3

import argparse
import os
import re
import sys

from handoff_check import read_slacks


def edge_ports(path, edge):
    """Ports that the pin order puts on one edge."""
    ports = set()
    with open(path) as order:
        for number, line in enumerate(order, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            if words[0] == edge:
                ports.add(words[2])
    if not ports:
        raise ValueError(f"{path}: no port on the {edge} edge")
    return ports


def hold_by_port(path, inputs):
    """Worst hold slack in ps of each input of the edge."""
    worst = {}
    for side, role, slack, start, end in read_slacks(path):
        if side == "min" and not role.startswith("output") and start in inputs:
            worst[start] = min(slack, worst.get(start, slack))
    return worst


def bit_order(port):
    found = re.search(r"\[(\d+)\]", port)
    return int(found.group(1)) if found else -1


def main():
    parser = argparse.ArgumentParser(description="Hold margin of each input of one edge on the hand-off views")
    parser.add_argument("--slacks", required=True, help="folder of the check sessions")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--pin-order", required=True, help="the level's pin order")
    parser.add_argument("--edge", required=True, help="edge of the input stream in the pin order")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    edge = options.edge

    kinds = {"driver": "func_{}.tsv", "ideal": "ideal_func_{}.tsv", "model": "model_func_{}.tsv"}
    table = {}
    try:
        inputs = edge_ports(options.pin_order, edge)
        for kind, pattern in kinds.items():
            for corner in options.corners:
                table[kind, corner] = hold_by_port(os.path.join(options.slacks, pattern.format(corner)), inputs)
    except (OSError, ValueError) as error:
        print(f"FAIL {edge} hold: {error}")
        return 1
    ports = sorted(table["driver", options.corners[0]], key=bit_order)
    if len(ports) != 64:
        print(f"FAIL {edge} hold: {len(ports)} {edge} inputs have a hold path, "
              "where 64 are read (sinr_data[48] is not)")
        return 1
    for (kind, corner), found in table.items():
        if set(found) != set(ports):
            print(f"FAIL {edge} hold: {kind} at {corner} covers other inputs than the rest")
            return 1

    columns = [f"{kind}_{corner}" for kind in kinds for corner in options.corners]
    lines = [f"# Hold slack (ps) of each {edge} input: with the specification's driver and load on the layout netlist",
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
        print(f"{edge} hold, {kind}: worst {worst[0]:+.2f} ps at {worst[1]}, {worst[2]} corner")
    least = max(float(line.split()[-1]) for line in lines[5:-1])
    print(f"{edge} hold: least delay before the {edge} inputs {least:.2f} ps (sharp edge, from the reference register)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
