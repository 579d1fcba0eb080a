#!/usr/bin/env python3
# ============================================================================
# eco_design.py  Design file of the patched copy for sign-off
# ============================================================================

import json
import sys
from pathlib import Path

# Sign-off takes the paths of a design file from the project's root, not
# from the file's folder, so every path that the copy holds is prefixed
# with the copy's folder. The constraints, flow and specification stay the
# project's own.
source = Path(sys.argv[1])
design = json.loads((source / "design.json").read_text())


def in_copy(path):
    return str(source / path) if (source / path).exists() else path


def in_copy_all(paths):
    return [in_copy(path) for path in paths or []]


for key in ("files", "inc", "verilog"):
    if key in design:
        design[key] = in_copy_all(design[key])
bench = design.get("bench") or {}
for key in ("files", "inc", "data"):
    if key in bench:
        bench[key] = in_copy_all(bench[key])
if design.get("model"):
    design["model"] = in_copy(design["model"])

json.dump(design, sys.stdout, indent=2)
print()
