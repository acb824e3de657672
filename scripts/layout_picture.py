# ============================================================================
# layout_picture.py
# PNG picture of a placed or routed DEF
# ============================================================================

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--layers", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(args.def_file, options, True)
view.load_layer_props(args.layers)
view.max_hier()
view.zoom_fit()

layout = view.cellview(index).layout()
if layout.top_cell() is None:
    sys.exit(f"layout_picture: no top cell in {args.def_file}")

box = layout.top_cell().dbbox()
height = max(1, int(args.width * box.height() / box.width()))
view.save_image(args.png_file, args.width, height)
print(f"layout_picture: {args.png_file} {args.width}x{height}")
