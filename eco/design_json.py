#!/usr/bin/env python3
import json
import sys
from pathlib import Path

# the design description of the corrected copy, with every source path taken from the copy
source = Path(sys.argv[1])
design = json.loads((source / "design.json").read_text())
prefix = source.as_posix() + "/"

design["files"] = [prefix + name for name in design["files"]]
bench = design["bench"]
bench["files"] = [prefix + name for name in bench["files"]]
bench["inc"] = [prefix + name for name in bench["inc"]]
bench["data"] = [prefix + name for name in bench["data"]]
cases = []
for argument in bench["plusargs"]:
    if not argument.startswith("+case="):
        sys.exit("unexpected bench argument " + argument)
    cases.append("+case=./" + prefix + "tests/cases/" + argument[len("+case="):])
bench["plusargs"] = cases
design["model"] = prefix + design["model"]
json.dump(design, sys.stdout, indent=2)
print()
