# ==========================================================================
# layout_picture.py  Small PNG of a merged GDS
# ==========================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=IN -rd png=OUT -rd width=PIXELS
# A close-up takes -rd area="X0 Y0 X1 Y1" in um, and -rd marks=FILE draws the
# wires and cells listed there (from eco_marks.py) over the layout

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

# ECO wires and used spare cells on two layers of their own
marks_path = globals().get("marks")
if marks_path:
    # the rest of the layout in light grey outlines behind the marks
    layer_iter = view.begin_layers()
    while not layer_iter.at_end():
        node = layer_iter.current().dup()
        node.fill_color = 0xe4e4e4
        node.frame_color = 0xd0d0d0
        node.dither_pattern = 1
        view.set_layer_properties(layer_iter, node)
        layer_iter.next()

    wire_layer = layout.layer(db.LayerInfo(1000, 0, "eco wires"))
    cell_layer = layout.layer(db.LayerInfo(1001, 0, "used spares"))
    top = layout.top_cell()
    for line in open(marks_path):
        fields = line.split()
        if len(fields) != 5:
            continue
        kind, x0, y0, x1, y1 = fields[0], *map(float, fields[1:])
        if kind == "wire":
            top.shapes(wire_layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 1.2))
        elif kind == "cell":
            top.shapes(cell_layer).insert(db.DBox(x0 - 1.0, y0 - 1.0, x1 + 1.0, y1 + 1.0))
    for layer, colour in ((cell_layer, 0x0000ff), (wire_layer, 0xff0000)):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

close_up = globals().get("area")
if close_up:
    x0, y0, x1, y1 = map(float, close_up.split())
    box = db.DBox(x0, y0, x1, y1)
    view.zoom_box(box)
height = max(1, int(width * box.height() / box.width()))
view.save_image(png_path, width, height)
print(f"layout_picture: {png_path} {width}x{height} from {layout.top_cell().name}")
