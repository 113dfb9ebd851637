"""Run make targets side by side, each after the steps that it needs, within the machine's cores and memory."""

import argparse
import os
import shlex
import signal
import subprocess
import sys
import time

PAGE_BYTES = os.sysconf("SC_PAGE_SIZE")
GIB = 1 << 30


class Step:
    def __init__(self, name, needs, cores, memory):
        self.name = name
        self.needs = needs
        self.cores = cores
        self.memory = memory
        self.state = "waiting"
        self.note = ""
        self.process = None
        self.log = None
        self.start = None
        self.seconds = 0.0
        self.cpu = 0.0
        self.peak = 0.0


def parse_table(words):
    if len(words) % 4:
        raise ValueError(f"{len(words)} words do not make rows of step, needs, cores and memory")
    steps = {}
    for row in range(0, len(words), 4):
        name, needs, cores, memory = words[row:row + 4]
        if name in steps:
            raise ValueError(f"step {name} is listed twice")
        try:
            step = Step(name, [] if needs == "-" else needs.split(","), float(cores), float(memory))
        except ValueError:
            raise ValueError(f"step {name}: cores '{cores}' or memory '{memory}' is not a number")
        steps[name] = step
    for step in steps.values():
        for need in step.needs:
            if need not in steps:
                raise ValueError(f"step {step.name} needs {need}, which is not a step")
    placed = set()
    while len(placed) < len(steps):
        ready = [step.name for step in steps.values() if step.name not in placed and set(step.needs) <= placed]
        if not ready:
            raise ValueError("the needs form a loop: " + " ".join(sorted(set(steps) - placed)))
        placed.update(ready)
    return list(steps.values())


def meminfo():
    figures = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, value = line.split(":")
            figures[key] = int(value.split()[0]) * 1024
    return figures


# Resident memory of each session, the step's make and every process under it.
def session_memory():
    totals = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as handle:
                resident = int(handle.read().split()[1]) * PAGE_BYTES
        except (OSError, IndexError, ValueError):
            continue
        session = int(fields[3])
        totals[session] = totals.get(session, 0) + resident
    return totals


def tail(path, count):
    with open(path, errors="replace") as handle:
        return handle.readlines()[-count:]


def clock(start, moment=None):
    seconds = int((moment or time.time()) - start)
    return f"{seconds // 60:3d}:{seconds % 60:02d}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", default="build/ci", help="folder for one log a step")
    parser.add_argument("--make", default="make --no-print-directory", help="command that builds a step")
    parser.add_argument("--tail", type=int, default=60, help="lines of a failed step's log to print")
    parser.add_argument("--graph", action="store_true", help="print the steps and what they need, and stop")
    parser.add_argument("table", nargs="*", help="rows of step, needs (commas, or -), cores, memory in GB")
    options = parser.parse_args()

    try:
        steps = parse_table(options.table)
    except ValueError as error:
        print(f"FAIL steps: {error}")
        return 2
    if not steps:
        print("FAIL steps: no step to run")
        return 2

    by_name = {step.name: step for step in steps}
    if options.graph:
        for step in steps:
            print(f"{step.name:24s} needs {','.join(step.needs) or '-':24s} {step.cores:g} cores {step.memory:g} GB")
        return 0

    # BUDGET
    cores = len(os.sched_getaffinity(0))
    memory = meminfo()["MemAvailable"] / GIB
    os.makedirs(options.logs, exist_ok=True)

    # Python writes no bytecode into the checkout. The levels' source stamps hash every file under model/ and tests/,
    # and a new .pyc there would make a level's sources again while another step reads them.
    environment = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")
    start = time.time()
    print(f"{len(steps)} steps on {cores} cores and {memory:.0f} GB; logs in {options.logs}", flush=True)

    # Each step runs in a session of its own, so that a stop ends its whole tree and nothing else.
    def stop(signum, frame):
        for step in steps:
            if step.state == "running":
                try:
                    os.killpg(step.process.pid, signal.SIGTERM)
                except ProcessLookupError:
                    pass
        print(f"stopped by signal {signum}", flush=True)
        sys.exit(1)

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)

    peak_in_use = 0.0
    last_sample = 0.0
    while any(step.state in ("waiting", "running") for step in steps):
        # FINISHED STEPS
        for step in steps:
            if step.state != "running":
                continue
            pid, status, usage = os.wait4(step.process.pid, os.WNOHANG)
            if pid == 0:
                continue
            step.process.returncode = os.waitstatus_to_exitcode(status)
            step.seconds = time.time() - step.start
            step.cpu = usage.ru_utime + usage.ru_stime
            step.state = "passed" if step.process.returncode == 0 else "failed"
            step.log.close()
            print(f"{clock(start)} === {step.name}: {'PASS' if step.state == 'passed' else 'FAIL'} "
                  f"({step.seconds:.0f} s)", flush=True)
            if step.state == "failed":
                path = os.path.join(options.logs, step.name + ".log")
                print(f"--- last lines of {path} (exit {step.process.returncode})")
                sys.stdout.writelines(tail(path, options.tail))
                print(f"--- end of {step.name}", flush=True)

        # STEPS THAT CANNOT RUN
        for step in steps:
            if step.state != "waiting":
                continue
            failed = [need for need in step.needs if by_name[need].state == "failed"]
            if failed:
                step.state = "failed"
                step.note = f"not run: {', '.join(failed)} failed"
                print(f"{clock(start)} === {step.name}: FAIL (not run: {', '.join(failed)} failed)", flush=True)

        # STEPS TO START
        # The table's order is the priority, and a later step may take room that an earlier one cannot use yet. A
        # step larger than the whole budget runs only alone.
        running = [step for step in steps if step.state == "running"]
        used_cores = sum(step.cores for step in running)
        used_memory = sum(step.memory for step in running)
        passed = {step.name for step in steps if step.state == "passed"}
        for step in steps:
            if step.state != "waiting" or not set(step.needs) <= passed:
                continue
            fits = used_cores + step.cores <= cores and used_memory + step.memory <= memory
            if not fits and running:
                continue
            path = os.path.join(options.logs, step.name + ".log")
            step.log = open(path, "w")
            command = shlex.split(options.make) + [step.name]
            step.log.write("$ " + " ".join(command) + "\n")
            step.log.flush()
            try:
                step.process = subprocess.Popen(command, stdout=step.log, stderr=subprocess.STDOUT,
                                                stdin=subprocess.DEVNULL, env=environment, start_new_session=True)
            except OSError as error:
                step.log.close()
                step.state = "failed"
                step.note = f"could not start: {error}"
                print(f"{clock(start)} === {step.name}: FAIL (could not start: {error})", flush=True)
                continue
            step.start = time.time()
            step.state = "running"
            running.append(step)
            used_cores += step.cores
            used_memory += step.memory
            print(f"{clock(start)} start {step.name} ({step.cores:g} cores, {step.memory:g} GB; "
                  f"{used_cores:g} cores and {used_memory:g} GB now held)", flush=True)

        # MEMORY IN USE
        if time.time() - last_sample >= 2 and running:
            last_sample = time.time()
            figures = meminfo()
            peak_in_use = max(peak_in_use, (figures["MemTotal"] - figures["MemAvailable"]) / GIB)
            totals = session_memory()
            for step in running:
                step.peak = max(step.peak, totals.get(step.process.pid, 0) / GIB)
        time.sleep(0.5)

    # SUMMARY
    print(f"\n{'step':24s} {'result':6s} {'start':>7s} {'time s':>7s} {'cpu s':>7s} {'peak GB':>8s}")
    for step in sorted(steps, key=lambda step: step.start or float("inf")):
        result = "PASS" if step.state == "passed" else "FAIL"
        if step.start is None:
            print(f"{step.name:24s} {result:6s} {'-':>7s} {'-':>7s} {'-':>7s} {'-':>8s}  {step.note}")
        else:
            offset = clock(start, step.start)
            print(f"{step.name:24s} {result:6s} {offset:>7s} {step.seconds:7.0f} {step.cpu:7.0f} {step.peak:8.1f}")
    print(f"wall time {time.time() - start:.0f} s, at most {peak_in_use:.1f} GB in use on the machine")
    failed = [step.name for step in steps if step.state == "failed"]
    if failed:
        print("failed steps: " + " ".join(failed))
    print(f"{len(steps) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
