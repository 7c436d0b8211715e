# Layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file = sys.argv[1], sys.argv[2]
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# colours by kind, drawn in this order
styles = {
    "core": (0x303030, False),
    "tap": (0x505050, True),
    "logic": (0x2f6fb0, True),
    "repair": (0xe0a020, True),
    "flop": (0x30b050, True),
    "gate": (0xff3030, True),
    "macro": (0x9060c0, True),
    "strap_M5": (0x808080, False),
    "strap_M6": (0x606060, False),
    "strap_M7": (0xa0a0a0, False),
    "strap_M8": (0x707070, False),
    "strap_M9": (0x909090, False),
    "pin": (0xffffff, True),
    "die": (0xffffff, False),
}

# leave out the kinds named in PICTURE_SKIP, such as the M9 supply pins that hide a top's tiles
skip = set(filter(None, os.environ.get("PICTURE_SKIP", "").split(",")))

# build a layout with one layer for each kind
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}
with open(boxes_file) as stream:
    for line in stream:
        kind, *numbers = line.split()
        if kind in layers and kind not in skip:
            top.shapes(layers[kind]).insert(db.DBox(*map(float, numbers)))

# render
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout_from(layout) if hasattr(view, "load_layout_from") else None
index = view.show_layout(layout, False)
view.max_hier()
for kind, (colour, filled) in styles.items():
    node = lay.LayerProperties()
    node.source = f"{list(styles).index(kind) + 1}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if filled else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
box = top.dbbox()
height_px = int(width_px * box.height() / box.width())
view.save_image(image_file, width_px, max(height_px, 100))
print(f"picture: {image_file}, {width_px} x {height_px} px")
