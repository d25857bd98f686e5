# ------------------------------------------------------------------
# snapshot.py : Layout picture of a DEF or GDS for the records
# ------------------------------------------------------------------

# Run as: klayout -zz -r flow/common/snapshot.py -rd layout=FILE -rd png=OUT
#         [-rd lefs="a.lef b.lef"] [-rd width=900] [-rd hide="80/0 90/0"]
import os

import pya

layout_file = layout
picture     = png
pixels      = int(globals().get("width", "900"))
lef_files   = [os.path.abspath(name) for name in globals().get("lefs", "").split()]

options = pya.LoadLayoutOptions()
if lef_files:
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    # Supply straps and rails hide the cells, so they are left out
    options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier()
view.zoom_fit()

# Layers given as LAYER/DATATYPE are hidden, such as a supply mesh that
# covers the cells
hidden = set(globals().get("hide", "").split())
if hidden:
    for layer in view.each_layer():
        if f"{layer.source_layer}/{layer.source_datatype}" in hidden:
            layer.visible = False

cell_box = view.active_cellview().cell.dbbox()
height = int(pixels * cell_box.height() / max(cell_box.width(), 1e-6))
view.save_image(picture, pixels, max(height, 100))
