# ============================================================================
# picture.py  Layout picture of the placed block by unit
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

colors = {
    "other":     0xc8c8c8,
    "track":     0x1f77b4,
    "muon":      0xff7f0e,
    "seeding":   0x2ca02c,
    "operands":  0xd62728,
    "lanes":     0x9467bd,
    "reduction": 0x8c564b,
    "ring":      0xe377c2,
    "control":   0x17becf,
    "sram":      0x303030,
    "die":       0x000000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("matcher")
layers = {name: layout.layer(number, 0, name) for number, name in enumerate(colors)}

with open(boxes_file) as boxes:
    for line in boxes:
        group, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        if group == "die":
            frame = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
            top.shapes(layers[group]).insert(db.DPath(frame, 0.4))
        else:
            top.shapes(layers[group]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for group in ("other", "track", "muon", "seeding", "operands", "lanes", "reduction",
              "ring", "control", "sram", "die"):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colors).index(group)}/0@1"
    properties.fill_color = colors[group]
    properties.frame_color = colors[group]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 800)
