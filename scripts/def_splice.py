#!/usr/bin/env python3
import argparse
import sys

ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def fail(message):
    sys.exit(f"def_splice: {message}")


def lef_layers_and_vias(path):
    routing = []
    vias = {}
    via = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and layer is None and len(words) == 2:
                layer = [words[1], None]
            elif layer is not None and words[0] == "TYPE":
                layer[1] = words[1].rstrip(";")
            elif layer is not None and words[0] == "END" and words[1:] == [layer[0]]:
                if layer[1] == "ROUTING":
                    routing.append(layer[0])
                layer = None
            elif words[0] == "VIA" and layer is None and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via is not None and words[0] == "LAYER":
                vias[via].append(words[1].rstrip(";"))
            elif via is not None and words[0] == "END" and words[1:] == [via]:
                via = None
    return routing, vias


def def_vias(lines):
    """Layers of each via defined in a DEF's VIAS section."""
    vias = {}
    inside = False
    statement = []
    for line in lines:
        words = line.split()
        if not inside:
            inside = bool(words) and words[0] == "VIAS"
            continue
        if words[:2] == ["END", "VIAS"]:
            break
        statement += words
        if words and words[-1] == ";":
            name = statement[1]
            layers = []
            for index, word in enumerate(statement):
                if word == "LAYERS":
                    layers += statement[index + 1:index + 4]
                elif word == "RECT" and statement[index - 1] == "+":
                    layers.append(statement[index + 1])
            vias[name] = layers
            statement = []
    return vias


def net_statements(lines):
    """(first line, last line, tokens) of each statement in the NETS section."""
    start = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            start = number + 1
            break
    if start is None:
        fail("no NETS section")
    statements = {}
    first = None
    tokens = []
    for number in range(start, len(lines)):
        words = lines[number].split()
        if first is None:
            if words[:2] == ["END", "NETS"]:
                return statements, start - 1, number
            if not words:
                continue
            if words[0] != "-":
                fail(f"line {number + 1}: expected a net, found {lines[number].strip()[:60]}")
            first = number
        tokens += words
        if words and words[-1] == ";":
            statements[tokens[1]] = (first, number, tokens)
            first = None
            tokens = []
    fail("NETS section has no end")


def split_statement(tokens):
    """Connections, routing and other attributes of a net statement."""
    body = tokens[2:-1]
    connections = []
    index = 0
    while index < len(body) and body[index] == "(":
        connections.append((body[index + 1], body[index + 2]))
        index += 4
    head = body[:index]
    routing = []
    attributes = []
    in_routing = False
    while index < len(body):
        word = body[index]
        if word == "+":
            in_routing = body[index + 1] in ROUTING_KEYWORDS
        (routing if in_routing else attributes).append(word)
        index += 1
    return head, connections, routing, attributes


def routing_shapes(routing, via_layers, net):
    """Wire length and patch count by layer, and via count by name."""
    wires = {}
    patches = {}
    vias = {}
    layer = None
    point = None
    index = 0
    while index < len(routing):
        word = routing[index]
        if word == "+":
            index += 2
            layer = routing[index]
            point = None
        elif word == "NEW":
            index += 1
            layer = routing[index]
            point = None
        elif word == "TAPER":
            pass
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 1
        elif word == "(":
            end = routing.index(")", index)
            values = routing[index + 1:end]
            x = point[0] if values[0] == "*" and point else values[0]
            y = point[1] if values[1] == "*" and point else values[1]
            if point is not None:
                length = abs(int(x) - int(point[0])) + abs(int(y) - int(point[1]))
                wires[layer] = wires.get(layer, 0) + length
            point = (x, y)
            index = end
        elif word == "RECT":
            patches[layer] = patches.get(layer, 0) + 1
            index = routing.index(")", index)
        elif word == "VIRTUAL":
            index = routing.index(")", index)
            point = None
        else:
            if word not in via_layers:
                fail(f"net {net}: unknown via or keyword {word}")
            vias[word] = vias.get(word, 0) + 1
            metals = [name for name in via_layers[word] if name != layer and not name.startswith("V")]
            if metals:
                layer = metals[-1]
        index += 1
    return wires, patches, vias


def layer_range(text, routing_layers):
    if "-" in text:
        low, high = text.split("-")
        if low not in routing_layers or high not in routing_layers:
            fail(f"unknown layer range {text}")
        return routing_layers[routing_layers.index(low):routing_layers.index(high) + 1]
    names = text.split(",")
    for name in names:
        if name not in routing_layers:
            fail(f"unknown layer {name}")
    return names


def main():
    parser = argparse.ArgumentParser(description="splice the changed nets' routing from a scratch session's DEF into the patched DEF")
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("output")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layers", default="M2-M5")
    parser.add_argument("--branches", help="lines of a branch net of the routed DEF and the net it joins")
    parser.add_argument("--held", action="store_true",
                        help="every other regular net of the routed DEF must be as in the patched DEF")
    arguments = parser.parse_args()

    try:
        routing_layers, via_layers = lef_layers_and_vias(arguments.lef)
        with open(arguments.patched) as source:
            patched = source.read().split("\n")
        with open(arguments.routed) as source:
            routed = source.read().split("\n")
        with open(arguments.changed) as source:
            changed = [line.strip() for line in source if line.strip()]
        branches = {}
        if arguments.branches:
            with open(arguments.branches) as source:
                for line in source:
                    words = line.split()
                    if len(words) == 2:
                        branches[words[1]] = words[0]
                    elif words:
                        fail(f"{arguments.branches}: expected a branch net and the net it joins, found {line.strip()}")
    except (OSError, UnicodeDecodeError) as error:
        fail(str(error))
    if not routing_layers:
        fail(f"no routing layers in {arguments.lef}")
    units = [line.split()[3] for line in patched[:50] if line.startswith("UNITS DISTANCE MICRONS")]
    if not units:
        fail(f"{arguments.patched} is not a DEF file")
    units = float(units[0])
    if not changed and not branches:
        fail(f"no nets in {arguments.changed}")
    allowed = layer_range(arguments.layers, routing_layers)
    lowest = routing_layers.index(allowed[0])
    landing = routing_layers[lowest - 1] if lowest > 0 else None

    patched_vias = dict(via_layers)
    patched_vias.update(def_vias(patched))
    routed_vias = dict(via_layers)
    routed_vias.update(def_vias(routed))
    patched_nets, _, _ = net_statements(patched)
    routed_nets, _, _ = net_statements(routed)

    # nets that the router was to leave alone, where the scratch session kept them regular
    if arguments.held:
        skipped = set(changed) | set(branches) | set(branches.values())
        moved = [net for net, (_, _, tokens) in patched_nets.items()
                 if net not in skipped and (net not in routed_nets or routed_nets[net][2] != tokens)]
        if moved:
            fail(f"the router changed {len(moved)} held nets: {' '.join(moved[:10])}")
        extra = set(routed_nets) - set(patched_nets) - set(branches.values())
        if extra:
            fail(f"{arguments.routed} has nets that {arguments.patched} lacks: {' '.join(sorted(extra)[:10])}")

    replacements = {}
    old_total = {}
    new_total = {}
    for net in changed + list(branches):
        # a branch adds its wiring to the net's own; any other net is routed afresh
        routed_name = branches.get(net, net)
        if net not in patched_nets:
            fail(f"changed net {net} is not in {arguments.patched}")
        if routed_name not in routed_nets:
            fail(f"changed net {routed_name} is not among the regular nets of {arguments.routed}")
        first, last, old_tokens = patched_nets[net]
        head, old_connections, old_routing, attributes = split_statement(old_tokens)
        _, new_connections, new_routing, _ = split_statement(routed_nets[routed_name][2])
        if net in branches:
            if not set(new_connections) <= set(old_connections):
                fail(f"branch {routed_name} reaches pins that {net} does not have")
        elif sorted(old_connections) != sorted(new_connections):
            fail(f"net {net} has other connections in {arguments.routed}")
        if len(new_connections) > 1 and not new_routing:
            fail(f"net {routed_name} is not routed in {arguments.routed}")

        # the layer below the range only takes the landing of vias onto cell pins
        wires, patches, vias = routing_shapes(new_routing, routed_vias, net)
        for layer in [name for name, length in wires.items() if length] + list(patches):
            if layer not in allowed:
                fail(f"net {routed_name} has wire on {layer}, outside {arguments.layers}")
        for via in vias:
            metals = [name for name in routed_vias[via] if name in routing_layers]
            if any(name not in allowed and name != landing for name in metals):
                fail(f"net {routed_name} has via {via} outside {arguments.layers}")
            if via not in patched_vias:
                fail(f"net {routed_name} uses via {via}, which {arguments.patched} does not define")
        old_wires, _, old_vias = routing_shapes(old_routing, patched_vias, net)
        if net in branches:
            old_wires, old_vias = {}, {}
            if old_routing and new_routing:
                new_routing = old_routing + ["NEW"] + new_routing[2:]
            elif old_routing:
                new_routing = old_routing
        for totals, figures in ((old_total, old_wires), (new_total, wires)):
            for layer, length in figures.items():
                totals[layer] = totals.get(layer, 0) + length
        for totals, figures in ((old_total, old_vias), (new_total, vias)):
            for via, count in figures.items():
                totals[via] = totals.get(via, 0) + count

        text = ["    - " + " ".join([net] + head + attributes)]
        line = []
        for word in new_routing:
            if word in ("+", "NEW") and line and line[-1] != "+":
                text.append("      " + " ".join(line))
                line = []
            line.append(word)
        if line:
            text.append("      " + " ".join(line))
        text[-1] += " ;"
        replacements[first] = (last, text)

    with open(arguments.output, "w") as output:
        number = 0
        while number < len(patched):
            if number in replacements:
                last, text = replacements[number]
                output.write("\n".join(text) + "\n")
                number = last + 1
                continue
            output.write(patched[number] + ("\n" if number < len(patched) - 1 else ""))
            number += 1

    print(f"def_splice: {len(changed)} nets rerouted and {len(branches)} joined by a branch in {arguments.output}")
    print(f"{'layer or via':14} {'before':>10} {'after':>10}  (wire in um, vias by count)")
    for key in sorted(set(old_total) | set(new_total)):
        unit = units if key in routing_layers else 1
        before = old_total.get(key, 0) / unit
        after = new_total.get(key, 0) / unit
        print(f"{key:14} {before:10g} {after:10g}")


if __name__ == "__main__":
    main()
