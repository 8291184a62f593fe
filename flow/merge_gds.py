import os
import sys

import pya

platform = os.path.abspath(platform)
lef_files = [os.path.abspath(path) for path in lefs.split()]
gds_files = [os.path.abspath(path) for path in cell_gds.split()]

# READ THE ROUTED DEF
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# LEF paths in the technology count from the DEF's folder, so every LEF is given absolute.
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)
top = layout.top_cell()

# KIT CELLS
# Every LEF macro that the DEF places is emptied and then takes its layout from the kit's GDS. Macros
# without a layout stay as empty cells of their own name. Via cells of the DEF are left alone.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
kit_cells = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())
placed = {layout.cell(index).name for index in top.each_child_cell()} & macros
missing = []
for name in placed:
    layout.cell(name).clear()
    if name not in kit_cells:
        missing.append(name)
for path in gds_files:
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
    layout.read(path, merge)

# Library cells that the design does not place come in as top cells of their own.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

for name in sorted(missing):
    print(f"merge_gds: {name} has no layout and stays an empty cell")
empty = [name for name in placed if name not in missing and layout.cell(name).is_empty()]
if empty:
    print(f"merge_gds: kit cells without layout: {' '.join(sorted(empty))}")
    sys.exit(1)

layout.write(os.path.abspath(gds_file))
print(f"merge_gds: wrote {gds_file} with {len(placed)} cells, {len(missing)} of them empty")
