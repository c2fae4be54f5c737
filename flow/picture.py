import os

import pya

# Run as klayout -zz -r flow/picture.py -rd def_file=D -rd png_file=P -rd lef_files="A B"
lef_files = lef_files.split()

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [name for name in lef_files if os.path.exists(name)]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "CELLS (200/0)"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Rails and straps would hide the cells, so only cell outlines, pins and met2 and met3 are drawn.
hidden = ("met1", "met4", "met5", "via", "OUTLINE")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = not properties.source.startswith(hidden)
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 800, 800)
