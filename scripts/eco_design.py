#!/usr/bin/env python3
"""Write the design.json of a patched source copy: every source, bench and
model file is taken from the copy, named from the project's root, with the
files and bench runs that the patches add.

usage: eco_design.py DESIGN_JSON COPY [--file PATH]... [--plusarg ARG]...
"""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("copy")
parser.add_argument("--file", action="append", default=[], help="RTL file that the patches add, ahead of the top")
parser.add_argument("--plusarg", action="append", default=[], help="bench run that the patches add")
arguments = parser.parse_args()
design = json.load(open(arguments.design))


def moved(path):
    candidate = os.path.join(arguments.copy, path)
    if not os.path.exists(candidate):
        sys.exit(f"eco_design: {candidate} is missing from the patched copy")
    return candidate


files = design["files"][:-1] + arguments.file + design["files"][-1:]
design["files"] = [moved(path) for path in files]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["bench"]["plusargs"] += arguments.plusarg
json.dump(design, sys.stdout, indent=2)
print()
