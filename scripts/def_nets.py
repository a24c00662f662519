#!/usr/bin/env python3
"""Nets whose routing differs between two DEF files of one design.

usage: def_nets.py START.def FINAL.def
Prints one line per net: changed, only in start, or only in final.
"""
import sys


def nets(path):
    blocks = {}
    inside = False
    name = None
    lines = []
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            lines = [stripped]
        else:
            lines.append(stripped)
        if stripped.endswith(";"):
            blocks[name] = "\n".join(lines)
    if not inside:
        sys.exit(f"def_nets: no NETS section in {path}")
    return blocks


start = nets(sys.argv[1])
final = nets(sys.argv[2])
for name in sorted(set(start) | set(final)):
    if name not in final:
        print(f"only_start\t{name}")
    elif name not in start:
        print(f"only_final\t{name}")
    elif start[name] != final[name]:
        print(f"changed\t{name}")
