import pya

# LAYERS
# M3 to M7 of the platform's layer map, with a light stipple so that the
# partitions and the east strip show through. The M8 and M9 mesh would cover
# the whole die.
metals = [
    ("30/0", 0x20c020),
    ("40/0", 0xff8000),
    ("50/0", 0xc000c0),
    ("60/0", 0x00b0b0),
    ("70/0", 0x3050ff),
]

view = pya.LayoutView()
view.load_layout(input, False)
view.clear_layers()
for source, colour in metals:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 5
    view.insert_layer(view.end_layers(), properties)

outline = pya.LayerPropertiesNode()
outline.source = "235/0"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

# IMAGE
# The top is about four times as tall as it is wide.
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(output, 320, 1240)
