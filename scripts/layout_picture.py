# ==========================================================================
# layout_picture.py  Small PNG of a merged GDS
# ==========================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=IN -rd png=OUT -rd width=PIXELS

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_path = globals().get("gds")
png_path = globals().get("png")
width = int(globals().get("width", "900"))
if not gds_path or not png_path:
    sys.exit("layout_picture: give -rd gds=FILE -rd png=FILE")
if not os.path.isfile(gds_path):
    sys.exit(f"layout_picture: no GDS at {gds_path}")

layer_props = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, 0)
view.load_layer_props(layer_props)
view.max_hier()
view.zoom_fit()

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png_path, width, height)
print(f"layout_picture: {png_path} {width}x{height} from {layout.top_cell().name}")
