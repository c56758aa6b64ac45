#!/usr/bin/env python3
"""Copy of a design description with bench runs added or dropped"""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("output")
parser.add_argument("--add", action="append", default=[], help="bench entry to append")
parser.add_argument("--drop", action="append", default=[], help="bench entry to leave out")
arguments = parser.parse_args()

with open(arguments.design) as source:
    design = json.load(source)

# Edit the run list
runs = design["bench"]["plusargs"]
for entry in arguments.drop:
    if entry not in runs:
        raise SystemExit(f"edit_runs: no run {entry} in {arguments.design}")
design["bench"]["plusargs"] = [entry for entry in runs if entry not in arguments.drop] + arguments.add

with open(arguments.output, "w") as output:
    json.dump(design, output, indent=1)
print(f"edit_runs: {arguments.output} with runs {' '.join(design['bench']['plusargs'])}")
