#!/usr/bin/env python3

import argparse
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(
        description="Write a DEF copy in which two flops at one place in two scan chains trade scan inputs")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--scan-report", required=True, help="chain and flop a line, in chain order")
    parser.add_argument("--chains", type=int, nargs=2, default=(0, 1))
    parser.add_argument("--place", type=int, default=100, help="position of both flops in their chains")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    members = defaultdict(list)
    with open(options.scan_report) as report:
        for line in report:
            words = line.split()
            if len(words) == 2:
                members[int(words[0])].append(words[1])
    first, second = (members[chain][options.place] for chain in options.chains)

    with open(options.def_path) as source:
        content = source.read()
    links = [f"( {first} SI )", f"( {second} SI )"]
    if any(content.count(link) != 1 for link in links):
        print(f"cannot find exactly one of each of {links} in {options.def_path}")
        return 1
    content = content.replace(links[0], "( @swap@ SI )").replace(links[1], links[0])
    content = content.replace("( @swap@ SI )", links[1])
    with open(options.out, "w") as copy:
        copy.write(content)
    print(f"swapped the scan inputs of {first} and {second}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
