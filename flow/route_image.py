# ==========================================================================
# route_image.py : picture of the routed layout from its GDS
# ==========================================================================

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, int(width), int(int(width) * 2 / 3))
print(f"FLOW IMAGE {image_file}")
