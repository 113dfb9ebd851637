#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import sys

CORNERS = ("SS", "TT", "FF")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="The sign-off run that a level's views are taken from")
    parser.add_argument("--run", required=True, help="sign-off output folder")
    parser.add_argument("--def", dest="layout", required=True, help="the level's routed DEF")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        with open(os.path.join(options.run, "report.json")) as handle:
            report = json.load(handle)
        timed = report["inputs"].get(os.path.relpath(options.layout))
        current = sha256(options.layout)
    except (OSError, ValueError, KeyError) as error:
        print(f"handoff_sources: {options.run}: {error}", file=sys.stderr)
        return 1
    if timed != current:
        print(f"handoff_sources: {options.run} timed another {options.layout} than the one there now; "
              "run sign-off again", file=sys.stderr)
        return 1

    checks = report.get("checks", {})
    for name in ("parasitics", "slack", "clocks"):
        if checks.get(name, {}).get("status") not in ("pass", "fail"):
            print(f"handoff_sources: {options.run}: the {name} check did not run", file=sys.stderr)
            return 1
    missing = [corner for corner in CORNERS
               if not os.path.isfile(os.path.join(options.run, "parasitics", f"{corner}.spef"))]
    if missing:
        print(f"handoff_sources: {options.run}: no parasitics for {' '.join(missing)}", file=sys.stderr)
        return 1

    whole = not report.get("not_run")
    kind = "whole sign-off run" if whole else "partial sign-off run (" + ", ".join(
        name for name, check in checks.items() if check.get("status") != "n/a" and name not in report["not_run"]) + ")"
    failed = sorted(name for name, check in checks.items() if check.get("status") == "fail")
    with open(options.out, "w") as output:
        output.write(f"run {options.run} {kind}, verdict {report.get('verdict')}\n")
        if failed:
            output.write(f"failed checks {' '.join(failed)}\n")
        output.write(f"layout {options.layout} sha256 {current}\n")
        output.write(f"parasitics {options.run}/parasitics/{{SS,TT,FF}}.spef\n")
        output.write(f"timing reports {options.run}/timing/MODE/CORNER/{{setup,hold}}.rpt\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
