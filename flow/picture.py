import os

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["PICTURE_LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.load_layer_props(os.environ["PICTURE_LAYERS"])
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1500, 1000)
