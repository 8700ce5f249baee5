import pya

colours = {"die": 0x000000, "blockage": 0xe09000, "region": 0x20a0a0, "macro": 0x8090a0, "cell": 0x3060c0, "flop": 0xc03030, "pin": 0x00a000}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("image")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours)}
with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        box = pya.Box(*map(int, corners))
        if kind == "die":
            height = int(int(width) * box.height() / box.width())
        # pins are drawn 6 um wider all round, or they vanish at this scale
        if kind == "pin":
            box = box.enlarged(6000, 6000)
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer = list(colours).index(kind)
    properties.source_datatype = 0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = {"die": 1, "blockage": 5, "region": 5}.get(kind, 0)
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), height)
