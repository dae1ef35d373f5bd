# Layout picture from a DEF

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 5:
    sys.exit("usage: layout_image.py DEF PNG WIDTH LEF...")
def_file, png, width, *lefs = sys.argv[1:]
width = int(width)

# Read the DEF against the technology, cell and macro LEFs
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Fit the whole die and keep its aspect ratio
box = view.cellview(0).layout().top_cell().dbbox()
height = max(200, int(width * box.height() / box.width()))
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(png, width, height)
print(f"Saved {png}, {width} x {height} pixels")
