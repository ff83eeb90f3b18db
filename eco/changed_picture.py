# ============================================================================
# changed_picture.py  Picture of the nets changed by the seeding ECO
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# Wires by layer, then the cells they reach
styles = {
    "M1": (0x8c564b, 0),
    "M2": (0x1f77b4, 0),
    "M3": (0x2ca02c, 0),
    "M4": (0xd62728, 0),
    "M5": (0x9467bd, 0),
    "M6": (0xff7f0e, 0),
    "M7": (0x17becf, 0),
    "cell": (0x808080, 1),
    "spare": (0x000000, 1),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("changed")
indexes = {}
for number, name in enumerate(styles):
    indexes[name] = layout.layer(number + 1, 0, name)

with open(boxes_file) as source:
    for line in source:
        group, *values = line.split()
        if group not in indexes:
            continue
        x0, y0, x1, y1 = (float(value) for value in values)
        top.shapes(indexes[group]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.clear_layers()
for number, (name, (color, outline)) in enumerate(styles.items()):
    properties = lay.LayerPropertiesNode()
    properties.name = name
    properties.source = f"{number + 1}/0@1"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 1 if outline else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 900)
