import glob
import os

import pya

# Cells, the supply straps and the pins, at a size that fits a run record
lefs = [os.environ["TECH_LEF"]] + sorted(path for pattern in os.environ["CELL_LEFS"].split() for path in glob.glob(pattern))
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ["PICTURE_WIDTH"]), int(os.environ["PICTURE_HEIGHT"]))
