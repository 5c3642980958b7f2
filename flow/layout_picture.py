# Layout picture from instance boxes
import os

import klayout.db as db
import klayout.lay as lay

colors = {
    "macro": 0x404040, "group0": 0x1f77b4, "group1": 0x2ca02c, "group2": 0x9467bd, "group3": 0x17becf,
    "input": 0xd62728, "coef_bank": 0xff7f0e, "broadcast": 0xe377c2, "capture": 0x8c564b,
    "pass": 0xbcbd22, "core_regs": 0x7f7f7f, "host": 0xffd700, "host_channel": 0x000000, "other": 0xc0c0c0,
}

# Read the boxes
layout = db.Layout()
top = layout.create_cell("tx_dpd")
layers = {}
print(f"layout_picture: reading {os.environ['PICTURE_BOXES']}")
with open(os.environ["PICTURE_BOXES"]) as stream:
    for line in stream:
        unit, _, x0, y0, x1, y1, *rest = line.split()
        if unit == "die":
            layout.dbu = 1.0 / int(rest[0])
            die_layer = layout.layer(100, 0, "die")
            top.shapes(die_layer).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))
            continue
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

# Draw each unit in its own colour, macros on top
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
for unit in sorted(layers, key=lambda name: name == "macro"):
    node = lay.LayerPropertiesNode()
    node.source = f"{layers[unit] + 1}/0@1" if False else f"{unit}"
    node.source_layer_index = layers[unit]
    node.fill_color = colors.get(unit, 0xc0c0c0)
    node.frame_color = colors.get(unit, 0xc0c0c0)
    node.dither_pattern = 0
    node.name = unit
    view.insert_layer(view.end_layers(), node)
die_node = lay.LayerPropertiesNode()
die_node.source_layer_index = layout.layer(100, 0, "die")
die_node.frame_color = 0x000000
die_node.dither_pattern = 1
view.insert_layer(view.end_layers(), die_node)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 900, 620)
print(f"layout_picture: wrote {os.environ['PICTURE_PNG']}")
