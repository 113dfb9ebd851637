#!/usr/bin/env python3

import argparse
import importlib.util
import os
import random
import sys

# Every hypothesis is of rank 1 to 3, which three lane groups take in one slot, so the stream writes a word every
# cycle but while a pass holds it. The winners sit at the first word of a bank, across each macro boundary and at the
# last words of macro 4.
PLANS = [(9.0, 0), (12.0, 14), (15.0, 28), (6.0, 42), (18.0, 56), (11.0, 63)]


def load_generator(sources):
    path = os.path.join(sources, "tests", "gen_cases.py")
    if not os.path.isfile(path):
        sys.exit(f"FAIL traffic case: no case generator at {path}")
    spec = importlib.util.spec_from_file_location("gen_cases", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(description="Case of back-to-back full-size reports at one lane slot a word")
    parser.add_argument("--sources", required=True, help="level sources holding tests/gen_cases.py and model/")
    parser.add_argument("--out", required=True, help="case folder to write")
    parser.add_argument("--name", default="workload")
    parser.add_argument("--seed", type=int, default=1604)
    args = parser.parse_args()

    generator = load_generator(args.sources)
    rng = random.Random(args.seed)
    stimulus = generator.Stimulus()
    stimulus.configure(generator.realistic_tables(), nsb=18)
    tables = generator.snapshot(stimulus)
    for mean_db, position in PLANS:
        stimulus.report(generator.full_report(rng, mean_db, position, tables, ranks=(1, 2, 3)))

    os.makedirs(args.out, exist_ok=True)
    words, results, reports, full = generator.write_case(args.out, args.name, stimulus)
    print(f"{args.name}: {words} words, {results} results, {reports} reports, {full} full-size")
    if full != len(PLANS):
        sys.exit(f"FAIL traffic case: {full} of {len(PLANS)} reports are full-size")


if __name__ == "__main__":
    main()
