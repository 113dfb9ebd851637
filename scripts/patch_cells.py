#!/usr/bin/env python3
"""Write the cells of a synthesized patch module as a Tcl file for an ECO stage."""
import argparse
import re
import sys


def parse(text):
    body = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    body = re.sub(r'//[^\n]*', '', body)
    module = re.search(r'\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b', body, re.S)
    if not module:
        sys.exit('patch_cells: no module in the netlist')
    ports = {}
    statements = [s.strip() for s in module.group(3).split(';') if s.strip()]
    cells = []
    for statement in statements:
        words = statement.split()
        if words[0] in ('input', 'output'):
            width = re.match(r'(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)', statement)
            high = int(width.group(3)) if width.group(2) else None
            for name in width.group(5).split(','):
                ports[name.strip()] = (words[0], high)
        elif words[0] == 'wire':
            continue
        elif words[0] == 'assign':
            sys.exit(f'patch_cells: an assignment is not a cell: {statement}')
        else:
            cell = re.match(r'(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$', statement, re.S)
            if not cell:
                sys.exit(f'patch_cells: cannot read: {statement}')
            pins = re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', cell.group(3))
            for pin, net in pins:
                if not net or "'" in net:
                    sys.exit(f'patch_cells: pin {cell.group(2)}.{pin} is tied or open ({net!r})')
            cells.append((cell.group(2).lstrip('\\'), cell.group(1), pins))
    return module.group(1), ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    name, ports, cells = parse(open(args.netlist).read())
    if not cells:
        sys.exit('patch_cells: the patch has no cells')
    with open(args.out, 'w') as out:
        out.write(f'# Written by scripts/patch_cells.py from {args.netlist} (module {name}).\n')
        out.write('set patch_ports {\n')
        for port, (direction, high) in ports.items():
            out.write(f'  {port} {direction} {-1 if high is None else high}\n')
        out.write('}\nset patch_cells {\n')
        for cell, master, pins in cells:
            connections = ' '.join(f'{pin} {{{net}}}' for pin, net in pins)
            out.write(f'  {{{cell} {master} {{{connections}}}}}\n')
        out.write('}\n')
    print(f'{name}: {len(cells)} cells, {len(ports)} ports')


if __name__ == '__main__':
    main()
