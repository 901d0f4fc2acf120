import os

import pya

gds = os.environ["CHIP_GDS"]
image = os.environ["CHIP_IMAGE"]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.max_hier()

# routing and pad metals only, since fill and cell layers turn the picture grey at this scale
shown = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)}
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown
view.zoom_fit()
view.save_image(image, 600, 800)
