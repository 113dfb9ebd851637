#!/usr/bin/env python3
"""Result words of each case before and after a functional change: the old level's cases, the old stimulus under the
new model, and the new level's cases. Every case that both levels have must keep its result count."""
import argparse
import importlib.util
import os
import sys


def load_model(tree):
    sys.path.insert(0, os.path.join(tree, "model"))
    spec = importlib.util.spec_from_file_location("model_" + os.path.basename(os.path.dirname(tree)),
                                                  os.path.join(tree, "model", "elmvale_model.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    sys.path.pop(0)
    return module


def read_hex(path):
    with open(path) as handle:
        values = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    return values[1:]


def stimulus(tree, name):
    return [entry & ((1 << 64) - 1) for entry in read_hex(os.path.join(tree, "tests", "cases", f"{name}.stim.hex"))]


def results(tree, name):
    return len(read_hex(os.path.join(tree, "tests", "cases", f"{name}.res.hex")))


def code_set(words, code):
    return sum(1 for word in words if word >> 63 and (word >> 59) & 15 == code and word & 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the old level's patched sources")
    parser.add_argument("--new", required=True, help="the new level's patched sources")
    parser.add_argument("--code", type=int, default=6, help="the configuration code that the new level gives a meaning")
    parser.add_argument("--old-stimulus", action="store_true",
                        help="judge the old stimulus under the new model instead of the new cases")
    options = parser.parse_args()

    model = load_model(options.new)
    log = os.path.join(options.new, "gen_cases.log")
    if not os.path.exists(log):
        print(f"FAIL result counts: no {log}")
        return 1
    with open(log) as handle:
        names = [line.split()[0] for line in handle.readlines()[1:-1]]
    if not names:
        print(f"FAIL result counts: no case in {log}")
        return 1
    print(f"{'case':18s} {'old':>6s} {'old stimulus, new model':>24s} {'new':>6s} "
          f"{f'code {options.code} with bit 0 (old, new)':>30s} {'words changed':>24s}")
    changed_counts = []
    for name in names:
        new_stimulus = stimulus(options.new, name)
        new_results = results(options.new, name)
        if not os.path.exists(os.path.join(options.old, "tests", "cases", f"{name}.stim.hex")):
            print(f"{name:18s} {'-':>6s} {'-':>24s} {new_results:6d} "
                  f"{'-, ' + str(code_set(new_stimulus, options.code)):>30s} {'new case':>24s}")
            continue
        old_stimulus = stimulus(options.old, name)
        old_results = results(options.old, name)
        crossed = len(model.run(old_stimulus)[0])
        changed = sum(1 for old, new in zip(old_stimulus, new_stimulus) if old != new)
        changed += abs(len(old_stimulus) - len(new_stimulus))
        only_bit = all(old == new or old ^ new == 1 and (old >> 59) & 15 == options.code
                       for old, new in zip(old_stimulus, new_stimulus))
        note = "none" if changed == 0 else f"{changed}, {f'code {options.code} bit 0 only' if only_bit else 'other'}"
        print(f"{name:18s} {old_results:6d} {crossed:24d} {new_results:6d} "
              f"{str(code_set(old_stimulus, options.code)) + ', ' + str(code_set(new_stimulus, options.code)):>30s} "
              f"{note:>24s}")
        judged = crossed if options.old_stimulus else new_results
        if judged != old_results:
            changed_counts.append(f"{name} ({old_results} to {judged})")
    if changed_counts:
        print(f"FAIL result counts: {len(changed_counts)} old cases change their result count: {', '.join(changed_counts)}")
        return 1
    print(f"PASS result counts: every old case keeps its result count")
    return 0


if __name__ == "__main__":
    sys.exit(main())
