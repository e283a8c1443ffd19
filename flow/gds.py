# GDS of the routed block
import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavors = ("R", "L", "SL")
macros = ("fakeram7_2048x39", "fakeram_256x128", "fakeram7_256x256")
design = "nannygai_acq"
source, target = os.environ["DEF"], os.environ["GDS"]

# Take the kit's stream settings, with LEF paths made absolute
# The technology file names its LEFs relative to the DEF's folder; a DEF elsewhere would lose its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = ([os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
                    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
                    + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros])
config.read_lef_with_def = False

print(f"gds: reading {source}")
layout = db.Layout()
layout.read(source, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {source}")

# Replace the abstract cells by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavor in flavors:
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds")
    print(f"gds: merging {path}")
    layout.read(path)

# Keep the block's tree alone
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

# Check for missing views
# The fakeram macros are abstracts without a layout in the kit, so they stay empty cells.
problems = 0
allowed = re.compile(r"fakeram")
for cell in result.each_cell():
    if cell.name != design and cell.is_empty() and not allowed.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        problems += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        problems += 1
if problems:
    sys.exit(f"gds: {problems} problems")

result.write(target)
print(f"gds: wrote {target}")
