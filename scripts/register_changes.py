#!/usr/bin/env python3

import argparse
import re
import sys


# The elements of an unpacked array are one register, so an element's index leaves its name
def register_name(path):
    return re.sub(r"(\[\d+\])+$", "", path)


def fail(message):
    print(f"FAIL register changes: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Clock edges at which each register of a VCD changes")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="scope of the design, such as elmvale_csi_tb.dut")
    parser.add_argument("--clock", required=True, help="clock signal, such as elmvale_csi_tb.clk")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    prefix = options.scope + "."
    scope, codes, clock = [], [], None
    with open(options.vcd) as vcd:
        for line in vcd:
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                words = line.split()
                if len(words) < 6:
                    fail(f"unparsed line '{line.strip()}'")
                path = ".".join(scope + [words[4]])
                if path == options.clock:
                    clock = words[3]
                if path.startswith(prefix) and words[1] == "reg":
                    codes.append((words[3], register_name(path[len(prefix):])))
            elif line.startswith("$enddefinitions"):
                break
        if clock is None:
            fail(f"no clock {options.clock} in {options.vcd}")
        names = sorted({name for _, name in codes})
        index = {name: place for place, name in enumerate(names)}
        registers = {}
        for code, name in codes:
            registers.setdefault(code, []).append(index[name])

        # Changes after time 0, each register counted once a time step
        changes = [0] * len(names)
        last = [-1] * len(names)
        time, edges, clock_value = 0, 0, None
        for line in vcd:
            head = line[:1]
            if head == "#":
                time = int(line[1:])
                continue
            if head in "01xzXZ":
                value, code = head, line[1:].strip()
            elif head in "bB":
                value, _, code = line[1:].strip().partition(" ")
            elif head in "rR$" or not line.strip():
                continue
            else:
                fail(f"unparsed line '{line.strip()}'")
            if code == clock:
                if value == "1" and clock_value == "0":
                    edges += 1
                clock_value = value
            if time == 0:
                continue
            for place in registers.get(code, ()):
                if last[place] != time:
                    last[place] = time
                    changes[place] += 1

    if not edges:
        fail(f"{options.clock} never rose")
    with open(options.out, "w") as out:
        out.write(f"edges {edges}\n")
        out.write("register changes\n")
        for place, name in enumerate(names):
            out.write(f"{name} {changes[place]}\n")
    print(f"{len(names)} registers over {edges} rising edges of {options.clock}")


if __name__ == "__main__":
    main()
