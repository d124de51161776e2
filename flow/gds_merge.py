import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]

# the platform's layer map, pins and labels included
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
)]
config.read_lef_with_def = False

# cells come from the kit's layouts, by name
cell_layouts = []
for flavor in ("R", "L", "SL"):
    library = db.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))
    cell_layouts.append(library)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(def_file, options)

# the macros have no layout in the kit: their cells stay empty, as black boxes
for cell in layout.each_cell():
    if cell.name.startswith("fakeram7_"):
        cell.clear()

top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds_merge: {len(top)} top cells in {def_file}")
layout.write(gds_file)
print(f"gds_merge: {gds_file}, {layout.cells()} cells")
