import re
import sys

import pya

# INPUTS
# Given with -rd: design_def, top, tech_file, lefs and gds (lists split by
# spaces), allow_empty (a pattern of cells that may stay empty) and out.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
# The technology file names its LEF by a path from the DEF's folder, so every
# LEF is given here by its full path, or the vias would be lost.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# PLACED DESIGN
layout = pya.Layout()
layout.read(design_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"ERROR no cell {top} in the DEF")

# The DEF reader draws each macro from its LEF. Those cells are emptied and
# marked as ghosts, so that the cell libraries and the lane's layout fill them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True

# CELL LAYOUTS
# A cell that an earlier file already gave is kept, so the standard cells
# inside the lane's layout are read once.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds.split():
    layout.read(path, merge)

# OUTPUT
# Only the tree under the top is written, and a cell left empty is an error
# unless its name is allowed, as for the SRAMs, which have no layout.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
if errors:
    sys.exit(f"ERROR {errors} cells without layout, no GDS written")
result.write(out)
print(f"GDS: {out}, {sum(1 for _ in result.each_cell())} cells")
