# Layout picture from a GDS

import os
import sys

import pya

gds = globals().get("gds")
png = globals().get("png")
width = int(globals().get("width", 900))
if not gds or not png:
    print("layout_picture: give -rd gds=FILE -rd png=FILE")
    sys.exit(1)

# Load the layout with the kit's colours
print(f"layout_picture: reading {gds}")
view = pya.LayoutView()
view.load_layout(gds, True)
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if os.path.exists(properties):
    view.load_layer_props(properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

# Size the picture to the top cell
box = view.cellview(0).cell.dbbox()
height = max(100, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, width, height)
print(f"layout_picture: wrote {png} ({width} x {height})")
