# Placement picture for the run records, from the shapes that flow/place_picture.tcl writes.
# klayout -zz -r flow/place_picture.py -rd shapes=SHAPES.txt -rd out=PICTURE.png
import klayout.db as db
import klayout.lay as lay

STYLE = {  # kind: colour, dither pattern (0 solid, 1 hollow), frame width
    "row": (0xf2f2f2, 0, 0),
    "cell": (0x5b8bd0, 0, 0),
    "macro": (0x7a7a7a, 0, 1),
    "region": (0xe08020, 1, 2),
    "pin": (0xd02020, 0, 3),
    "spare": (0x10a040, 0, 2),
    "used": (0xd000d0, 0, 3),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("place")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(STYLE, 1)}
for line in open(shapes):
    kind, *corners = line.split()
    x0, y0, x1, y1 = (float(value) for value in corners)
    if kind == "pin":
        x0, y0, x1, y1 = x0 - 0.6, y0 - 0.6, x1 + 0.6, y1 + 0.6
    if kind == "spare":
        x0, y0, x1, y1 = x0 - 1.0, y0 - 1.0, x1 + 1.0, y1 + 1.0
    if kind == "used":
        x0, y0, x1, y1 = x0 - 2.5, y0 - 2.5, x1 + 2.5, y1 + 2.5
    top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for kind, (colour, dither, width) in STYLE.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(STYLE).index(kind) + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour if kind != "macro" else 0x303030
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 800, 800)
