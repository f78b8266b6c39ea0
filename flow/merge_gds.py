import re
import sys

import pya

# INPUTS
# Passed by klayout -rd: tech (.lyt), lefs and cells (space-separated lists),
# def, top and out.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The .lyt names its LEF files relative to the DEF's folder, so they are given
# here in full, or the vias of the DEF are lost with a warning only.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(globals()["def"], options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for path in cells.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(layout.cell(top))

faults = 0
for cell in merged.each_cell():
    if cell.is_empty():
        print(f"no layout for cell {cell.name}")
        faults += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"cell {cell.name} is placed nowhere")
        faults += 1

# PIN SHAPES
# The DEF's pins arrive on datatype 16 alone. They are copied to datatype 20,
# the drawn metal, or the rule deck sees wires that stop short of them.
copied = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype != 16 or not (67 <= info.layer <= 72):
        continue
    drawn = merged.layer(info.layer, 20)
    shapes = merged_top.shapes(index)
    copied += shapes.size()
    merged_top.shapes(drawn).insert(shapes)
print(f"pin shapes copied to datatype 20: {copied}")
if copied == 0:
    print("no pin shapes on datatype 16")
    faults += 1

if faults:
    sys.exit(1)
merged.write(out)
