# usage: spare_picture.py LAYOUT.gds LAYOUT.def PICTURE.png
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, def_file, picture = sys.argv[1:4]
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()

# spare cell origins from the DEF's components
units = None
origins = []
component = re.compile(r"^\s*-\s+spare_\d+_\w+\s+\S+\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
inside = False
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        match = component.match(line)
        if match:
            origins.append((int(match.group(1)), int(match.group(2))))
if units is None or not origins:
    sys.exit(f"spare_picture: FAIL no spare cells found in {def_file}")

# a marker a little larger than each spare, drawn on a layer of its own
marker = layout.layer(999, 0)
for x, y in origins:
    x0 = round(x / units / layout.dbu)
    y0 = round(y / units / layout.dbu)
    top.shapes(marker).insert(db.Box(x0 - 300, y0 - 300, x0 + 1700, y0 + 840))

# cell outlines dimmed, markers in red, every other layer hidden
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in {(100, 0), (235, 0), (999, 0)}
    if key == (999, 0):
        properties.fill_color = 0xFF2020
        properties.frame_color = 0xFF2020
        properties.dither_pattern = 0
    elif key == (100, 0):
        properties.fill_color = 0x303848
        properties.frame_color = 0x5A6478
        properties.dither_pattern = 0
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(picture, 1000, 840)
print(f"spare_picture: {len(origins)} spare cells marked in {picture}")
