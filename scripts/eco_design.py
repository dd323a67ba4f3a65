"""Design description of the ECO revision: the base design.json with its files in the patched copy

python3 scripts/eco_design.py SOURCE_COPY OUT [PLUSARGS ...]
"""
import json
import os
import sys

copy, out = sys.argv[1], sys.argv[2]
extra_runs = sys.argv[3:]

with open(os.path.join(copy, "design.json")) as source:
    design = json.load(source)

# Sources and bench files from the copy; bench data stays in the checkout
design["files"] = [os.path.join(copy, path) for path in design["files"]]
design["bench"]["files"] = [os.path.join(copy, path) for path in design["bench"]["files"]]
for run in extra_runs:
    if run not in design["bench"]["plusargs"]:
        design["bench"]["plusargs"].append(run)

for path in design["files"] + design["bench"]["files"]:
    if not os.path.exists(path):
        sys.exit(f"eco_design: {path} is missing")

with open(out, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
