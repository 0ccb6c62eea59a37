#!/usr/bin/env python3
import glob
import os
import re
import sys

# The PDK gives behavioral models for its RVT cells only. The logic of a cell is the same
# at every threshold voltage, so each model is written again under the names of the other
# flavors. The output is a run-time file under build/ and is never committed.
if len(sys.argv) < 3:
    sys.exit("usage: cell_models.py OUTPUT FLAVOR...   (flavors such as L SL R)")
output = sys.argv[1]
flavors = sys.argv[2:]
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
model_dir = os.path.join(platform, "verilog", "stdcell")

# dff.v only rewrites three registers without their four-state tables, so it stays out.
sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
sources.append(os.path.join(model_dir, "empty.v"))
missing = [path for path in sources if not os.path.isfile(path)]
if len(sources) < 6 or missing:
    sys.exit(f"FAIL cell models: kit models missing in {model_dir}")

text = "\n".join(open(path).read() for path in sources)
cells = sorted(set(re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", text, re.M)))

with open(output, "w") as out:
    out.write("// Written at run time by scripts/scan/cell_models.py from the PDK's models.\n")
    for flavor in flavors:
        out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
        out.write("\n")
print(f"cell models: {len(cells)} cells from {len(sources)} files, flavors {' '.join(flavors)}, in {output}")
