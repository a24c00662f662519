#!/usr/bin/env python3
"""Write the design.json of a patched source copy: every source, bench and
model file is taken from the copy, named from the project's root, and the
bench gets the run that the ECO's bench patch adds."""
import json
import os
import sys

design_path, copy = sys.argv[1], sys.argv[2]
design = json.load(open(design_path))


def moved(path):
    candidate = os.path.join(copy, path)
    if not os.path.exists(candidate):
        sys.exit(f"eco_design: {candidate} is missing from the patched copy")
    return candidate


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

# The bench patch adds one run
design["bench"]["plusargs"].append("+test=read_clear")
json.dump(design, sys.stdout, indent=2)
print()
