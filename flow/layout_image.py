import sys

import klayout.db as db
import klayout.lay as lay

boxes, image = sys.argv[1:]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
colours = {"die": 0x808080, "cell": 0x4060c0, "flop": 0xd08020, "macro": 0x30a030, "region": 0xc03030, "pin": 0xe0e000}
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours)}
with open(boxes) as file:
    for line in file:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
for kind, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer = list(colours).index(kind)
    properties.source_datatype = 0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if kind in ("die", "macro", "region") else 0
    properties.width = 2 if kind in ("die", "macro", "region") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1400, 1100)
