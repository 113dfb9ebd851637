#!/usr/bin/env python3
"""Run the sign-off command's bench on a level's sources with each hand-made mutant applied, and say which it catches."""

import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path


def prepare(name, patch, options):
    work = Path(options.work) / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    source = Path(options.design).parent / "src"
    shutil.copytree(source, work / "src")
    if patch:
        applied = subprocess.run(["patch", "-d", str(work / "src"), "-p1", "--fuzz=0", "--no-backup-if-mismatch",
                                  "-s", "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        if applied.returncode != 0:
            return None, f"the patch does not apply: {applied.stdout.strip()} {applied.stderr.strip()}"
    prefix = str(source) + "/"

    def moved(path):
        return str(work / "src" / path[len(prefix):]) if path.startswith(prefix) else path

    design = json.load(open(options.design))
    design["files"] = [moved(path) for path in design["files"]]
    for key in ("files", "data", "inc"):
        design["bench"][key] = [moved(path) for path in design["bench"].get(key, [])]
    for key in ("spec", "model"):
        design[key] = moved(design[key])
    (work / "design.json").write_text(json.dumps(design, indent=2))
    config = Path(options.config).read_text()
    config, count = re.subn(r'(?m)^design = ".*"$', f'design = "{work}/design.json"', config)
    if count != 1:
        return None, f"{options.config} has no single design line"
    (work / "signoff.toml").write_text(config)
    return work, None


def run(name, patch, options):
    work, problem = prepare(name, patch, options)
    if work is None:
        return name, "error", problem
    log = work / "signoff.log"
    with open(log, "w") as handle:
        subprocess.run(["signoff", "run", str(work / "signoff.toml"), "--only", "design,bench", "--out",
                        str(work / "run"), "-j", str(options.bench_jobs)], stdout=handle, stderr=subprocess.STDOUT,
                       timeout=options.timeout)
    text = log.read_text()
    design = re.search(r"^(PASS|FAIL|ERROR) +design\b", text, re.M)
    bench = re.search(r"^(PASS|FAIL|ERROR) +bench\b.*$", text, re.M)
    if not design or design.group(1) != "PASS":
        return name, "error", f"the design check did not pass, see {log}"
    if not bench:
        return name, "error", f"no bench verdict in {log}"
    if bench.group(1) == "FAIL":
        failed = sorted(set(re.findall(r"run\.(test=[a-z0-9_]+)\.log", text))) or ["see the log"]
        return name, "caught", "bench fails: " + ", ".join(failed)
    if bench.group(1) == "PASS":
        return name, "survived", "every bench run passes"
    return name, "error", f"the bench did not run: {bench.group(0)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the level's design description, beside its src folder")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--bench-jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--proved", action="append", default=[],
                        help="a mutant that a proof run beforehand showed to change no output")
    parser.add_argument("patches", nargs="+")
    options = parser.parse_args()

    # The sources as written must pass, or no mutant's failure means anything.
    name, verdict, text = run("unchanged", None, options)
    print(f"{name}: {text}")
    if verdict != "survived":
        print("FAIL hand mutants: the bench does not pass on the unchanged sources")
        return 1

    results = []
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        futures = [pool.submit(run, Path(patch).stem, patch, options) for patch in options.patches]
        for future in futures:
            results.append(future.result())
    for name, verdict, text in results:
        print(f"{name}: {verdict}, {text}")
    caught = sum(1 for _, verdict, _ in results if verdict == "caught")
    proved = [name for name, verdict, _ in results if verdict == "survived" and name in options.proved]
    left = [name for name, verdict, _ in results if verdict != "caught" and name not in proved]
    unused = sorted(set(options.proved) - {name for name, _, _ in results})
    if unused:
        print(f"FAIL hand mutants: no mutant named {', '.join(unused)}")
        return 1
    summary = f"{caught} of {len(results)} caught" + (f", {len(proved)} proved equivalent ({', '.join(proved)})"
                                                        if proved else "")
    if left:
        print(f"FAIL hand mutants: {summary}; not answered: {', '.join(left)}")
        return 1
    print(f"PASS hand mutants: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
