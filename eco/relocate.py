#!/usr/bin/env python3
import json
import os
import sys

source, target, copy, prefix = sys.argv[1:5]
design = json.load(open(source))


def move(path):
    return os.path.join(prefix, path) if os.path.exists(os.path.join(copy, path)) else path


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
