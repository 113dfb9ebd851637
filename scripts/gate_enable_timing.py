#!/usr/bin/env python3

import argparse
import os
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
SLACK = rf"({NUMBER}|none) from (\S+) at (\S+)"
LINES = {
    "layout": re.compile(r"^layout (\S+)$"),
    "parasitics": re.compile(r"^parasitics (\S+)$"),
    "constraints": re.compile(rf"^constraints (\S+) clock (\S+) period ({NUMBER})$"),
    "enable": re.compile(rf"^enable (\S+) master (\S+) net (\S+) max {SLACK} min {SLACK}$"),
    "unannotated": re.compile(r"^unannotated (\d+) of (\d+) drivers ?(.*)$"),
    "end": re.compile(r"^end (\d+) enables$"),
}
ORDER = ["layout", "parasitics", "constraints"]


def slack(text):
    return None if text == "none" else float(text)


def read_report(path):
    with open(path) as report:
        lines = report.read().splitlines()
    report = {"path": path, "enables": {}, "end": None}
    for number, line in enumerate(lines, start=1):
        kind = next((name for name, pattern in LINES.items() if pattern.match(line)), None)
        if kind is None:
            raise ValueError(f"{path}:{number}: unparsed line: {line[:80]}")
        if report["end"] is not None:
            raise ValueError(f"{path}:{number}: line after the end line")
        if number <= len(ORDER) and kind != ORDER[number - 1]:
            raise ValueError(f"{path}:{number}: expected the {ORDER[number - 1]} line")
        fields = LINES[kind].match(line).groups()
        if kind in ORDER:
            report[kind] = fields
        elif kind == "enable":
            pin, master, net, setup, setup_from, _, hold, hold_from, _ = fields
            if pin in report["enables"]:
                raise ValueError(f"{path}:{number}: {pin} is listed twice")
            report["enables"][pin] = {"master": master, "net": net, "setup": slack(setup), "setup_from": setup_from,
                                      "hold": slack(hold), "hold_from": hold_from}
        elif kind == "unannotated":
            report["unannotated"] = (int(fields[0]), int(fields[1]), fields[2])
        else:
            report["end"] = int(fields[0])
    if report["end"] is None or report["end"] != len(report["enables"]):
        raise ValueError(f"{path}: report is cut short ({len(report['enables'])} enables read)")
    for kind in ORDER + ["unannotated"]:
        if kind not in report:
            raise ValueError(f"{path}: no {kind} line")
    return report


def signed(number):
    return "none" if number is None else f"{number:+.1f}"


def faults_of(corner, report, count):
    faults = []
    found = len(report["enables"])
    if found != count:
        faults.append(f"{corner}: {found} gate enables found, {count} expected")
    bare, drivers, first = report["unannotated"]
    if bare:
        faults.append(f"{corner}: {bare} of the {drivers} drivers on the enable and gate clock paths have no "
                      f"parasitics, first {(first.split() or ['-'])[0]}")
    for kind in ("setup", "hold"):
        missing = [pin for pin, row in report["enables"].items() if row[kind] is None]
        if missing:
            faults.append(f"{corner}: no {kind} check at {len(missing)} of {found} enables, first {missing[0]}")
        negative = sorted((row[kind], pin) for pin, row in report["enables"].items()
                          if row[kind] is not None and row[kind] < 0)
        if negative:
            faults.append(f"{corner}: negative {kind} slack at {len(negative)} of {found} enables, least "
                          f"{negative[0][0]:.1f} ps at {negative[0][1]}")
    return faults


def least(report, kind):
    rows = [(row[kind], pin) for pin, row in report["enables"].items() if row[kind] is not None]
    return min(rows) if rows else (None, "-")


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of the clock-gating checks at the gate enables.")
    parser.add_argument("--reports", required=True, help="folder with one timer report per corner")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--enables", type=int, default=10, help="gate enables the level has")
    parser.add_argument("--label", default="level")
    options = parser.parse_args()

    setup_corner, hold_corner = options.setup_corner, options.hold_corner
    try:
        reports = {corner: read_report(os.path.join(options.reports, f"{corner}.txt"))
                   for corner in dict.fromkeys([setup_corner, hold_corner])}
    except (OSError, ValueError) as error:
        print(f"FAIL gate enable timing: {error}")
        return 1

    faults = []
    for corner, report in reports.items():
        faults += faults_of(corner, report, options.enables)
    for kind in ("layout", "constraints"):
        if len({report[kind] for report in reports.values()}) != 1:
            faults.append(f"the reports of {' and '.join(reports)} differ in their {kind} line")
    setup_report, hold_report = reports[setup_corner], reports[hold_corner]
    if set(setup_report["enables"]) != set(hold_report["enables"]):
        faults.append(f"the reports of {setup_corner} and {hold_corner} list different enables")

    # TABLE
    sdc, clock, period = setup_report["constraints"]
    print(f"gate enable timing of {options.label}: {setup_report['layout'][0]}, {sdc} ({clock}, {float(period):g} ps)")
    print(f"{'enable':<72}{'setup ' + setup_corner:>10}{'hold ' + hold_corner:>10}  from")
    print(f"{'':<72}{'(ps)':>10}{'(ps)':>10}")
    for pin, row in sorted(setup_report["enables"].items()):
        other = hold_report["enables"].get(pin, {"hold": None, "hold_from": "-"})
        start = row["setup_from"]
        if other["hold_from"] != start:
            start = f"{start} (setup), {other['hold_from']} (hold)"
        print(f"{pin:<72}{signed(row['setup']):>10}{signed(other['hold']):>10}  {start}")
    least_setup, least_hold = least(setup_report, "setup"), least(hold_report, "hold")
    print(f"{'least':<72}{signed(least_setup[0]):>10}{signed(least_hold[0]):>10}")
    print(f"least setup at {setup_corner} {signed(least_setup[0])} ps at {least_setup[1]}, least hold at "
          f"{hold_corner} {signed(least_hold[0])} ps at {least_hold[1]}")
    if setup_corner != hold_corner:
        print(f"also checked: least hold at {setup_corner} {signed(least(setup_report, 'hold')[0])} ps, least setup "
              f"at {hold_corner} {signed(least(hold_report, 'setup')[0])} ps")

    for fault in faults:
        print(f"FAIL gate enable timing: {fault}")
    if faults:
        return 1
    print(f"PASS gate enable timing: {len(setup_report['enables'])} enables, least setup {least_setup[0]:+.1f} ps "
          f"at {setup_corner}, least hold {least_hold[0]:+.1f} ps at {hold_corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
