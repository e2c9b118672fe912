# Picture of a placed block from its DEF, with KLayout in batch mode

import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")
]

view = lay.LayoutView()
view.load_layout(source_def, options, True)

# Cells are drawn as frames, and the rails and their vias are hidden so that the cells show.
view.max_hier_levels = 1
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-color", "#60a0ff")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if node.source.split()[0] in ("M1", "M2", "V1", "V2", "M3", "V3", "V4"):
        node.visible = False
    layers.next()

view.zoom_fit()
width = int(globals().get("image_width", "800"))
view.save_image(image_file, width, width * 3 // 2)
