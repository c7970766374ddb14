import os
import pya

STYLE = {
    "logic": (0x4a90d9, 0x4a90d9),
    "buffer": (0x9b59b6, 0x9b59b6),
    "flop": (0x2ecc71, 0x2ecc71),
    "scan": (0x2ecc71, 0x2ecc71),
    "gate": (0xe74c3c, 0xe74c3c),
    "tap": (0x555555, 0x555555),
    "macro": (0xf0a030, 0xf0a030),
    "pin": (0xffffff, 0xffffff),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
for number, kind in enumerate(STYLE):
    layers[kind] = layout.layer(number + 1, 0)

with open(os.environ["IMAGE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        if kind not in layers:
            continue
        x1, y1, x2, y2 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(pya.DBox(x1, y1, x2, y2))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
for kind, (frame, fill) in STYLE.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{list(STYLE).index(kind) + 1}/0"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 1600, 680)
