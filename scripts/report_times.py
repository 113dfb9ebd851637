#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

FULL_REPORT = re.compile(r"full report (\d+): (\d+) cycles, (\d+) lane slots")
FIGURE = re.compile(r"FIGURE report_cycles (\d+)")
LONGEST = re.compile(r"longest result latency \d+, longest full report (\d+) cycles")
CASE = re.compile(r"case (\w+): \d+ words, ")
MID_TRAFFIC_RESET = re.compile(r"reset asserted after edge \d+: ")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def read_run(log, test, problems):
    lines = log.read_text(errors="replace").splitlines()
    if not any(line.strip() == "BENCH PASS" for line in lines) or any("BENCH FAIL" in line for line in lines):
        problems.append(f"{log}: the run did not pass")

    # Case names
    # A bench that prints a line for each case ends the case's reports with it. The first case of a pair is cut by a
    # mid-traffic reset before its line, and takes the name of its second case with _a for _b. A bench without case
    # lines runs the case of its test's name, or the pair of that name with _a and _b around the reset.
    has_case_lines = any(CASE.match(line) for line in lines)
    reports = []
    pending = []
    cut = []
    figure = None
    longest = None
    after_reset = False
    for line in lines:
        if line.startswith("full report"):
            found = FULL_REPORT.fullmatch(line.strip())
            if not found:
                problems.append(f"{log}: unparsed line '{line.strip()}'")
                continue
            pending.append(tuple(int(value) for value in found.groups()))
        elif line.startswith("FIGURE report_cycles"):
            found = FIGURE.fullmatch(line.strip())
            if not found:
                problems.append(f"{log}: unparsed line '{line.strip()}'")
                continue
            figure = int(found.group(1))
        elif "longest full report" in line:
            found = LONGEST.fullmatch(line.strip())
            if not found:
                problems.append(f"{log}: unparsed line '{line.strip()}'")
                continue
            longest = int(found.group(1))
        elif has_case_lines and line.startswith("case "):
            found = CASE.match(line)
            if not found:
                problems.append(f"{log}: unparsed line '{line.strip()}'")
                continue
            name = found.group(1)
            if cut:
                if not name.endswith("_b"):
                    problems.append(f"{log}: case {name} follows a mid-traffic reset but is no second case")
                reports += [(name[:-2] + "_a", *report) for report in cut]
                cut = []
            reports += [(name, *report) for report in pending]
            pending = []
        elif MID_TRAFFIC_RESET.match(line):
            if has_case_lines:
                cut += pending
            else:
                reports += [(test + "_a", *report) for report in pending]
                after_reset = True
            pending = []

    if has_case_lines and (pending or cut):
        problems.append(f"{log}: {len(pending) + len(cut)} full reports after the last case line")
    elif not has_case_lines:
        reports += [(test + "_b" if after_reset else test, *report) for report in pending]
    return reports, figure, longest


def read_level(level, runs_dir, problems):
    config = tomllib.loads(Path(f"signoff/{level}.toml").read_text())
    design_file = Path(config["design"])
    if not design_file.is_file():
        problems.append(f"{level}: {design_file} is missing (make the level's sources)")
        return None
    bench = json.loads(design_file.read_text())["bench"]
    cases_dir = Path(bench["data"][0])

    measured = []
    figure = None
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs)
        log = runs_dir / level / "bench" / f"run.{name}.log"
        test = re.search(r"test=(\w+)", plusargs)
        if not test:
            problems.append(f"{level}: run {name} names no test")
            continue
        test = test.group(1)
        if not log.is_file():
            problems.append(f"{level}: missing log {log}")
            continue
        reports, run_figure, longest = read_run(log, test, problems)
        worst_here = max((report[2] for report in reports), default=0)
        if test == "workload":
            figure = run_figure
            if run_figure is None:
                problems.append(f"{log}: no FIGURE report_cycles line")
            elif run_figure != worst_here:
                problems.append(f"{log}: FIGURE report_cycles {run_figure} against {worst_here} in its report lines")
        elif longest is None:
            problems.append(f"{log}: no longest full report line")
        elif longest != worst_here:
            problems.append(f"{log}: longest full report {longest} against {worst_here} in its report lines")
        for case, *_ in reports:
            if not (cases_dir / f"{case}.stim.hex").is_file():
                problems.append(f"{log}: case {case} is not in {cases_dir}")
        measured += [(name, *report) for report in reports]

    if not measured:
        problems.append(f"{level}: no full report measured")
        return None
    return measured, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="folder that holds one sign-off bench run folder a level")
    parser.add_argument("level", nargs="+")
    options = parser.parse_args()

    problems = []
    rows = []
    for level in options.level:
        found = read_level(level, Path(options.runs), problems)
        if found is None:
            continue
        measured, figure = found
        worst = max(report[3] for report in measured)
        places = [f"+{run} case {case} report {report}" for run, case, report, cycles, _ in measured if cycles == worst]
        slots = sorted({report[4] for report in measured if report[3] == worst})
        rows.append((level, worst, slots, places, figure, len(measured)))

    for level, worst, slots, places, figure, count in rows:
        print(f"{level}: worst full report {worst} cycles ({'/'.join(map(str, slots))} lane slots) in "
              f"{', '.join(places)}; workload figure {figure}; {count} full reports measured")
    for problem in problems:
        print(f"FAIL report times: {problem}")
    if problems:
        return 1
    print(f"PASS report times: {len(rows)} levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
