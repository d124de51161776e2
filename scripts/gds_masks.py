import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"gds_masks: FAIL {message}")
    sys.exit(1)


def kit_layer_names(platform):
    """Names by (layer, datatype): the technology's map first, then the layer properties."""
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
    technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
    if os.path.exists(technology_file):
        technology = db.Technology()
        technology.load(technology_file)
        options = technology.load_layout_options
        config = options.lefdef_config
        # one "NAME : LAYER/DATATYPE" a line
        for line in config.layer_map.to_string().splitlines():
            name, _, target = line.partition(" : ")
            if "/" in target:
                layer, datatype = target.split("/")
                names[(int(layer), int(datatype))] = name.strip()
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


def instance_boxes(base_top, metal_top):
    """Boxes of the top cell's instances that are not in both layouts, placed alike."""
    def instances(top):
        found = {}
        for instance in top.each_inst():
            key = (instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a), str(instance.b))
            found.setdefault(key, []).append(instance.bbox())
        return found
    base = instances(base_top)
    metal = instances(metal_top)
    boxes = db.Region()
    for one, other in ((base, metal), (metal, base)):
        for key, placed in one.items():
            extra = len(placed) - len(other.get(key, []))
            for box in placed[:max(extra, 0)]:
                boxes.insert(box)
    return boxes


def changed_cells(base, metal, info):
    """Names of cells below the top whose shapes on a layer differ between the layouts."""
    base_index = layer_index(base, info)
    metal_index = layer_index(metal, info)
    names = []
    for cell in base.each_cell():
        other = metal.cell(cell.name)
        if other is None or cell.is_top():
            continue
        before = db.Region(cell.begin_shapes_rec(base_index)) if base_index >= 0 else db.Region()
        after = db.Region(other.begin_shapes_rec(metal_index)) if metal_index >= 0 else db.Region()
        if not (before ^ after).is_empty():
            names.append(cell.name)
    return names


def flat_xor(base, base_top, metal, metal_top, info, moved):
    """XOR of the flattened layer. Shapes can differ only where the top cells' own shapes
    differ or where an instance is not in both, so the flattening is confined to that area,
    unless a cell below the top has changed."""
    base_index = layer_index(base, info)
    metal_index = layer_index(metal, info)
    before_own = db.Region(base_top.shapes(base_index)) if base_index >= 0 else db.Region()
    after_own = db.Region(metal_top.shapes(metal_index)) if metal_index >= 0 else db.Region()
    area = (before_own ^ after_own) + moved
    if changed_cells(base, metal, info):
        area = db.Region(base_top.bbox()) + db.Region(metal_top.bbox())
    if area.is_empty():
        return area
    area.merge()
    before = db.Region(db.RecursiveShapeIterator(base, base_top, base_index, area, False)) if base_index >= 0 else db.Region()
    after = db.Region(db.RecursiveShapeIterator(metal, metal_top, metal_index, area, False)) if metal_index >= 0 else db.Region()
    return (before & area) ^ (after & area)


def main():
    if len(sys.argv) != 3:
        fail("usage: gds_masks.py BASE.gds METAL.gds")
    base_file, metal_file = sys.argv[1:3]
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    names = kit_layer_names(platform)

    base, base_top = read_layout(base_file)
    metal, metal_top = read_layout(metal_file)
    if base_top.name != metal_top.name:
        fail(f"top cells differ: {base_top.name} in {base_file}, {metal_top.name} in {metal_file}")
    if base.dbu != metal.dbu:
        fail(f"database units differ: {base.dbu} and {metal.dbu}")

    layers = sorted({(info.layer, info.datatype) for layout in (base, metal) for info in layout.layer_infos()})
    moved = instance_boxes(base_top, metal_top)
    changed = []
    unchanged = []
    for layer, datatype in layers:
        difference = flat_xor(base, base_top, metal, metal_top, db.LayerInfo(layer, datatype), moved)
        row = (layer, datatype, names.get((layer, datatype), ""), difference)
        (changed if not difference.is_empty() else unchanged).append(row)

    square = base.dbu * base.dbu
    print(f"gds_masks: {metal_file} against {base_file}, top cell {base_top.name}, {len(layers)} layers")
    print(f"changed masks: {len(changed)}")
    for layer, datatype, name, difference in changed:
        print(f"  {layer:>3}/{datatype:<3} {name:<16} xor {difference.area() * square:9.3f} um2 in {difference.count()} polygons")
    print(f"unchanged masks: {len(unchanged)}")
    for layer, datatype, name, difference in unchanged:
        print(f"  {layer:>3}/{datatype:<3} {name}")


if __name__ == "__main__":
    main()
