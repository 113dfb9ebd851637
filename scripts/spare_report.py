#!/usr/bin/env python3

import argparse
import fnmatch
import math
import re
import sys
from collections import Counter, defaultdict

import check_floorplan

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
    """{name: (master, status, origin, orientation)} of a DEF's COMPONENTS section, which must be read in full."""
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
        point = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", found.group(3))
        components[found.group(1).replace("\\", "")] = (
            found.group(2), place.group(1) if place else "UNPLACED",
            (int(point.group(1)), int(point.group(2))) if point else None, point.group(3) if point else None)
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


def read_die(path):
    """Database units per um and the die's corners in um."""
    with open(path) as text:
        content = text.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", content, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", content, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or rectangular DIEAREA")
    return int(units.group(1)), tuple(int(value) / int(units.group(1)) for value in die.groups())


# Each cluster's target in a level's settings: cluster names and comma-separated instance patterns
def read_targets(path):
    with open(path) as config:
        text = config.read().replace("\\\n", " ")
    found = re.search(r"^\s*export\s+SPARE_TARGETS\s*:?=\s*(.*)$", text, re.M)
    if not found:
        raise ValueError(f"{path}: no SPARE_TARGETS")
    words = found.group(1).split()
    if not words or len(words) % 2:
        raise ValueError(f"{path}: unparsed SPARE_TARGETS {found.group(1)}")
    return [(name, patterns.split(",")) for name, patterns in zip(words[::2], words[1::2])]


def centre(component, masters, units):
    master, _, origin, orientation = component
    if master not in masters:
        raise ValueError(f"no LEF for {master}")
    width, height = masters[master]["size"]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return origin[0] / units + width / 2, origin[1] / units + height / 2


def mean(points):
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


# DISTANCE TO THE TARGET LOGIC
# A target with several patterns is taken, as the spare script takes it, at the mean of the patterns' centroids.
def report_places(checks, components, clusters, options):
    try:
        targets = read_targets(options.targets)
        masters = check_floorplan.read_lef(options.lef)
        units, die = read_die(options.def_path)
        members = defaultdict(list)
        for name, component in components.items():
            found = re.match(r"spare_([a-z]+\d+)_", name)
            if found and component[2] is not None:
                members[found.group(1)].append(centre(component, masters, units))
        faults = []
        rows = []
        for cluster, patterns in targets:
            if not members.get(cluster):
                faults.append(f"no placed cluster {cluster}")
                continue
            parts, count = [], 0
            for pattern in patterns:
                matches = re.compile(fnmatch.translate(pattern)).match
                points = [centre(component, masters, units) for name, component in components.items()
                          if component[2] is not None and not name.startswith("spare_") and matches(name)]
                if not points:
                    faults.append(f"{cluster}: no placed instance matches {pattern}")
                    continue
                parts.append(mean(points))
                count += len(points)
            if len(parts) != len(patterns):
                continue
            cluster_x, cluster_y = mean(members[cluster])
            target_x, target_y = mean(parts)
            rows.append((cluster, len(members[cluster]), cluster_x, cluster_y, ",".join(patterns), count, target_x,
                         target_y, math.hypot(cluster_x - target_x, cluster_y - target_y)))
    except (OSError, ValueError) as error:
        checks.report("cluster places", [str(error)], "not measured")
        return
    faults += [f"{cluster} has no target" for cluster in clusters if cluster not in dict(targets)]

    # TABLE
    width = max([len(row[4]) for row in rows] + [len("target logic")])
    print(f"{'cluster':<8}  {'cells':>5}  {'x um':>6}  {'y um':>6}  {'target logic':<{width}}  {'cells':>5}  "
          f"{'x um':>6}  {'y um':>6}  {'distance um':>11}")
    for cluster, cells, x, y, patterns, count, target_x, target_y, distance in rows:
        print(f"{cluster:<8}  {cells:>5}  {x:>6.2f}  {y:>6.2f}  {patterns:<{width}}  {count:>5}  {target_x:>6.2f}  "
              f"{target_y:>6.2f}  {distance:>11.2f}")

    # DISTANCE FROM THE TARGET
    if options.max_distance is not None:
        for row in rows:
            if row[8] > options.max_distance:
                faults.append(f"{row[0]} stands {row[8]:.2f} um from its target logic, more than "
                              f"{options.max_distance:.1f} um")
    checks.report("cluster places", faults,
                  ", ".join(f"{row[0]} {row[8]:.2f} um" for row in rows) + " from the target logic"
                  + (f", each within {options.max_distance:.1f} um" if options.max_distance is not None else ""))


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
    parser.add_argument("--cluster-gates", nargs=2, action="append", default=[], metavar=("SIDE", "COUNT"),
                        help="every cluster of SIDE holds exactly COUNT gates")
    parser.add_argument("--targets", help="settings whose SPARE_TARGETS names each cluster's target logic, to "
                                          "report each cluster's distance from it")
    parser.add_argument("--max-distance", type=float, help="every cluster stands within this many um of its "
                                                             "target logic")
    parser.add_argument("--lef", action="append", default=[], help="cell views, for the cells' centres")
    options = parser.parse_args()
    if options.targets and not options.lef:
        parser.error("--targets needs --lef")
    if options.max_distance is not None and not options.targets:
        parser.error("--max-distance needs --targets")
    if any(not count.isdigit() for _, count in options.cluster_gates):
        parser.error("--cluster-gates takes a count")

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
    for name, (master, status, _, _) in sorted(components.items()):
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

    # GATES PER CLUSTER
    if options.cluster_gates:
        faults = []
        for side, count in options.cluster_gates:
            side_clusters = [cluster for cluster in clusters if cluster.rstrip("0123456789") == side]
            if not side_clusters:
                faults.append(f"no {side} cluster")
            faults += [f"{cluster} has {sum(gates[cluster].values())} gates, not {count}"
                       for cluster in side_clusters if sum(gates[cluster].values()) != int(count)]
        checks.report("gates per cluster", faults,
                      ", ".join(f"{cluster} {sum(gates[cluster].values())}" for cluster in clusters))

    if options.targets:
        report_places(checks, components, clusters, options)

    print(f"spares: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
