# ============================================================================
# routed_picture.py  Layout picture of the routed block from its GDS
# ============================================================================

import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]

# Signal layers bottom up, then the supply mesh as outlines only. M1 is
# left out and M2 is stippled, because their rails would cover the rows.
layers = [
    ("M2", 20, 0x1f77b4, True),
    ("M3", 30, 0x2ca02c, True),
    ("M4", 40, 0xd62728, True),
    ("M5", 50, 0x9467bd, True),
    ("M6", 60, 0xff7f0e, True),
    ("M7", 70, 0x17becf, True),
    ("M8", 80, 0x505050, False),
    ("M9", 90, 0x202020, False),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.clear_layers()
for name, number, color, filled in layers:
    properties = lay.LayerPropertiesNode()
    properties.name = name
    properties.source = f"{number}/0@1"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = (2 if name == "M2" else 0) if filled else 1
    properties.width = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 800)
