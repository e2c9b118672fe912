# GDS of a finished block: its DEF, with the kit's cell layouts in place of the LEF abstracts

import os
import sys

import klayout.db as db

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
technology = db.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, and a DEF read from anywhere else then
# loses every via with only a warning. The LEF files are therefore given with their full paths.
options.lefdef_config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")
] + [os.path.abspath(lef) for lef in globals().get("macro_lefs", "").split()]

layout = db.Layout()
layout.read(source_def, options)
top = layout.cell(top_cell)

# cell layouts
# The LEF abstracts are emptied and the kit's GDS fills them in. Via cells come from the DEF and stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for flavor in ("L", "R", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavor}_220121a.gds")
for gds in globals().get("macro_gds", "").split():
    layout.read(gds)

# Only the block's own tree is written, so the unused cells of the kit's GDS stay out.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_cell).copy_tree(top)

# The kit's SRAM models come without a layout, so their cells stay empty.
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    print(f"stream: {len(empty)} cells have no layout, for example {empty[:5]}")
    sys.exit(1)
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
print(f"stream: {sum(1 for _ in result.each_cell())} cells, {vias} via cells")
result.write(gds_file)
