# ----------------------------------------------------------------------
# layout_picture.py
# PNG picture of a placed or routed DEF
# ----------------------------------------------------------------------
# Usage: $PYTHON_EXE scripts/layout_picture.py DEF PNG WIDTH HEIGHT [LEF...]

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
width, height = int(sys.argv[3]), int(sys.argv[4])

# Kit technology and cell abstracts, then any block abstracts given
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sys.argv[5:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, width, height)
