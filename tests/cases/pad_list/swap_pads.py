#!/usr/bin/env python3
"""Copies a DEF with two pad cells, and their bond pads, in each other's place.

swap_pads.py DEF OUT FIRST SECOND, with FIRST and SECOND pad instance names.
"""

import re
import sys

source, out, first, second = sys.argv[1:5]
names = {first: second, second: first,
         "IO_BOND_" + first: "IO_BOND_" + second, "IO_BOND_" + second: "IO_BOND_" + first}
place = re.compile(r"^(\s*- (\S+) \S+ \+ (?:FIXED|PLACED) )(\( -?\d+ -?\d+ \) \S+)(.*)$", re.S)

lines = open(source).readlines()
found = {}
for number, line in enumerate(lines):
    match = place.match(line)
    if match and match.group(2) in names:
        found[match.group(2)] = (number, match)
if len(found) != 4:
    sys.exit(f"found {sorted(found)} of {sorted(names)} in {source}")
for name, (number, match) in found.items():
    other = found[names[name]][1]
    lines[number] = match.group(1) + other.group(3) + match.group(4)
open(out, "w").writelines(lines)
print(f"{first} and {second} swapped")
