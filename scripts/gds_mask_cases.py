import os
import sys

import klayout.db as db

from gds_masks import CHANGEABLE, PRESENT, kit_layer_map

# a small base layout with a rectangle on every held layer that the check requires and on every
# layer that a metal change may redraw, and its metal revision with one more M3 rectangle

if len(sys.argv) != 3:
    sys.exit("usage: gds_mask_cases.py BASE.gds METAL.gds")
base_file, metal_file = sys.argv[1:3]
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
mapped = kit_layer_map(platform)


def write(path, extra):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("mask_case")
    for step, name in enumerate(PRESENT + CHANGEABLE):
        index = layout.layer(*mapped[name])
        top.shapes(index).insert(db.DBox(1.0 * step, 0.0, 1.0 * step + 0.5, 2.0))
    for name, box in extra:
        top.shapes(layout.layer(*mapped[name])).insert(box)
    layout.write(path)


write(base_file, [])
write(metal_file, [("M3", db.DBox(20.0, 0.0, 20.1, 2.0))])
print(f"gds_mask_cases: {base_file}, {metal_file}")
