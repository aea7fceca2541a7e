import os
import sys

import pya

top_name = os.environ["DESIGN_TOP"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_FILE"]
cell_views = os.environ["GDS_CELLS"].split()

platform = os.environ["PLATFORM_DIR"]
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options

# the technology gives its layer map and LEF relative to the DEF's folder, so a DEF read from
# elsewhere would lose them; they are given here by their full paths
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["SRAM_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# cells drawn from LEF are emptied and take their layout from the kit's views
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for view in cell_views:
    layout.read(view)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

# some cells inside the SRAM views are empty in the kit too, so only placed cells are checked
placed = [merged.cell(index) for index in merged.cell(top_name).each_child_cell()]
empty = [cell.name for cell in placed if cell.is_empty()]
orphans = [cell.name for cell in merged.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
for name in empty:
    print(f"no layout for cell {name}")
for name in orphans:
    print(f"cell {name} is not placed in {top_name}")
if empty or orphans:
    sys.exit(1)

merged.write(out_file)
print(f"{out_file}: {sum(1 for _ in merged.each_cell())} cells")
