# GDS of one level: the final DEF with the kit's cell layouts, and at the top the partitions'
# own GDS, merged by KLayout (klayout -zz -rd def=DEF -rd out=GDS -rd views=DIR
# -rd blocks='GDS ...' -r flow/gds.py)

import os
import re
import sys

import pya

platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
srams = ["fakeram7_64x28", "fakeram7_128x64", "fakeram7_256x34", "fakeram_256x128", "fakeram_256x64"]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# The kit ships no layout for its SRAMs: they stay as empty cells, like a black box
allow_empty = re.compile(r"fakeram.*")

# Partitions by the names of their GDS top cells, with their abstracts among the views
block_gds = globals().get("blocks", "").split()
blocks = []
for path in block_gds:
    block_layout = pya.Layout()
    block_layout.read(path)
    blocks.append(block_layout.top_cell().name)

# The platform's layer map, with LEF paths of our own, so that the DEF may lie anywhere. The
# reader takes a relative path from the DEF's folder, so every path is absolute.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{sram}.lef") for sram in srams]
lef_files += [os.path.abspath(os.path.join(views, block, f"{block}.lef")) for block in blocks]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top_name = layout.top_cell().name
top_index = layout.top_cell().cell_index()

# Cells from LEF carry only their abstracts: empty them for the real layouts. Vias that the
# DEF defines stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in cell_gds:
    layout.read(path)

# A partition's GDS holds its own copies of the kit's cells, which are the same as ours, so
# its cells replace those of the same name instead of adding to them
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in block_gds:
    layout.read(path, block_options)

# Only what the top cell uses goes out
merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed")
        errors += 1

merged.write(out)
print(f"wrote {out}: {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
