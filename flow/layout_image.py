import os

import pya

# routed layout from the GDS, in the kit's layer colours, the whole hierarchy
view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech",
                                   "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
size = int(width)
box = view.box()
height = max(1, int(size * box.height() / box.width()))
view.save_image_with_options(png, size, height, 0, 1, 0, pya.DBox(), False)
print(f"wrote {png}, {size} x {height}")
