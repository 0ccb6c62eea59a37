#!/usr/bin/env python3
"""Point a design description at the files of a patched copy of the tree."""
import json
import os
import sys

source, target, prefix = sys.argv[1:4]
design = json.load(open(source))


def move(path):
    return os.path.join(prefix, path) if os.path.exists(os.path.join(prefix, path)) else path


def relocate(node, keys):
    for key in keys:
        if key in node:
            node[key] = [move(path) for path in node[key]]


relocate(design, ["files", "inc"])
relocate(design.get("bench", {}), ["files", "inc", "data"])
for key in ["spec", "model"]:
    if isinstance(design.get(key), str):
        design[key] = move(design[key])
if "flow" in design:
    design["flow"]["sdc"] = [move(path) for path in design["flow"].get("sdc", [])]
json.dump(design, open(target, "w"), indent=2)
open(target, "a").write("\n")
