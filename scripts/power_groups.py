#!/usr/bin/env python3
"""The top's own power by group, from sign-off's power/instances.tsv.

Usage: power_groups.py INSTANCES.tsv CLOCK_LEVELS.tsv

CLOCK_LEVELS.tsv is what scripts/clock_levels.tcl writes from the same
layout. Clock buffers are split into those above every clock gate (they
switch every cycle) and those below a gate. Prints one row a group (cells,
internal, switching, leakage and total power in mW) and the top's own total,
the slices left out. Cells are sorted by the name prefixes of
flow/common/cell_kinds.txt, which the clock scripts read too. Exits 1 on a
row it cannot read, on a clock buffer of the levels file that the power
table lacks, on an empty table, or when the prefix list is missing.
"""
import csv
import pathlib
import sys

FIELDS = ('internal_w', 'switching_w', 'leakage_w', 'total_w')
REPAIR = ('rebuffer', 'load_slew', 'input', 'output', 'max_length', 'split', 'wire',
          'scan_out_driver', 'eco_slew')
KINDS = pathlib.Path(__file__).resolve().parent.parent / 'flow' / 'common' / 'cell_kinds.txt'


def fail(message):
    print(f'FAIL power groups: {message}')
    sys.exit(1)


def plain(name):
    return name.replace('\\', '')


def read_kinds():
    try:
        with open(KINDS) as stream:
            return [(fields[0], tuple(fields[1:])) for fields in map(str.split, stream) if fields]
    except OSError as error:
        fail(str(error))


def group(name, cell, levels, kinds):
    kind = next((kind for kind, prefixes in kinds if cell.startswith(prefixes)), 'other')
    if kind == 'slice':
        return None
    if name in levels and levels[name][0] == 'buffer':
        return f'clock buffers {levels[name][1]} the gates'
    if kind == 'gate':
        return 'clock gates'
    if kind == 'register':
        return 'registers'
    if kind == 'fill':
        return 'fill and taps'
    if name.startswith(('hold', 'eco_hold')):
        return 'hold buffers'
    if name.startswith(REPAIR):
        return 'repair buffers (setup, slew, ports, scan)'
    if kind == 'buffer':
        return 'buffers and inverters from synthesis'
    return 'other logic'


def main():
    if len(sys.argv) != 3:
        fail('usage: power_groups.py INSTANCES.tsv CLOCK_LEVELS.tsv')
    kinds = read_kinds()
    levels = {}
    try:
        with open(sys.argv[2]) as stream:
            for number, line in enumerate(stream, 1):
                cols = line.rstrip('\n').split('\t')
                if len(cols) != 5 or cols[1] not in ('buffer', 'gate', 'sink') \
                        or cols[2] not in ('above', 'below'):
                    fail(f'{sys.argv[2]}:{number}: unread row')
                levels[plain(cols[0])] = (cols[1], cols[2])
    except OSError as error:
        fail(str(error))
    groups = {}
    seen = set()
    try:
        with open(sys.argv[1]) as stream:
            reader = csv.DictReader(stream, delimiter='\t')
            if reader.fieldnames is None or not set(('instance', 'cell') + FIELDS) <= set(reader.fieldnames):
                fail(f'{sys.argv[1]}: no header with instance, cell and {", ".join(FIELDS)}')
            for number, row in enumerate(reader, 2):
                try:
                    values = [float(row[field]) * 1e3 for field in FIELDS]
                except (TypeError, ValueError):
                    fail(f'{sys.argv[1]}:{number}: unread row')
                name = plain(row['instance'])
                seen.add(name)
                key = group(name, row['cell'], levels, kinds)
                if key is None:
                    continue
                entry = groups.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
                entry[0] += 1
                for index, value in enumerate(values):
                    entry[index + 1] += value
    except OSError as error:
        fail(str(error))
    missing = [name for name, (kind, _) in levels.items() if kind == 'buffer' and name not in seen]
    if missing:
        fail(f'{len(missing)} clock buffers have no power row, such as {missing[0]}')
    if not groups:
        fail('no instance of the top')
    print(f'{"group":44s} {"cells":>7s} {"internal":>9s} {"switching":>9s} {"leakage":>8s} {"total":>8s}  (mW)')
    total = 0.0
    for key in sorted(groups):
        cells, internal, switching, leakage, power = groups[key]
        total += power
        print(f'{key:44s} {cells:7d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {power:8.3f}')
    print(f'{"top without the slices":44s} {"":7s} {"":9s} {"":9s} {"":8s} {total:8.3f}')


if __name__ == '__main__':
    main()
