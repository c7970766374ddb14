# Picture of the routed block from its GDS, for the README
import os

import pya

gds = os.environ["IMAGE_GDS"]
out = os.environ["IMAGE_PNG"]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.max_hier()

# ROUTING LAYERS
# Cell internals and fill hide the routing, so only the boundary and the signal and supply
# metals are shown, each in one colour
colours = {
    "M2": 0x4472c4, "M3": 0xed7d31, "M4": 0x70ad47, "M5": 0xffc000,
    "M6": 0x5b9bd5, "M7": 0xa5a5a5, "M8": 0x7030a0, "M9": 0xc00000,
}
numbers = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
view.clear_layers()
layout = view.cellview(0).layout()
for name, number in numbers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
boundary = pya.LayerPropertiesNode()
boundary.source = "235/0@1"
boundary.frame_color = 0x000000
boundary.dither_pattern = 1
view.insert_layer(view.end_layers(), boundary)

view.zoom_fit()
view.save_image(out, 1800, 760)
print(f"routed_image: {out}")
