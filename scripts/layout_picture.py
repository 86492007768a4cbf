# ============================================================================
# layout_picture.py : PNG of a placed block from its boxes
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("weevil_csre")
layers = {}
styles = {
    "die":   (0xffffff, 0x404040, 0),
    "core":  (0xeeeeee, 0x909090, 0),
    "cell":  (0x5a7fa8, 0x5a7fa8, 0),
    "macro": (0xd98c2b, 0x7a4a10, 0),
    "pin":   (0xc01010, 0xc01010, 0),
}
for kind in styles:
    layers[kind] = layout.layer(db.LayerInfo(len(layers) + 1, 0, kind))

# ---- shapes ----
with open(boxes_file) as handle:
    for line in handle:
        kind, x0, y0, x1, y1 = line.split()[:5]
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(layers[kind]).insert(box)

# ---- view ----
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), index)
for kind, (fill, frame, dither) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1040)
