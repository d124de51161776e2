#!/usr/bin/env python3
import argparse
import math
import re
import sys
from array import array

BUCKET = 2000
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# kinds of shape: a net's own wiring at the layer's width or at its rule's, and pins and special wiring
DEFAULT_WIRE = 0
RULED_WIRE = 1
OTHER_SHAPE = 2


def fail(message):
    print(f"clock_spacing: FAIL {message}")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(str(error))


def orient_point(orient, x, y):
    """A point turned by a DEF orientation about the origin."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def orient_rect(orient, rect):
    x0, y0 = orient_point(orient, rect[0], rect[1])
    x1, y1 = orient_point(orient, rect[2], rect[3])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


class Lef:
    def __init__(self):
        self.routing = []
        self.widths = {}
        self.vias = {}
        self.macros = {}

    def read(self, path, scale):
        # LEF58 properties are quoted strings and may hold anything, so strings and comments go first
        tokens = [match.group(0) for match in re.finditer(r'"[^"]*"|#[^\n]*|;|[^\s;]+', read_text(path))]
        tokens = [token for token in tokens if token[0] not in '"#']
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word == "LAYER":
                index = self.read_layer(tokens, index, scale)
            elif word == "VIA" and index + 1 < len(tokens):
                index = self.read_via(tokens, index, scale)
            elif word == "MACRO":
                index = self.read_macro(tokens, index, scale)
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                index = block_end(tokens, index + 2, tokens[index + 1], path)
            elif word == "PROPERTYDEFINITIONS":
                index = block_end(tokens, index + 1, word, path)
            else:
                index += 1

    def read_layer(self, tokens, index, scale):
        name = tokens[index + 1]
        end = block_end(tokens, index + 2, name, "technology LEF")
        statements = split_statements(tokens[index + 2:end - 2])
        kind = next((words[1] for words in statements if words[0] == "TYPE"), None)
        if kind == "ROUTING":
            width = next((words[1] for words in statements if words[0] == "WIDTH" and len(words) == 2), None)
            if width is None:
                fail(f"routing layer {name} has no WIDTH")
            self.routing.append(name)
            self.widths[name] = round(float(width) * scale)
        return end

    def read_via(self, tokens, index, scale):
        name = tokens[index + 1]
        end = block_end(tokens, index + 2, name, "technology LEF")
        start = index + 3 if tokens[index + 2].upper() == "DEFAULT" else index + 2
        shapes = []
        layer = None
        for words in split_statements(tokens[start:end - 2]):
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [word for word in words[1:] if word != "MASK"]
                values = values[-4:]
                rect = [round(float(value) * scale) for value in values]
                shapes.append((layer, (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))))
        self.vias[name] = shapes
        return end

    def read_macro(self, tokens, index, scale):
        name = tokens[index + 1]
        end = block_end(tokens, index + 2, name, "cell LEF")
        size = None
        pins = {}
        pin = None
        in_port = False
        in_obs = False
        layer = None
        position = index + 2
        while position < end - 2:
            word = tokens[position]
            if word == "END":
                if in_port or in_obs:
                    in_port = in_obs = False
                    position += 1
                elif pin is not None and tokens[position + 1] == pin:
                    pin = None
                    position += 2
                else:
                    fail(f"cell LEF: unexpected END {tokens[position + 1]} in {name}")
                continue
            statement_end = tokens.index(";", position) if word not in ("PIN", "PORT", "OBS") else position
            words = tokens[position:statement_end]
            if word == "PIN" and not in_port:
                pin = tokens[position + 1]
                pins.setdefault(pin, [])
                position += 2
                continue
            if word == "PORT":
                in_port = True
                position += 1
                continue
            if word == "OBS":
                in_obs = True
                position += 1
                continue
            if word == "SIZE":
                size = (round(float(words[1]) * scale), round(float(words[3]) * scale))
            elif word == "LAYER" and (in_port or in_obs):
                layer = words[1]
            elif word == "POLYGON" and in_port:
                fail(f"cell LEF: polygon pin shapes in {name} are not read")
            elif word == "RECT" and in_port:
                values = [value for value in words[1:] if value != "MASK"][-4:]
                rect = [round(float(value) * scale) for value in values]
                pins[pin].append((layer, (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))))
            position = statement_end + 1
        if size is None:
            fail(f"cell LEF: {name} has no SIZE")
        self.macros[name] = (size, pins)
        return end


def block_end(tokens, index, name, where):
    while index < len(tokens) - 1:
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index + 2
        index += 1
    fail(f"{where}: {name} has no END")


def split_statements(tokens):
    statements = []
    words = []
    for token in tokens:
        if token == ";":
            if words:
                statements.append(words)
            words = []
        else:
            words.append(token)
    if words:
        statements.append(words)
    return statements


def def_statements(path, wanted):
    """Statements of the wanted sections, as (section, tokens), and the UNITS value."""
    try:
        source = open(path)
    except OSError as error:
        fail(str(error))
    section = None
    declared = {}
    counted = {}
    words = []
    units = None
    ended = False
    with source:
        for line in source:
            if section is None:
                parts = line.split()
                if not parts:
                    continue
                if parts[0] == "UNITS" and parts[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(parts[3])
                elif parts[0] in wanted and len(parts) == 3 and parts[2] == ";":
                    section = parts[0]
                    declared[section] = int(parts[1])
                    counted[section] = 0
                elif parts[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            parts = line.replace("(", " ( ").replace(")", " ) ").split()
            if not words and parts[:2] == ["END", section]:
                section = None
                continue
            words += parts
            if words and words[-1] == ";":
                if words[0] != "-":
                    fail(f"{path}: {section} statement that does not start with '-': {' '.join(words[:6])}")
                counted[section] += 1
                yield section, words, units
                words = []
    if section is not None or words:
        fail(f"{path}: section {section} has no end")
    if not ended:
        fail(f"{path}: no END DESIGN, the file is cut short")
    for name, count in declared.items():
        if counted[name] != count:
            fail(f"{path}: {name} declares {count} statements and has {counted[name]}")
    for name in wanted:
        if name not in declared and name in ("NETS", "COMPONENTS"):
            fail(f"{path}: no {name} section")


def def_via(words):
    """Metal and cut rectangles of a DEF VIAS statement, by layer."""
    shapes = []
    if "VIARULE" in words:
        def values(key, count):
            if key not in words:
                return None
            at = words.index(key)
            return words[at + 1:at + 1 + count]
        cut = [int(value) for value in values("CUTSIZE", 2)]
        bottom, cut_layer, top = values("LAYERS", 3)
        spacing = [int(value) for value in values("CUTSPACING", 2)]
        enclosure = [int(value) for value in values("ENCLOSURE", 4)]
        rows, columns = [int(value) for value in (values("ROWCOL", 2) or ["1", "1"])]
        origin = [int(value) for value in (values("ORIGIN", 2) or ["0", "0"])]
        offset = [int(value) for value in (values("OFFSET", 4) or ["0", "0", "0", "0"])]
        if "PATTERN" in words:
            fail(f"via {words[1]}: cut patterns are not read")
        width = columns * cut[0] + (columns - 1) * spacing[0]
        height = rows * cut[1] + (rows - 1) * spacing[1]
        for layer, enclose_x, enclose_y, shift_x, shift_y in (
                (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                (top, enclosure[2], enclosure[3], offset[2], offset[3])):
            x0 = origin[0] + shift_x - width // 2 - enclose_x
            y0 = origin[1] + shift_y - height // 2 - enclose_y
            shapes.append((layer, (x0, y0, x0 + width + 2 * enclose_x, y0 + height + 2 * enclose_y)))
        shapes.append((cut_layer, (origin[0] - width // 2, origin[1] - height // 2, origin[0] + width - width // 2, origin[1] + height - height // 2)))
        return shapes
    index = 2
    while index < len(words):
        if words[index] == "+" and words[index + 1] == "RECT":
            layer = words[index + 2]
            at = words.index("(", index)
            rect = [int(words[at + 1]), int(words[at + 2]), int(words[at + 5]), int(words[at + 6])]
            shapes.append((layer, (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))))
            index = at + 8
        elif words[index] == "+" and words[index + 1] == "POLYGON":
            fail(f"via {words[1]}: polygons are not read")
        else:
            index += 1
    return shapes


class Layout:
    """Shapes of the routing layers by net: wiring of every net, special wiring and pins."""

    def __init__(self, lef, checked_layers):
        self.lef = lef
        self.vias = {name: list(shapes) for name, shapes in lef.vias.items()}
        self.rules = {}
        self.net_names = []
        self.net_index = {}
        self.net_rule = {}
        self.clock_use = set()
        # per layer: x0 y0 x1 y1 net kind
        self.shapes = {layer: array("q") for layer in checked_layers}
        self.components = {}
        self.connections = {}
        self.port_shapes = {}
        self.units = None

    def net(self, name):
        if name not in self.net_index:
            self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_index[name]

    def add(self, layer, rect, net, kind):
        if layer in self.shapes:
            self.shapes[layer].extend((rect[0], rect[1], rect[2], rect[3], net, kind))

    def add_via(self, name, x, y, net, kind, orient="N", context=""):
        if name not in self.vias:
            fail(f"{context}: unknown via {name}")
        for layer, rect in self.vias[name]:
            if orient != "N":
                rect = orient_rect(orient, rect)
            self.add(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), net, kind)

    def read(self, path):
        wanted = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
        for section, words, units in def_statements(path, wanted):
            if self.units is None:
                if units is None:
                    fail(f"{path}: no UNITS DISTANCE MICRONS ahead of the sections")
                self.units = units
            if section == "VIAS":
                self.vias[words[1]] = def_via(words)
            elif section == "NONDEFAULTRULES":
                self.read_rule(words)
            elif section == "COMPONENTS":
                self.read_component(words)
            elif section == "PINS":
                self.read_pin(words, path)
            elif section == "SPECIALNETS":
                self.read_special(words, path)
            else:
                self.read_net(words, path)

    def read_rule(self, words):
        rule = {}
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "LAYER":
                layer = words[index + 2]
                entry = {}
                index += 3
                while index < len(words) and words[index] not in ("+", ";"):
                    entry[words[index]] = int(words[index + 1])
                    index += 2
                rule[layer] = entry
            else:
                index += 1
        self.rules[words[1]] = rule

    def read_component(self, words):
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                self.components[words[1]] = (words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5])
                return

    def read_pin(self, words, path):
        net = self.net(words[words.index("NET") + 1]) if "NET" in words else None
        ports = []
        current = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] == "PORT":
                current = {"shapes": [], "at": None}
                ports.append(current)
                index += 2
            elif word == "+" and words[index + 1] == "LAYER":
                if current is None:
                    current = {"shapes": [], "at": None}
                    ports.append(current)
                at = words.index("(", index)
                rect = (int(words[at + 1]), int(words[at + 2]), int(words[at + 5]), int(words[at + 6]))
                current["shapes"].append((words[index + 2], rect))
                index = at + 8
            elif word == "+" and words[index + 1] in ("POLYGON", "VIA"):
                fail(f"{path}: pin {words[1]} has a {words[index + 1]}, which is not read")
            elif word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                if current is None:
                    current = {"shapes": [], "at": None}
                    ports.append(current)
                current["at"] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            else:
                index += 1
        for port in ports:
            if port["at"] is None:
                continue
            x, y, orient = port["at"]
            for layer, rect in port["shapes"]:
                rect = orient_rect(orient, rect)
                rect = (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)
                self.add(layer, rect, net, OTHER_SHAPE)
                self.port_shapes.setdefault(net, []).append(rect)

    def read_special(self, words, path):
        net = self.net(words[1])
        index = 2
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
        layer = None
        width = 0
        point = None
        while index < len(words):
            word = words[index]
            if word == "+":
                keyword = words[index + 1]
                if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    index += 3 if keyword == "SHIELD" else 2
                    layer, width = words[index], int(words[index + 1])
                    point = None
                    index += 2
                elif keyword in ("SHAPE", "MASK", "STYLE"):
                    if keyword == "STYLE":
                        fail(f"{path}: special net {words[1]} uses a wire style, which is not read")
                    index += 3
                elif keyword == "RECT":
                    at = words.index("(", index)
                    rect = (int(words[at + 1]), int(words[at + 2]), int(words[at + 5]), int(words[at + 6]))
                    self.add(words[index + 2], (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3])), net, OTHER_SHAPE)
                    index = at + 8
                elif keyword in ("POLYGON", "VIA"):
                    fail(f"{path}: special net {words[1]} has a {keyword}, which is not read")
                else:
                    layer = None
                    index += 2
            elif word == "NEW":
                layer, width = words[index + 1], int(words[index + 2])
                point = None
                index += 3
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else 0
                if point is not None and layer is not None:
                    # special wiring ends where its points are, unless an extension is given
                    self.add(layer, segment(point, (x, y, extension), width), net, OTHER_SHAPE)
                point = (x, y, extension)
                index = end + 1
            elif layer is not None and point is not None and word not in (";",):
                if word == "DO":
                    fail(f"{path}: special net {words[1]} has a via array, which is not read")
                orient = "N"
                if index + 1 < len(words) and words[index + 1] in ORIENTS:
                    orient = words[index + 1]
                    index += 1
                self.add_via(word, point[0], point[1], net, OTHER_SHAPE, orient, f"special net {words[1]}")
                index += 1
            else:
                index += 1

    def read_net(self, words, path):
        name = words[1]
        net = self.net(name)
        index = 2
        while index < len(words) and words[index] == "(":
            if words[index + 1] != "PIN":
                self.connections[(words[index + 1], words[index + 2])] = net
            index = words.index(")", index) + 1
        rule = None
        routing = []
        while index < len(words):
            if words[index] == "+":
                keyword = words[index + 1]
                if keyword in ROUTING_KEYWORDS:
                    end = index + 2
                    while words[end] not in ("+", ";"):
                        end += 1
                    routing.append(words[index + 2:end])
                    index = end
                    continue
                if keyword == "NONDEFAULTRULE":
                    rule = words[index + 2]
                elif keyword == "USE" and words[index + 2] == "CLOCK":
                    self.clock_use.add(net)
                index += 2
            else:
                index += 1
        if rule is not None:
            if rule not in self.rules:
                fail(f"{path}: net {name} names rule {rule}, which NONDEFAULTRULES does not define")
            self.net_rule[net] = rule
        for part in routing:
            self.read_routing(part, net, rule, path, name)

    def read_routing(self, words, net, rule, path, name):
        layer = None
        kind = DEFAULT_WIRE
        width = 0
        point = None
        index = 0
        while index < len(words):
            word = words[index]
            if index == 0 or word == "NEW":
                index += 0 if index == 0 else 1
                layer = words[index]
                index += 1
                kind = RULED_WIRE if rule is not None else DEFAULT_WIRE
                if index < len(words) and words[index] == "TAPER":
                    kind = DEFAULT_WIRE
                    index += 1
                elif index < len(words) and words[index] == "TAPERRULE":
                    kind = RULED_WIRE if words[index + 1] == rule else DEFAULT_WIRE
                    index += 2
                if index < len(words) and words[index] == "STYLE":
                    fail(f"{path}: net {name} uses a wire style, which is not read")
                width = self.wire_width(layer, rule if kind == RULED_WIRE else None, path, name)
                point = None
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if point is not None:
                    self.add(layer, segment(point, (x, y, extension), width), net, kind)
                point = (x, y, extension)
                index = end + 1
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                self.add(layer, (point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3]), net, kind)
                index += 7
            elif word == "MASK":
                index += 2
            elif word == "VIRTUAL":
                end = words.index(")", index)
                values = words[index + 2:end]
                point = (point[0] if values[0] == "*" else int(values[0]), point[1] if values[1] == "*" else int(values[1]), width // 2)
                index = end + 1
            elif word == "+":
                index += 2
            else:
                if word not in self.vias:
                    fail(f"{path}: net {name}: unknown via or keyword {word}")
                orient = "N"
                if index + 1 < len(words) and words[index + 1] in ORIENTS:
                    orient = words[index + 1]
                    index += 1
                self.add_via(word, point[0], point[1], net, kind, orient, f"net {name}")
                # wiring goes on from the via's other metal
                metals = [entry[0] for entry in self.vias[word] if entry[0] in self.lef.widths and entry[0] != layer]
                if metals:
                    layer = metals[-1]
                    width = self.wire_width(layer, rule if kind == RULED_WIRE else None, path, name)
                index += 1

    def wire_width(self, layer, rule, path, name):
        if layer not in self.lef.widths:
            fail(f"{path}: net {name} has wiring on {layer}, which is no routing layer of the LEF")
        if rule is None:
            return self.lef.widths[layer]
        entry = self.rules[rule].get(layer)
        if entry is None or "WIDTH" not in entry:
            fail(f"{path}: rule {rule} gives no width on {layer}, where net {name} has wiring")
        return entry["WIDTH"]

    def pin_boxes(self, nets):
        """Boxes of the cell pins and ports of the given nets, on any layer."""
        boxes = {net: list(self.port_shapes.get(net, [])) for net in nets}
        for (name, pin), net in self.connections.items():
            if net not in boxes:
                continue
            if name not in self.components:
                fail(f"component {name} of net {self.net_names[net]} is not placed")
            master, x, y, orient = self.components[name]
            if master not in self.lef.macros:
                fail(f"no cell LEF gives {master}")
            (width, height), pins = self.lef.macros[master]
            box = orient_rect(orient, (0, 0, width, height))
            for layer, rect in pins.get(pin, []):
                rect = orient_rect(orient, rect)
                boxes[net].append((rect[0] + x - box[0], rect[1] + y - box[1], rect[2] + x - box[0], rect[3] + y - box[1]))
        return boxes

    def hold_far_tapers(self, reach):
        """Tapered wiring of a ruled net that lies farther than reach from the net's own pins is held to the rule."""
        boxes = self.pin_boxes(set(self.net_rule))
        count = 0
        for shapes in self.shapes.values():
            for at in range(0, len(shapes), 6):
                net = shapes[at + 4]
                if shapes[at + 5] != DEFAULT_WIRE or net not in self.net_rule:
                    continue
                rect = tuple(shapes[at:at + 4])
                if all(gap(rect, pin)[0] > reach for pin in boxes[net]):
                    shapes[at + 5] = RULED_WIRE
                    count += 1
        return count

    def add_cell_pins(self, near):
        """Pin shapes of placed cells whose box lies near clock wiring, on the net of each pin."""
        missing = set()
        for name, (master, x, y, orient) in self.components.items():
            if master not in self.lef.macros:
                missing.add(master)
                continue
            (width, height), pins = self.lef.macros[master]
            box = orient_rect(orient, (0, 0, width, height))
            shift_x, shift_y = x - box[0], y - box[1]
            if not near(x, y, x + box[2] - box[0], y + box[3] - box[1]):
                continue
            for pin, shapes in pins.items():
                net = self.connections.get((name, pin))
                if net is None:
                    net = self.net(f"{name}/{pin} (unconnected)")
                for layer, rect in shapes:
                    if layer not in self.shapes:
                        continue
                    rect = orient_rect(orient, rect)
                    self.add(layer, (rect[0] + shift_x, rect[1] + shift_y, rect[2] + shift_x, rect[3] + shift_y), net, OTHER_SHAPE)
        if missing:
            fail(f"no cell LEF gives {', '.join(sorted(missing)[:5])}")


def segment(start, end, width):
    """Rectangle of a path segment between two points, each with its own extension."""
    half = width // 2
    (x0, y0, e0), (x1, y1, e1) = start, end
    if y0 == y1:
        if x0 > x1:
            (x0, e0), (x1, e1) = (x1, e1), (x0, e0)
        return (x0 - e0, y0 - half, x1 + e1, y0 + width - half)
    if x0 == x1:
        if y0 > y1:
            (y0, e0), (y1, e1) = (y1, e1), (y0, e0)
        return (x0 - half, y0 - e0, x0 + width - half, y1 + e1)
    fail(f"diagonal wire from ({x0} {y0}) to ({x1} {y1})")


def gap(a, b):
    """Edge distance of two rectangles, and the box between them."""
    dx = max(a[0], b[0]) - min(a[2], b[2])
    dy = max(a[1], b[1]) - min(a[3], b[3])
    distance = math.hypot(max(dx, 0), max(dy, 0)) if dx > 0 and dy > 0 else max(dx, dy, 0)
    box = (min(a[2], b[2]) if dx > 0 else max(a[0], b[0]), min(a[3], b[3]) if dy > 0 else max(a[1], b[1]),
           max(a[0], b[0]) if dx > 0 else min(a[2], b[2]), max(a[1], b[1]) if dy > 0 else min(a[3], b[3]))
    return distance, box


def merge_places(entries, reach):
    """Gap boxes that lie within reach of each other are one place."""
    places = []
    for distance, box in sorted(entries, key=lambda entry: (entry[1][0], entry[1][1])):
        for place in places:
            near = place["box"]
            if box[0] <= near[2] + reach and near[0] <= box[2] + reach and box[1] <= near[3] + reach and near[1] <= box[3] + reach:
                place["box"] = (min(box[0], near[0]), min(box[1], near[1]), max(box[2], near[2]), max(box[3], near[3]))
                place["distance"] = min(place["distance"], distance)
                break
        else:
            places.append({"box": box, "distance": distance})
    return places


def main():
    parser = argparse.ArgumentParser(description="spacing of the wiring of nets with a non-default rule to every other net's wiring")
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--cell-lef", action="append", default=[], help="cell LEF, for the pins of placed cells")
    parser.add_argument("--report", help="file for the list of violations")
    parser.add_argument("--clock-nets", action="store_true",
                        help="also hold every USE CLOCK net without a rule to the rule that --rule names")
    parser.add_argument("--rule", help="rule for --clock-nets; default the only rule of the DEF")
    parser.add_argument("--pin-reach", type=float, default=0.1,
                        help="microns from a net's own pin within which its tapered wiring counts as pin access")
    arguments = parser.parse_args()
    if not arguments.cell_lef:
        fail("tapered wiring is told from pin access by the cell pins: give --cell-lef")

    # the DEF's own units set the scale; LEF values are microns
    try:
        with open(arguments.def_file) as source:
            head = [next(source, "") for _ in range(50)]
    except (OSError, UnicodeDecodeError) as error:
        fail(str(error))
    units = [int(line.split()[3]) for line in head if line.startswith("UNITS DISTANCE MICRONS")]
    if not units:
        fail(f"{arguments.def_file} is not a DEF file")
    lef = Lef()
    lef.read(arguments.lef, units[0])
    if not lef.routing:
        fail(f"{arguments.lef} has no routing layers")
    for path in arguments.cell_lef:
        lef.read(path, units[0])

    layout = Layout(lef, lef.routing)
    layout.read(arguments.def_file)
    if not layout.rules:
        fail(f"{arguments.def_file} has no NONDEFAULTRULES, so no clock rule to check against")
    ruled_nets = dict(layout.net_rule)
    if not ruled_nets:
        fail(f"no net of {arguments.def_file} carries a non-default rule")
    # The router writes wire that misses the rule as tapered, so only tapers at the net's own
    # pins are let off.
    far_tapers = layout.hold_far_tapers(round(arguments.pin_reach * layout.units))
    if arguments.clock_nets:
        rule = arguments.rule or (next(iter(layout.rules)) if len(layout.rules) == 1 else None)
        if rule not in layout.rules:
            fail(f"--clock-nets needs --rule, one of {', '.join(layout.rules)}")
        for net in layout.clock_use:
            ruled_nets.setdefault(net, rule)

    # a net's own rule holds its wiring but where it is tapered; a clock net without a rule
    # is held in all its wiring
    def held(net, kind):
        if net not in ruled_nets:
            return False
        return kind == RULED_WIRE or (kind == DEFAULT_WIRE and net not in layout.net_rule)

    # required spacing by layer for each rule, from the DEF
    required = {}
    for name, rule in layout.rules.items():
        for layer, entry in rule.items():
            if "SPACING" in entry:
                required[(name, layer)] = entry["SPACING"]

    # clock wiring by layer, indexed on a grid, each shape grown by its required spacing
    clock = {}
    index = {}
    reach = {}
    for layer, shapes in layout.shapes.items():
        entries = []
        for at in range(0, len(shapes), 6):
            net = shapes[at + 4]
            if held(net, shapes[at + 5]):
                spacing = required.get((ruled_nets[net], layer))
                if spacing is None:
                    fail(f"rule {ruled_nets[net]} of net {layout.net_names[net]} gives no spacing on {layer}, where it has wiring")
                entries.append((tuple(shapes[at:at + 4]), net, spacing))
        if not entries:
            continue
        clock[layer] = entries
        buckets = {}
        for number, (rect, net, spacing) in enumerate(entries):
            for bx in range((rect[0] - spacing) // BUCKET, (rect[2] + spacing) // BUCKET + 1):
                for by in range((rect[1] - spacing) // BUCKET, (rect[3] + spacing) // BUCKET + 1):
                    buckets.setdefault((bx, by), []).append(number)
        index[layer] = buckets
        reach[layer] = max(entry[2] for entry in entries)

    def near(x0, y0, x1, y1):
        for layer, buckets in index.items():
            spread = reach[layer]
            for bx in range((x0 - spread) // BUCKET, (x1 + spread) // BUCKET + 1):
                for by in range((y0 - spread) // BUCKET, (y1 + spread) // BUCKET + 1):
                    if (bx, by) in buckets:
                        return True
        return False

    layout.add_cell_pins(near)

    # every other net's shape against the clock shapes near it
    found = {}
    for layer, buckets in index.items():
        shapes = layout.shapes[layer]
        entries = clock[layer]
        for at in range(0, len(shapes), 6):
            x0, y0, x1, y1, net, kind = shapes[at:at + 6]
            candidates = set()
            for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
                for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                    candidates.update(buckets.get((bx, by), ()))
            for number in candidates:
                rect, clock_net, spacing = entries[number]
                if clock_net == net:
                    continue
                if held(net, kind):
                    spacing = max(spacing, required.get((ruled_nets[net], layer), spacing))
                distance, box = gap(rect, (x0, y0, x1, y1))
                if distance < spacing:
                    key = (layer,) + tuple(sorted((clock_net, net)))
                    found.setdefault(key, {"required": spacing, "entries": set()})["entries"].add((distance, box))

    # one line a place, where gaps of the same two nets on one layer meet
    scale = float(layout.units)
    lines = []
    by_layer = {}
    pairs = set()
    for (layer, first, second), entry in sorted(found.items(), key=lambda item: (lef.routing.index(item[0][0]), item[0][1:])):
        names = [layout.net_names[first], layout.net_names[second]]
        clock_name, other_name = names if first in ruled_nets else names[::-1]
        for place in merge_places(entry["entries"], entry["required"]):
            box = place["box"]
            lines.append(f"{layer:4} {clock_name:28} {other_name:36} at {(box[0] + box[2]) / 2 / scale:9.3f} {(box[1] + box[3]) / 2 / scale:9.3f}"
                         f"  spacing {place['distance'] / scale:.3f} required {entry['required'] / scale:.3f} um")
            by_layer[layer] = by_layer.get(layer, 0) + 1
        pairs.add((first, second))

    rule_text = "; ".join(f"{name}: " + " ".join(f"{layer} {entry['SPACING'] / scale:g}" for layer, entry in rule.items()
                                                   if layer in lef.routing and "SPACING" in entry)
                          for name, rule in layout.rules.items())
    ruled_text = f"{len(ruled_nets)} nets held to a rule ({len(layout.net_rule)} with a rule of their own"
    ruled_text += f", {len(ruled_nets) - len(layout.net_rule)} clock nets without one)" if arguments.clock_nets else ")"
    summary = [f"clock_spacing: {arguments.def_file}",
               f"clock_spacing: rules (um) {rule_text}",
               f"clock_spacing: {ruled_text}, {sum(len(entries) for entries in clock.values())} of their shapes on "
               f"{', '.join(clock)} ({far_tapers} tapered shapes farther than {arguments.pin_reach:g} um from their pins); "
               f"other wiring, special wiring, ports and cell pins checked"]
    layer_text = ", ".join(f"{layer} {count}" for layer, count in by_layer.items()) or "none"
    verdict = (f"clock_spacing: {len(lines)} violations ({layer_text}) between {len(pairs)} pairs of nets"
               if lines else "clock_spacing: 0 violations")
    if arguments.report:
        try:
            with open(arguments.report, "w") as report:
                report.write("\n".join(summary + lines + [verdict]) + "\n")
        except OSError as error:
            fail(str(error))
    print("\n".join(summary + lines + [verdict]))
    if lines:
        print(f"clock_spacing: FAIL {len(lines)} places closer to a clock wire than its rule")
        sys.exit(1)
    print("clock_spacing: pass")


if __name__ == "__main__":
    main()
