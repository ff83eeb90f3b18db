# ============================================================================
# picture.py  Layout picture of the block by unit
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# Drawing order, bottom first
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
    "spare":     0xffd400,
    "vdd":       0xc00000,
    "vss":       0x0000c0,
    "pin_trk":   0x1f77b4,
    "pin_mu":    0xff7f0e,
    "pin_res":   0x8c564b,
    "pin_ring":  0xe377c2,
    "pin_other": 0x000000,
    "die":       0x000000,
    "label":     0xffffff,
}
strokes = {"vdd", "vss"}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("matcher")
layers = {name: layout.layer(number, 0, name) for number, name in enumerate(colors)}

# Pins are tiny at this scale, so each is drawn 3 um deep and 0.6 um wide.
with open(boxes_file) as boxes:
    for line in boxes:
        group, *fields = line.split()
        if group == "label":
            text = db.DText(fields[0], float(fields[1]), float(fields[2]))
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(layers[group]).insert(text)
            continue
        x0, y0, x1, y1 = (float(value) for value in fields)
        if group == "die":
            die = (x0, y0, x1, y1)
            frame = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
            top.shapes(layers[group]).insert(db.DPath(frame, 0.6))
            continue
        if group.startswith("pin_"):
            x_mid, y_mid = (x0 + x1) / 2, (y0 + y1) / 2
            if x0 <= die[0] + 0.5 or x1 >= die[2] - 0.5:
                x0, x1 = (die[0], die[0] + 3.0) if x0 <= die[0] + 0.5 else (die[2] - 3.0, die[2])
                y0, y1 = y_mid - 0.3, y_mid + 0.3
            else:
                y0, y1 = (die[1], die[1] + 3.0) if y0 <= die[1] + 0.5 else (die[3] - 3.0, die[3])
                x0, x1 = x_mid - 0.3, x_mid + 0.3
        top.shapes(layers[group]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "4")
view.set_config("text-font", "0")
view.show_layout(layout, False)
for group, color in colors.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colors).index(group)}/0@1"
    properties.fill_color = color
    properties.frame_color = 0x000000 if group == "spare" else color
    properties.dither_pattern = 1 if group in strokes else 0
    properties.transparent = group in strokes
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 800)
