import os

import pya

# Run as klayout -zz -r flow/picture.py -rd def_file=D -rd png_file=P -rd lef_files="A B"
lef_files = lef_files.split()

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [name for name in lef_files if os.path.exists(name)]

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# The straps on met4 and met5 would hide the cells below them.
hidden = ("met4 ", "met5", "via3", "via4")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = not properties.source.startswith(hidden)
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 800, 800)
