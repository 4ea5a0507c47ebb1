import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, so a DEF read from anywhere else
# would lose every via of the technology with a warning alone. The LEFs are given here by full path.
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# cell views from LEF give way to the layouts in the GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

faults = 0
allowed = re.compile(allow_empty)
for cell in merged.each_cell():
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        print(f"Error: cell {cell.name} has no layout")
        faults += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"Error: cell {cell.name} is placed nowhere")
        faults += 1

vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
print(f"gds: {merged.cells()} cells, {vias} via cells")
if vias == 0:
    print("Error: the layout has no vias")
    faults += 1

merged.write(out_file)
sys.exit(1 if faults else 0)
