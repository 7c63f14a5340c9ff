import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_floorplan import parse_def, parse_lef  # noqa: E402

platform = os.environ["PLATFORM_DIR"]
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [os.path.join(platform, "lef", name) for name in ("fakeram_256x128.lef", "fakeram7_256x32.lef")]

# FLAT DRAWING
# Each placed cell is drawn as a plain box from its LEF size, macros on a layer of their own,
# and each cluster as a red box 1 um larger than its cells.
sizes, classes = parse_lef(lefs)
die, _rows, components, _pins, _nets, _blockages = parse_def(os.environ["PICTURE_DEF"])
picture = db.Layout()
picture.dbu = 0.001
drawing = picture.create_cell("spares")
cells = picture.layer(1, 0)
macros = picture.layer(2, 0)
marks = picture.layer(3, 0)
outline = picture.layer(4, 0)
clusters = {}
for name, (master, x, y, orient) in components.items():
    if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    match = re.match(r"spare_(\d+)_", name)
    if match:
        clusters[match.group(1)] = clusters.get(match.group(1), db.DBox()) + box
    drawing.shapes(macros if classes.get(master, "").startswith("BLOCK") else cells).insert(box)
if not clusters:
    raise SystemExit(f"no spare cell in {os.environ['PICTURE_DEF']}")
for box in clusters.values():
    drawing.shapes(marks).insert(box.enlarged(1.0, 1.0))
die = db.DBox(*die)
drawing.shapes(outline).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                                         db.DPoint(die.left, die.top), die.p1], 0.3))
print(f"{len(clusters)} clusters marked")

# PICTURE
view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier_levels = 1
styles = {1: (0xb0b0b0, 1, 1), 2: (0x9fd69f, 0, 1), 3: (0xd01010, 0, 2), 4: (0x000000, 0, 1)}
for layer_index in picture.layer_indexes():
    color, dither, width = styles[picture.get_info(layer_index).layer]
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = index
    properties.fill_color = properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "900"))
view.save_image(os.environ["PICTURE_PNG"], width, int(width * die.height() / die.width()))
