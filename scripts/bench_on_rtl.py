#!/usr/bin/env python3
"""Run a level's bench on another level's RTL through the sign-off command, and require that it fails in the new
cases alone: every bench error names one of them, and every run without them passes."""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the level whose bench runs")
    parser.add_argument("--rtl-design", required=True, help="the level whose RTL it runs on")
    parser.add_argument("--config", required=True, help="the sign-off configuration of the bench's level")
    parser.add_argument("--work", required=True)
    parser.add_argument("--new-case", action="append", required=True, help="a case that only the bench's level has")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    design = json.load(open(options.design))
    design["files"] = json.load(open(options.rtl_design))["files"]
    (work / "design.json").write_text(json.dumps(design, indent=2))
    config, count = re.subn(r'(?m)^design = ".*"$', f'design = "{work}/design.json"', Path(options.config).read_text())
    if count != 1:
        print(f"FAIL bench on RTL: {options.config} has no single design line")
        return 1
    (work / "signoff.toml").write_text(config)
    log = work / "signoff.log"
    with open(log, "w") as handle:
        subprocess.run(["signoff", "run", str(work / "signoff.toml"), "--only", "design,bench", "--out",
                        str(work / "run"), "-j", str(options.jobs)], stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    if not re.search(r"^PASS +design\b", text, re.M):
        print(f"FAIL bench on RTL: the design check did not pass, see {log}")
        return 1
    runs = sorted((work / "run" / "bench").glob("run.*.log"))
    runs = [run for run in runs if not run.name.endswith(".cmd")]
    if not runs:
        print(f"FAIL bench on RTL: no run log in {work}/run/bench")
        return 1
    problems = []
    failed = []
    for run in runs:
        lines = run.read_text(errors="replace").splitlines()
        cases = {match.group(1) for line in lines for match in [re.match(r"case (\w+):", line)] if match}
        # The bench stops on its errors with $stop, which the simulator reports as an error of its own.
        errors = [line for line in lines if line.startswith("ERROR")
                  or "%Error" in line and not line.rstrip().endswith("Verilog $stop")]
        passed = any(line.strip() == "BENCH PASS" for line in lines) and not any("BENCH FAIL" in line for line in lines)
        name = run.name[len("run."):-len(".log")]
        holds_new = bool(cases & set(options.new_case))
        for line in errors:
            found = re.search(r"case (\w+):", line)
            if not found or found.group(1) not in options.new_case:
                problems.append(f"{name}: {line[:120]}")
        if passed and holds_new:
            problems.append(f"{name}: passes although it runs {', '.join(sorted(cases & set(options.new_case)))}")
        if not passed and not holds_new:
            problems.append(f"{name}: fails without a new case")
        if not passed:
            failed.append(f"{name} ({len(errors)} errors)")
    for problem in problems:
        print(f"FAIL bench on RTL: {problem}")
    if problems:
        return 1
    print(f"PASS bench on RTL: {len(runs)} runs, failing only in the new cases: {', '.join(failed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
