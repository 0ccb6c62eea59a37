#!/usr/bin/env python3
import re
import sys

# The top's delay file also times each lane at its pins from the lane's
# Liberty view, while the lane's own netlist and delay file hold those delays
# already. The paths of such cells are set to zero rather than left out,
# because the simulator applies the top's wires into a lane only where the
# lane has an entry with paths.
if len(sys.argv) < 4:
    sys.exit("usage: sdf_zero_paths.py INPUT OUTPUT CELLTYPE...")
source, target = sys.argv[1], sys.argv[2]
zeroed_types = set(sys.argv[3:])

cell_type = re.compile(r'\(CELLTYPE\s+"([^"]*)"')
triple = re.compile(r"\(\s*-?[0-9.]*\s*:\s*-?[0-9.]*\s*:\s*-?[0-9.]*\s*\)")

inside = False
cells = 0
paths = 0
with open(source) as sdf, open(target, "w") as out:
    for line in sdf:
        match = cell_type.search(line)
        if match:
            inside = match.group(1) in zeroed_types
            cells += inside
        elif inside and "IOPATH" in line:
            line = triple.sub("(0::0)", line)
            paths += 1
        out.write(line)

print(f"sdf: {paths} paths of {cells} cells of {' '.join(sorted(zeroed_types))} set to zero, in {target}")
