# Layout picture
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram7_2048x39", "fakeram_256x128", "fakeram7_256x256")]

# Read the DEF with its LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = False
config.macro_resolution_mode = 1
print(f"picture: reading {os.environ['DEF']}")

view = lay.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Show cell outlines, macro obstructions and port pins, without the power mesh
shown = ("OUTLINE ", "M4.OBS ", "M4.PIN ", "M5.PIN ")
for layer in view.each_layer():
    layer.visible = layer.source.startswith(shown)
view.zoom_fit()
view.save_image(os.environ["IMAGE"], 900, 700)
print(f"picture: wrote {os.environ['IMAGE']}")
