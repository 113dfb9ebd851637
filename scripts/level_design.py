#!/usr/bin/env python3
"""Write a level's design description, whose sources lie in the level's patched copy."""
import argparse
import json
import os

PATCHED = ('rtl/', 'tb/', 'tests/', 'model/', 'doc/')


def moved(path, source):
    return os.path.join(source, path) if path.startswith(PATCHED) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source', help='the level copy, relative to the project root')
    parser.add_argument('--period-ns', type=float, help='the level clock, where it is not the released one')
    parser.add_argument('--flow-config', help='the level flow settings')
    parser.add_argument('--flow-sdc', action='append', help='the level flow constraints')
    args = parser.parse_args()
    design = json.load(open(os.path.join(args.source, 'design.json')))
    design['files'] = [moved(path, args.source) for path in design['files']]
    bench = design['bench']
    for key in ('files', 'data', 'inc'):
        bench[key] = [moved(path, args.source) for path in bench.get(key, [])]
    for key in ('spec', 'model'):
        design[key] = moved(design[key], args.source)
    if args.period_ns:
        for clock in design['clocks']:
            clock['period_ns'] = clock['target_ns'] = args.period_ns
    if args.flow_config:
        design['flow']['config'] = args.flow_config
    if args.flow_sdc:
        design['flow']['sdc'] = args.flow_sdc
    print(json.dumps(design, indent=2))


if __name__ == '__main__':
    main()
