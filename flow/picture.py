import os

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = False

view = lay.LayoutView()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.zoom_fit()
size = int(os.environ.get("PICTURE_SIZE", "1400"))
view.save_image(os.environ["PICTURE_PNG"], size, size)
