#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

GATE = re.compile(r"spare_([a-z]+\d+)_(\d+)")
FLOP = re.compile(r"spare_([a-z]+\d+)_flop(\d+)")
TIE = re.compile(r"spare_([a-z]+\d+)_tie(\d+)")
KIND = re.compile(r"(\w+?)_ASAP7_75t_[A-Z]+")
DRIVE = re.compile(r"x(\d*)(?:p(\d+))?[a-z]*")


def kind_of(master):
    found = KIND.fullmatch(master)
    return found.group(1) if found else master


# Drive strength from the cell name, such as 2 for BUFx2 and 0.5 for INVxp5
def drive_of(kind):
    found = DRIVE.search(kind[kind.rfind("x"):]) if "x" in kind else None
    if not found or not (found.group(1) or found.group(2)):
        return None
    return float(found.group(1) or 0) + (float("0." + found.group(2)) if found.group(2) else 0.0)


def read_components(path):
    """{name: (master, status)} of a DEF's COMPONENTS section, which must be read in full."""
    with open(path) as text:
        content = text.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", content, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        found = re.match(r"-\s+(\S+)\s+(\S+)((?:\s+\+\s+\w+.*)?)$", statement, re.S)
        if not found:
            raise ValueError(f"{path}: unparsed component: {statement[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\b", found.group(3))
        components[found.group(1).replace("\\", "")] = (found.group(2), place.group(1) if place else "UNPLACED")
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: read {len(components)} components of the {section.group(1)} declared")
    return components


# B1's gate mix per cluster, the default of the spare script
def read_reference_mix(path):
    with open(path) as script:
        found = re.search(r"^set gate_mix \{([^}]*)\}", script.read(), re.M)
    if not found:
        raise ValueError(f"{path}: no gate_mix")
    words = found.group(1).split()
    if len(words) % 2 or not all(count.isdigit() for count in words[1::2]):
        raise ValueError(f"{path}: unparsed gate_mix {found.group(1)}")
    return {kind: int(count) for kind, count in zip(words[::2], words[1::2])}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, faults, figure):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {figure}")
            for fault in faults[:10]:
                print(f"     {fault}")
            if len(faults) > 10:
                print(f"     and {len(faults) - 10} more")
        else:
            self.passed += 1
            print(f"pass {name}: {figure}")


def main():
    parser = argparse.ArgumentParser(description="Spare gates and flops of a DEF by cluster and master, held to the "
                                                 "level's counts")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--reference-mix", required=True, help="spare script whose gate_mix is the reference cluster")
    parser.add_argument("--min-gates", type=int, required=True)
    parser.add_argument("--min-flops", type=int, required=True)
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--flops-per-cluster", type=int, required=True)
    parser.add_argument("--more", nargs=2, action="append", default=[], metavar=("SIDE", "CELL"),
                        help="every cluster of SIDE holds more CELL gates than the reference cluster")
    parser.add_argument("--min-drive", type=float, required=True,
                        help="every cluster holds a gate of at least this drive")
    options = parser.parse_args()

    try:
        components = read_components(options.def_path)
        reference = read_reference_mix(options.reference_mix)
    except (OSError, ValueError) as error:
        print(f"FAIL spares: {error}")
        return 1

    # SPARES BY CLUSTER
    gates = defaultdict(Counter)
    flops = defaultdict(Counter)
    ties = Counter()
    faults = []
    for name, (master, status) in sorted(components.items()):
        if not name.startswith("spare_"):
            continue
        kind = kind_of(master)
        if status == "UNPLACED":
            faults.append(f"{name} is not placed")
        for pattern, table in ((FLOP, flops), (TIE, None), (GATE, gates)):
            found = pattern.fullmatch(name)
            if found:
                break
        else:
            faults.append(f"{name} ({master}) is no spare gate, flop or tie")
            continue
        cluster = found.group(1)
        if pattern is FLOP and not kind.startswith(("SDF", "DFF")):
            faults.append(f"{name} is a {kind}, not a flop")
        elif pattern is TIE and not kind.startswith("TIE"):
            faults.append(f"{name} is a {kind}, not a tie")
        elif pattern is GATE and kind.startswith(("SDF", "DFF", "TIE")):
            faults.append(f"{name} is a {kind}, not a gate")
        if table is None:
            ties[cluster] += 1
        else:
            table[cluster][kind] += 1
    clusters = sorted(set(gates) | set(flops) | set(ties))

    # TABLE
    kinds = sorted({kind for table in (gates, flops) for counts in table.values() for kind in counts})
    width = max([len(kind) for kind in kinds] + [len("ties")])
    print(f"{'cell':<{width}}  " + "  ".join(f"{cluster:>8}" for cluster in clusters) + f"  {'total':>8}")
    for kind in kinds:
        counts = [gates[cluster][kind] + flops[cluster][kind] for cluster in clusters]
        print(f"{kind:<{width}}  " + "  ".join(f"{count:>8}" for count in counts) + f"  {sum(counts):>8}")
    counts = [ties[cluster] for cluster in clusters]
    print(f"{'ties':<{width}}  " + "  ".join(f"{count:>8}" for count in counts) + f"  {sum(counts):>8}")
    print(f"reference cluster: {' '.join(f'{kind} {count}' for kind, count in reference.items())}")

    checks = Checks()
    checks.report("spare names", faults, f"{sum(1 for name in components if name.startswith('spare_'))} spare cells "
                                         f"in {len(clusters)} clusters, every one placed and named by its kind")

    gate_total = sum(sum(counts.values()) for counts in gates.values())
    flop_total = sum(sum(counts.values()) for counts in flops.values())
    checks.report("gates", [] if gate_total >= options.min_gates else [f"{gate_total} gates, fewer than "
                                                                        f"{options.min_gates}"],
                  f"{gate_total} (at least {options.min_gates}), ties excluded")
    checks.report("flops", [] if flop_total >= options.min_flops else [f"{flop_total} flops, fewer than "
                                                                        f"{options.min_flops}"],
                  f"{flop_total} (at least {options.min_flops})")

    # CLUSTERS AND FLOPS PER CLUSTER
    faults = [] if len(clusters) == options.clusters else [f"{len(clusters)} clusters, not {options.clusters}"]
    faults += [f"{cluster} has {sum(flops[cluster].values())} flops, not {options.flops_per_cluster}"
               for cluster in clusters if sum(flops[cluster].values()) != options.flops_per_cluster]
    checks.report("clusters", faults, f"{len(clusters)} clusters ({', '.join(clusters)}), flops "
                                      f"{', '.join(str(sum(flops[cluster].values())) for cluster in clusters)}")

    # MORE OF THE KINDS THAT RAN SHORT
    faults = []
    figures = []
    for side, kind in options.more:
        side_clusters = [cluster for cluster in clusters if cluster.rstrip("0123456789") == side]
        if not side_clusters:
            faults.append(f"no {side} cluster")
        if kind not in reference:
            faults.append(f"the reference cluster has no {kind}")
            continue
        for cluster in side_clusters:
            if gates[cluster][kind] <= reference[kind]:
                faults.append(f"{cluster} has {gates[cluster][kind]} {kind}, not more than the reference's "
                              f"{reference[kind]}")
        figures.append(f"{kind} {'/'.join(str(gates[cluster][kind]) for cluster in side_clusters)} against "
                       f"{reference.get(kind, 0)}")
    checks.report("kinds beside the parser" if {side for side, _ in options.more} == {"parser"} else "kinds",
                  faults, ", ".join(figures) or "none asked for")

    # DRIVE
    faults = []
    strongest = {}
    for cluster in clusters:
        drives = []
        for kind in gates[cluster]:
            drive = drive_of(kind)
            if drive is None:
                faults.append(f"{cluster}: drive of {kind} unread")
            else:
                drives.append((drive, kind))
        strong = [kind for drive, kind in drives if drive >= options.min_drive]
        strongest[cluster] = ", ".join(sorted(set(strong))) or "none"
        if not strong:
            faults.append(f"{cluster} has no gate of x{options.min_drive:g} drive or more")
    checks.report("drive", faults, f"x{options.min_drive:g} or more: "
                                   + ", ".join(f"{cluster} {strongest[cluster]}" for cluster in clusters))

    print(f"spares: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
