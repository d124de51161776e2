import sys

import klayout.db as db


def fail(message):
    print(f"gds_add_shape: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: gds_add_shape.py IN.gds OUT.gds LAYER/DATATYPE X1,Y1,X2,Y2 (um, in the top cell)")
source, target, spec, corners = sys.argv[1:5]
layer, datatype = (int(value) for value in spec.split("/"))
x1, y1, x2, y2 = (float(value) for value in corners.split(","))

layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{source} has {len(tops)} top cells")
top = tops[0]
index = layout.layer(layer, datatype)
box = db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
if box.empty() or box.area() == 0:
    fail(f"empty rectangle {corners}")

# the rectangle must change the mask, so part of it must lie off the layer's existing shapes
existing = db.Region(db.RecursiveShapeIterator(layout, top, index, box, False))
uncovered = db.Region(box) - existing
if uncovered.is_empty():
    fail(f"rectangle {corners} lies wholly on existing {spec} shapes")

top.shapes(index).insert(box)
layout.write(target)
square = layout.dbu * layout.dbu
print(f"gds_add_shape: {target} is {source} with one rectangle on {spec} at {corners} um in {top.name}, "
      f"{uncovered.area() * square:.4f} of {box.area() * square:.4f} um2 off the existing shapes")
