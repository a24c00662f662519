#!/usr/bin/env python3
"""Compare the table values of two Liberty timing models of the chip.

Usage: compare_liberty.py A.lib B.lib

Every number in a ``values(...)`` table is keyed by its pin, its related pin,
its timing type, its table name and its place in the table. The script prints
how many values the two models share and the largest difference between
them, with where it lies. It fails (exit 1) where a file holds no table, or
where the two models do not hold the same tables, since their values then
cannot be paired.
"""
import re
import sys

TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|related_pin\s*:\s*"([^"]+)"'
                   r'|timing_type\s*:\s*"?(\w+)"?|values\s*\(([^;]*)\)\s*;|(\})')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')


def tables(path):
    """Return {(pin, related, type, table, n, index): value} for one model."""
    text = open(path).read().replace('\\\n', ' ')
    values = {}
    groups = []
    pin = related = kind = None
    seen = {}
    for match in TOKEN.finditer(text):
        group, argument, related_pin, timing_type, numbers, close = match.groups()
        if group is not None:
            groups.append(group)
            if group == 'pin':
                pin, related, kind = argument.strip().strip('"'), None, None
            elif group == 'timing':
                related, kind = None, None
        elif related_pin is not None:
            related = related_pin
        elif timing_type is not None:
            kind = timing_type
        elif numbers is not None:
            key = (pin, related, kind, groups[-1] if groups else None)
            seen[key] = seen.get(key, 0) + 1
            for index, value in enumerate(NUMBER.findall(numbers)):
                values[key + (seen[key], index)] = float(value)
        elif close is not None and groups:
            groups.pop()
    return values


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = (tables(path) for path in sys.argv[1:])
    for path, found in zip(sys.argv[1:], (first, second)):
        if not found:
            print(f'compare_liberty: FAIL, no table values in {path}')
            return 1
    if first.keys() != second.keys():
        only = sorted(set(first) ^ set(second), key=str)
        print(f'compare_liberty: FAIL, the models hold different tables ({len(only)} values unpaired), '
              f'for example {only[0]}')
        return 1
    worst = max(first, key=lambda key: abs(first[key] - second[key]))
    difference = abs(first[worst] - second[worst])
    changed = sum(1 for key in first if first[key] != second[key])
    pin, related, kind, table, number, index = worst
    print(f'compare_liberty: {len(first)} values, {changed} differ; largest difference '
          f'{difference * 1000:.1f} ps at pin {pin}, related pin {related}, {kind} {table} '
          f'(table {number}, entry {index}): {first[worst]} against {second[worst]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
