#!/usr/bin/env python3
"""Design description of the patched copy, with every path under the copy's folder."""
import json
import os
import sys

source, folder, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    if not os.path.exists(os.path.join(folder, path)):
        sys.exit(f"design: {path} is not in the copy")
    return os.path.join(folder, path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{args} +cases={os.path.join(folder, 'tests/cases')}" for args in bench["plusargs"]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])
flow = design.get("flow")
if flow:
    flow["sdc"] = [moved(path) for path in flow.get("sdc", [])]
    if flow.get("config") and os.path.exists(os.path.join(folder, flow["config"])):
        flow["config"] = moved(flow["config"])
json.dump(design, open(target, "w"), indent=1)
