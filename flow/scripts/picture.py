# =============================================================================
# picture.py : layout picture of the placed design
# =============================================================================

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

build = sys.argv[1]
stage = sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LEFs of the kit, read in place
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "lef", "fake*.lef")))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (1000/0)"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(os.path.join(build, stage + ".def"), options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(build, "reports", stage + ".png"), 1600, 820)
print("picture written")
