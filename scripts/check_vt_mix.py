#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def components(path):
    with open(path) as layout:
        content = layout.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", content, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    statements = [statement.split() for statement in section.group(2).split(";") if statement.strip()]
    masters = [words[2] for words in statements if len(words) > 2 and words[0] == "-"]
    if len(masters) != int(section.group(1)) or len(masters) != len(statements):
        raise ValueError(f"read {len(masters)} of {section.group(1)} components in {path}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--max-percent", type=float, required=True)
    options = parser.parse_args()

    try:
        masters = components(options.def_path)
    except (OSError, ValueError) as error:
        print(f"FAIL Vt mix: {error}")
        return 1

    flavours = Counter()
    physical = 0
    macros = Counter()
    for master in masters:
        found = CELL_NAME.match(master)
        if not found:
            macros[master] += 1
        elif found.group(1).startswith(PHYSICAL_ONLY):
            physical += 1
        else:
            flavours[FLAVOURS[found.group(2)]] += 1

    cells = sum(flavours.values())
    if cells == 0:
        print(f"FAIL Vt mix: no standard cells in {options.def_path}")
        return 1
    share = 100.0 * flavours["SLVT"] / cells
    verdict = "PASS" if share <= options.max_percent else "FAIL"
    excluded = ", ".join(f"{count} {master}" for master, count in sorted(macros.items())) or "no macros"
    print(f"{verdict} Vt mix: {flavours['SLVT']} SLVT of {cells} cells ({share:.2f}%, "
          f"limit {options.max_percent:g}%), LVT {flavours['LVT']}, RVT {flavours['RVT']}, "
          f"not counted {physical} taps, fill and decaps and {excluded}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
