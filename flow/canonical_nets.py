#!/usr/bin/env python3
"""Renames the synthesized netlist's internal nets in a fixed order, so that one RTL gives one netlist.

Yosys names the nets that mapping creates (_123_ under each unit) in an order that differs from run to run: the
cells keep their names and order, but the nets between them are numbered differently, and the placer, which reads
nets in the netlist's order, then places differently (runs/r17). This script renumbers those nets by their first
use in the cell list, which is the same in every run, and writes their declarations in that order.

Usage: canonical_nets.py NETLIST (rewritten in place). It fails on a netlist with more than one module, and on an
internal net that no cell uses.
"""
import re
import sys

NET = re.compile(r'(\\\S+\._\d+_ |\b_\d+_\b)')
# a cell's first line: its type and name, which keep their names
HEADER = re.compile(r'^  \w+ (\\\S+ |\S+) \($')
DECL = re.compile(r'^  wire (\\\S+\._\d+_ |_\d+_);$')


def main(path):
    lines = open(path).read().split('\n')
    modules = [i for i, line in enumerate(lines) if line.startswith('module ')]
    if len(modules) != 1:
        sys.exit(f'canonical_nets: {path} holds {len(modules)} modules, one expected')
    declared = []
    body_start = None
    for i, line in enumerate(lines):
        m = DECL.match(line)
        if m:
            declared.append((i, m.group(1)))
        elif body_start is None and declared and not line.startswith('  wire ') and line.strip() \
                and not line.startswith('  input ') and not line.startswith('  output '):
            body_start = i
    if body_start is None:
        sys.exit(f'canonical_nets: no cells found in {path}')
    # first use of each internal net in the cells and assignments, in order
    order = {}
    for line in lines[body_start:]:
        if HEADER.match(line):
            continue
        for name in NET.findall(line):
            if name not in order:
                order[name] = len(order)
    names = {name for _, name in declared}
    unused = names - set(order)
    if unused:
        sys.exit(f'canonical_nets: {len(unused)} declared internal nets used by no cell, e.g. {sorted(unused)[0]}')

    def new_name(name):
        index = order[name]
        if name.startswith('\\'):
            unit = name[:name.rindex('._') + 1]
            return f'{unit}n{index}_ '
        return f'n{index}_'

    mapping = {name: new_name(name) for name in order}
    # declarations: the internal nets' lines replaced by one block in the new order, at the first one's place
    first = declared[0][0] if declared else None
    declared_lines = {i for i, _ in declared}
    out = []
    for i, line in enumerate(lines):
        if i in declared_lines:
            if i == first:
                for name in sorted((n for n in names), key=lambda n: order[n]):
                    out.append(f'  wire {mapping[name]};')
            continue
        if i >= body_start and not HEADER.match(line):
            line = NET.sub(lambda m: mapping.get(m.group(1), m.group(1)), line)
        out.append(line)
    open(path, 'w').write('\n'.join(out))
    print(f'canonical_nets: {len(order)} internal nets renamed in {path}')


if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit('usage: canonical_nets.py NETLIST')
    main(sys.argv[1])
