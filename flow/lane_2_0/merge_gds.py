# Run as: klayout -zz -r merge_gds.py -rd def_file=... -rd lef_files=... -rd gds_files=...
#   -rd tech_file=... -rd top=... -rd empty_cells=... -rd out_file=...
import sys

import pya

# LAYOUT FROM THE DEF
# The layer map comes from the platform's technology. LEF files are given with their
# full paths, because the technology's own paths count from the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"ERROR: {def_file} has no cell {top}")
    sys.exit(1)

# CELL LAYOUTS
# The LEF geometry of every master is dropped and the kit's drawn cells are read in its
# place. Vias that the DEF defines keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# TOP ONLY
# Copying the top cell's tree leaves out the kit cells that the lane does not use.
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

errors = 0
allowed_empty = set(empty_cells.split())
for cell in merged.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty():
        if cell.name in allowed_empty:
            print(f"NOTE: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"ERROR: {cell.name} has no layout in {gds_files}")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"ERROR: {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(1)
merged.write(out_file)
print(f"wrote {out_file}: {merged.cells()} cells")
