# ============================================================================
# gds_picture.py : PNG of the final GDS, its routing layers in the kit's colours
# ============================================================================
#
# Usage: gds_picture.py LAYER_PROPERTIES GDS PNG
#
# LAYER_PROPERTIES is the kit's KLayout layer file, read where the kit is
# installed.  Only the signal routing layers and the cell and SRAM
# boundaries are shown: the Metal1 rails and the TopMetal straps would
# cover the rest at page size.

import sys

import klayout.db as db
import klayout.lay as lay

lyp_file, gds_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]

# GDS layer numbers of the kit: Metal2 to Metal5 and prBoundary.
SHOWN = {10, 30, 50, 67, 189}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, False)
view.load_layer_props(lyp_file)
view.max_hier()

shown = 0
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    visible = node.source_layer in SHOWN and node.source_datatype == 0
    node.visible = visible
    shown += visible
    layer.next()
if shown == 0:
    sys.exit("gds_picture: no routing layer of the kit found in " + lyp_file)

view.zoom_fit()
view.save_image(png_file, 1600, 1040)
print(f"gds_picture: {png_file} from {gds_file}, {shown} layers shown")
