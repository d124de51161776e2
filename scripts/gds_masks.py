import os
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# a metal change may redraw these layers in any datatype, and every other layer of either GDS is held
# (front-end layers, V0, M1, V5 and above, markers, pins and labels)
CHANGEABLE = ("V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5")

# held layers that every delivered GDS has shapes on, so that an empty or cut pair cannot pass
PRESENT = ("V0", "M1", "V5", "M6", "V6", "M7")


def fail(message):
    print(f"gds_masks: FAIL {message}")
    sys.exit(1)


def kit_layer_map(platform):
    """Layer and datatype by name, from the LEF/DEF layer map of the platform's KLayout technology
    (the lefdef layer-map entry of KLayout/asap7.lyt), with which the GDS merge writes the layout."""
    technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
    if not os.path.isfile(technology_file):
        fail(f"no layer map: {technology_file} does not exist")
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    mapped = {}
    # one "NAME : LAYER/DATATYPE" a line
    for line in config.layer_map.to_string().splitlines():
        name, _, target = line.partition(" : ")
        if "/" not in target:
            fail(f"layer map line not read: {line!r}")
        layer, datatype = target.split("/")
        mapped[name.strip()] = (int(layer), int(datatype))
    return mapped


def kit_layer_names(platform, mapped):
    """Names by (layer, datatype): the layer properties, then the technology's map."""
    names = {}
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    if os.path.exists(properties):
        for entry in ElementTree.parse(properties).getroot().iter("properties"):
            source = entry.findtext("source") or ""
            name = entry.findtext("name") or ""
            spec = source.split("@")[0]
            if "/" in spec and name:
                layer, datatype = spec.split("/")
                # names read "19   / 0     M1 drawing"
                names[(int(layer), int(datatype))] = name.split(None, 3)[-1]
    for name, key in mapped.items():
        names[key] = name
    return names


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_index(layout, info):
    index = layout.find_layer(info)
    return -1 if index is None else index


def text_keys(texts):
    return Counter((text.string, text.trans.disp.x, text.trans.disp.y, text.trans.rot, text.trans.is_mirror())
                   for text in texts.each())


def instance_key(instance):
    if instance.is_complex():
        trans = instance.cplx_trans
        placement = (repr(trans.angle), trans.is_mirror(), repr(trans.mag), trans.disp.x, trans.disp.y)
    else:
        trans = instance.trans
        placement = (trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y)
    array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else ()
    return (instance.cell.name, placement, array)


def instance_boxes(base_top, metal_top):
    """Boxes of the top cell's instances that are not in both layouts, placed alike. Each box is
    widened by one database unit, so that an instance holding only a label still covers an area."""
    def instances(top):
        found = {}
        for instance in top.each_inst():
            found.setdefault(instance_key(instance), []).append(instance.bbox())
        return found
    base = instances(base_top)
    metal = instances(metal_top)
    boxes = db.Region()
    for one, other in ((base, metal), (metal, base)):
        for key, placed in one.items():
            extra = len(placed) - len(other.get(key, []))
            for box in placed[:max(extra, 0)]:
                boxes.insert(box.enlarged(1, 1))
    return boxes


def cell_content(layout, cell, index):
    if index < 0:
        return db.Region(), Counter()
    return db.Region(cell.begin_shapes_rec(index)), text_keys(db.Texts(cell.begin_shapes_rec(index)))


def changed_cells(base, metal, info):
    """Names of cells below the top whose shapes or labels on a layer differ between the layouts,
    compared in each cell's own coordinates."""
    base_index = layer_index(base, info)
    metal_index = layer_index(metal, info)
    names = []
    for cell in base.each_cell():
        other = metal.cell(cell.name)
        if other is None or cell.is_top():
            continue
        before, before_texts = cell_content(base, cell, base_index)
        after, after_texts = cell_content(metal, other, metal_index)
        if not (before ^ after).is_empty() or before_texts != after_texts:
            names.append(cell.name)
    return names


def own_content(top, index):
    if index < 0:
        return db.Region(), Counter()
    shapes = top.shapes(index)
    texts = db.Texts()
    for shape in shapes.each(db.Shapes.STexts):
        texts.insert(shape.text)
    return db.Region(shapes), text_keys(texts)


def label_boxes(keys):
    boxes = db.Region()
    for _, x, y, _, _ in keys:
        boxes.insert(db.Box(x - 1, y - 1, x + 1, y + 1))
    return boxes


def flat_difference(base, base_top, metal, metal_top, info, moved):
    """XOR of the layer's shapes and the labels found in one layout only, both flattened into the top
    cell's coordinates. Shapes and labels can differ only where the top cells' own ones differ or where
    an instance is not in both, so the flattening is confined to that area, unless a cell below the top
    has changed. Within the area the comparison is exact, and outside it both layouts are the same."""
    base_index = layer_index(base, info)
    metal_index = layer_index(metal, info)
    before_own, before_own_texts = own_content(base_top, base_index)
    after_own, after_own_texts = own_content(metal_top, metal_index)
    own_texts = (before_own_texts - after_own_texts) + (after_own_texts - before_own_texts)
    area = (before_own ^ after_own) + label_boxes(own_texts) + moved
    area.merge()
    # clipping to an area of many pieces (a revision on another base, say) takes far longer than
    # flattening the whole layer, so beyond 1,000 pieces the layer is compared whole
    whole = area.count() > 1000 or bool(changed_cells(base, metal, info))
    if area.is_empty() and not whole:
        return db.Region(), Counter()

    def flat(layout, top, index):
        if index < 0:
            return db.Region(), Counter()
        if whole:
            return db.Region(top.begin_shapes_rec(index)), text_keys(db.Texts(top.begin_shapes_rec(index)))
        shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, area, False)) & area
        texts = db.Texts(db.RecursiveShapeIterator(layout, top, index, area, False)).interacting(area)
        return shapes, text_keys(texts)

    before, before_texts = flat(base, base_top, base_index)
    after, after_texts = flat(metal, metal_top, metal_index)
    return before ^ after, (before_texts - after_texts) + (after_texts - before_texts)


def main():
    if len(sys.argv) != 3:
        fail("usage: gds_masks.py BASE.gds METAL.gds")
    base_file, metal_file = sys.argv[1:3]
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    mapped = kit_layer_map(platform)
    names = kit_layer_names(platform, mapped)
    missing = [name for name in CHANGEABLE + PRESENT if name not in mapped]
    if missing:
        fail(f"layer map has no {', '.join(missing)}")
    changeable = {mapped[name][0] for name in CHANGEABLE}

    base, base_top = read_layout(base_file)
    metal, metal_top = read_layout(metal_file)
    if base_top.name != metal_top.name:
        fail(f"top cells differ: {base_top.name} in {base_file}, {metal_top.name} in {metal_file}")
    if base.dbu != metal.dbu:
        fail(f"database units differ: {base.dbu} and {metal.dbu}")
    empty = []
    for name in PRESENT:
        index = layer_index(base, db.LayerInfo(*mapped[name]))
        if index < 0 or base_top.begin_shapes_rec(index).at_end():
            empty.append(name)
    if empty:
        fail(f"{base_file} has no shapes on held layers {', '.join(empty)}")

    layers = sorted({(info.layer, info.datatype) for layout in (base, metal) for info in layout.layer_infos()})
    moved = instance_boxes(base_top, metal_top)
    changed = []
    unchanged = []
    for layer, datatype in layers:
        shapes, labels = flat_difference(base, base_top, metal, metal_top, db.LayerInfo(layer, datatype), moved)
        held = layer not in changeable
        row = (layer, datatype, names.get((layer, datatype), ""), held, shapes, labels)
        (changed if not shapes.is_empty() or labels else unchanged).append(row)

    square = base.dbu * base.dbu
    print(f"gds_masks: {metal_file} against {base_file}, top cell {base_top.name}, {len(layers)} layers")
    print(f"changed masks: {len(changed)}")
    for layer, datatype, name, held, shapes, labels in changed:
        print(f"  {layer:>3}/{datatype:<3} {name:<16} {'held' if held else '':<4}  xor {shapes.area() * square:12.6f} um2 "
              f"in {shapes.count()} polygons, {sum(labels.values())} labels")
    print(f"unchanged masks: {len(unchanged)}")
    for layer, datatype, name, held, shapes, labels in unchanged:
        print(f"  {layer:>3}/{datatype:<3} {name:<16} {'held' if held else ''}".rstrip())

    held_count = sum(1 for row in changed + unchanged if row[3])
    differing = [f"{layer}/{datatype} {name}".strip() for layer, datatype, name, held, _, _ in changed if held]
    if differing:
        fail(f"{len(differing)} of {held_count} held masks differ: {', '.join(differing)}")
    print(f"gds_masks: PASS {held_count} held masks identical to the base")


if __name__ == "__main__":
    main()
