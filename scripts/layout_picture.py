import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

database, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

# instance and pin boxes from the database
boxes = os.path.join(tempfile.mkdtemp(prefix="picture_"), "boxes.txt")
environment = dict(os.environ, PICTURE_DB=database, PICTURE_BOXES=boxes)
tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_picture.tcl")
subprocess.run(["openroad", "-exit", "-no_init", tcl], env=environment, check=True, stdout=subprocess.DEVNULL)

# colour by kind, drawn in this order; pins and spare cells grown by 0.6 um so that they show, and the
# spares that a metal-only change used by 1.2 um
kinds = {"physical": "#d8d8d8", "logic": "#7fb97f", "register": "#4f6fbf", "macro": "#505050", "spare": "#f08c00",
         "used": "#c000c0", "pin": "#d02020"}
layout = db.Layout()
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
outline = layout.layer(100, 0)
with open(boxes) as text:
    for line in text:
        kind, *numbers = line.split()
        if kind == "die":
            x0, y0, x1, y1, units = map(int, numbers)
            layout.dbu = 1.0 / units
            top.shapes(outline).insert(db.Box(x0, y0, x1, y1))
            continue
        x0, y0, x1, y1 = map(int, numbers)
        if kind in ("pin", "spare", "used"):
            grow = int((1.2 if kind == "used" else 0.6) / layout.dbu)
            x0, y0, x1, y1 = x0 - grow, y0 - grow, x1 + grow, y1 + grow
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for kind, colour in list(kinds.items()) + [("outline", "#000000")]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(kinds).index(kind) + 1 if kind in kinds else 100}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if kind != "outline" else 1
    properties.width = 1 if kind != "outline" else 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(picture, width, int(width * box.height() / box.width()))
print(f"wrote {picture}")
