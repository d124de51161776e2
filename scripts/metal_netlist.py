#!/usr/bin/env python3
# usage: scripts/metal_netlist.py TABLE BASE_NETLIST OUT_NETLIST

import re
import sys

CELLS = {
    'flop': ('SDFHx1', {'CLK': 'in', 'D': 'in', 'SE': 'in', 'SI': 'in', 'QN': 'out'}),
    'nand': ('NAND2x1', {'A': 'in', 'B': 'in', 'Y': 'out'}),
    'nor': ('NOR2x1', {'A': 'in', 'B': 'in', 'Y': 'out'}),
    'inv': ('INVx2', {'A': 'in', 'Y': 'out'}),
    'aoi22': ('AOI22x1', {'A1': 'in', 'A2': 'in', 'B1': 'in', 'B2': 'in', 'Y': 'out'}),
    'oai21': ('OAI21x1', {'A1': 'in', 'A2': 'in', 'B': 'in', 'Y': 'out'}),
    'xor2': ('XOR2x1', {'A': 'in', 'B': 'in', 'Y': 'out'}),
    'ao22': ('AO22x1', {'A1': 'in', 'A2': 'in', 'B1': 'in', 'B2': 'in', 'Y': 'out'}),
    'buf4': ('BUFx4f', {'A': 'in', 'Y': 'out'}),
    'buf2': ('BUFx2', {'A': 'in', 'Y': 'out'}),
    'tie': ('TIELOx1', {'L': 'out'}),
}
LIBRARY_SUFFIX = '_ASAP7_75t_R'
CLOCKS = ('mc_clk', 'pclk')
SPARE = re.compile(r'spare_(\d+)_(flop[01]|nand[01]|nor[01]|inv[01]|aoi22|oai21|xor2|ao22|buf4|buf2|tie)$')
PLAIN_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_]*$')
PORT_BIT = re.compile(r'([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?$')


class TableError(Exception):
    pass


def fail(message):
    sys.exit('metal_netlist: ' + message)


def spare_cell(instance):
    match = SPARE.match(instance)
    if not match:
        return None
    role = re.sub(r'^(flop|nand|nor|inv)[01]$', r'\1', match.group(2))
    return CELLS[role]


# table

def read_table(path):
    connections = {}
    functions = {}
    with open(path) as table:
        for number, raw in enumerate(table, 1):
            where = f'{path}:{number}'
            words = raw.split('#', 1)[0].split()
            if not words:
                continue

            if words[0] == 'function':
                if len(words) < 4:
                    raise TableError(f'{where}: a function line needs an instance, a cell and a description')
                instance, cell = words[1], words[2]
                found = spare_cell(instance)
                if found is None:
                    raise TableError(f'{where}: unknown spare instance {instance}')
                if cell not in (found[0], found[0] + LIBRARY_SUFFIX):
                    raise TableError(f'{where}: {instance} is a {found[0]}, not {cell}')
                if instance in functions:
                    raise TableError(f'{where}: second function line for {instance}')
                functions[instance] = (where, words[3:])
                continue

            if len(words) != 4:
                raise TableError(f'{where}: expected <spare instance> <pin> <kind> <target>')
            instance, pin, kind, target = words
            found = spare_cell(instance)
            if found is None:
                raise TableError(f'{where}: unknown spare instance {instance}')
            pins = found[1]
            if pin in ('CLK', 'SE', 'SI'):
                raise TableError(f'{where}: {instance}/{pin} stays on the clock tree or the scan chain and is never listed')
            if pin not in pins:
                raise TableError(f'{where}: {found[0]} has no pin {pin}')
            if (instance, pin) in connections:
                raise TableError(f'{where}: {instance}/{pin} is listed twice')
            direction = pins[pin]
            if kind == 'net':
                if not PLAIN_NAME.match(target):
                    raise TableError(f'{where}: net name {target} is not a plain identifier')
            elif kind in ('pin', 'was'):
                if direction == 'out':
                    raise TableError(f'{where}: output {instance}/{pin} would be a second driver of an existing net')
            elif kind == 'port':
                if direction == 'in':
                    raise TableError(f'{where}: port kind on input {instance}/{pin}; a port is driven, never read, by this kind')
            else:
                raise TableError(f'{where}: unknown kind {kind}')
            connections[(instance, pin)] = (where, kind, target)
    return connections, functions


def check_table(connections, functions):
    used = {instance for instance, _ in connections}
    unexplained = sorted(used - set(functions))
    if unexplained:
        raise TableError(f'{unexplained[0]} is connected but has no function line')
    unused = sorted(set(functions) - used)
    if unused:
        raise TableError(f'{functions[unused[0]][0]}: {unused[0]} has a function line but no connection')

    clocks = {}
    for instance in sorted(used):
        if 'flop' not in instance:
            continue
        where, text = functions[instance]
        words = re.findall(r'\w+', ' '.join(text))
        named = [clock for clock in CLOCKS if clock in words]
        if len(named) != 1:
            raise TableError(f'{where}: the function of {instance} must name its clock, one of {", ".join(CLOCKS)}')
        clocks[instance] = named[0]

    drivers = {}
    loads = {}
    moved = {}
    for (instance, pin), (where, kind, target) in connections.items():
        direction = spare_cell(instance)[1][pin]
        if kind == 'net':
            if direction == 'out':
                if target in drivers:
                    raise TableError(f'{where}: net {target} has two drivers, {drivers[target]} and {instance}/{pin}')
                drivers[target] = f'{instance}/{pin}'
            else:
                loads.setdefault(target, []).append((where, f'{instance}/{pin}'))
        elif kind == 'port':
            if target in moved:
                raise TableError(f'{where}: port {target} is driven twice')
            moved[target] = f'{instance}/{pin}'
    for net, users in sorted(loads.items()):
        if net not in drivers:
            raise TableError(f'{users[0][0]}: net {net} has no driver')
    for net, driver in sorted(drivers.items()):
        if net not in loads:
            raise TableError(f'net {net} from {driver} drives nothing')
    for (instance, pin), (where, kind, target) in connections.items():
        if kind == 'was' and target not in moved:
            raise TableError(f'{where}: was {target}, but no line moves port {target}')
    return clocks, drivers, moved


# netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{};:,.=\#])
""", re.X | re.S)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f'netlist: cannot read "{text[position:position + 40]}"')
        kind = match.lastgroup
        if kind not in ('space', 'comment'):
            value = match.group()
            if kind == 'escaped':
                value = value[1:]
            result.append((kind, value, match.start(), match.end()))
        position = match.end()
    return result


class Netlist:

    def __init__(self, path):
        self.text = open(path).read()
        self.items = tokens(self.text)
        self.ports = {}
        self.names = set()
        self.instances = {}
        self.references = []
        self.parse()

    def parse(self):
        items = self.items
        index = 0

        def value(i):
            return items[i][1]

        while value(index) != 'module':
            index += 1
        index += 2
        depth = 0
        while True:
            if value(index) == '(':
                depth += 1
            elif value(index) == ')':
                depth -= 1
                if depth == 0:
                    break
            index += 1
        index += 2

        self.first_statement = None
        while value(index) != 'endmodule':
            head = value(index)
            if head not in ('input', 'output', 'inout', 'wire') and self.first_statement is None:
                self.first_statement = items[index][2]
            if head in ('input', 'output', 'inout', 'wire'):
                index += 1
                width = None
                if value(index) == '[':
                    width = (int(value(index + 1)), int(value(index + 3)))
                    index += 5
                while value(index) != ';':
                    if value(index) != ',':
                        self.names.add(value(index))
                        if head != 'wire':
                            self.ports[value(index)] = (head, width)
                    index += 1
                index += 1
            elif head == 'assign':
                index += 1
                start = index
                while value(index) != ';':
                    index += 1
                self.collect_references(start, index)
                index += 1
            else:
                index = self.parse_instance(index)
        self.end = items[index][2]

    def parse_instance(self, index):
        items = self.items
        cell = items[index][1]
        index += 1
        if items[index][1] == '#':
            depth = 0
            while True:
                index += 1
                if items[index][1] == '(':
                    depth += 1
                elif items[index][1] == ')':
                    depth -= 1
                    if depth == 0:
                        break
            index += 1
        name = items[index][1]
        index += 2
        pins = {}
        while items[index][1] != ')':
            if items[index][1] == ',':
                index += 1
                continue
            pin = items[index + 1][1]
            start = index + 3
            index = start
            depth = 0
            while depth or items[index][1] != ')':
                if items[index][1] in '({':
                    depth += 1
                elif items[index][1] in ')}':
                    depth -= 1
                index += 1
            pins[pin] = self.expression(start, index)
            self.collect_references(start, index)
            index += 1
        self.instances[name] = (cell, pins)
        self.names.add(name)
        return index + 2

    def expression(self, start, stop):
        parts = self.items[start:stop]
        if len(parts) == 1 and parts[0][0] in ('name', 'escaped'):
            return self.net_text(parts[0])
        if len(parts) == 4 and parts[0][0] == 'name' and parts[1][1] == '[' and parts[3][1] == ']':
            return f'{parts[0][1]}[{parts[2][1]}]'
        return None

    @staticmethod
    def net_text(item):
        return '\\' + item[1] + ' ' if item[0] == 'escaped' else item[1]

    # net uses in connections and assigns, kept so that an output port can leave its net
    def collect_references(self, start, stop):
        items = self.items
        index = start
        while index < stop:
            kind, value, begin, end = items[index]
            if kind in ('name', 'escaped'):
                self.names.add(value)
                if kind == 'name' and index + 3 < stop and items[index + 1][1] == '[' and items[index + 3][1] == ']':
                    self.references.append((f'{value}[{items[index + 2][1]}]', begin, items[index + 3][3]))
                    index += 4
                    continue
                self.references.append((value if kind == 'name' else '\\' + value, begin, end))
            index += 1

    def port_bit(self, name, direction):
        match = PORT_BIT.match(name)
        if not match or match.group(1) not in self.ports:
            return None
        kind, width = self.ports[match.group(1)]
        if kind != direction:
            return None
        if match.group(2) is None:
            return name if width is None else None
        if width is None:
            return None
        low, high = sorted(width)
        return name if low <= int(match.group(2)) <= high else None


def was_name(port):
    return 'was_' + re.sub(r'\W', '_', port).strip('_')


def apply(connections, functions, clocks, new_nets, moved, netlist):
    for instance in functions:
        if instance in netlist.instances:
            raise TableError(f'{instance} is already in the base netlist')
    for net, driver in new_nets.items():
        if net in netlist.names:
            raise TableError(f'new net {net} of {driver} already names something in the base netlist')

    renames = {}
    for port in moved:
        if netlist.port_bit(port, 'output') is None:
            raise TableError(f'port {port}, driven by {moved[port]}, is not an output of the base netlist')
        renames[port] = was_name(port)
        if renames[port] in netlist.names:
            raise TableError(f'{renames[port]}, the name for the old net of {port}, is taken')
        bus = PORT_BIT.match(port).group(1)
        if bus != port and any(net == bus for net, _, _ in netlist.references):
            raise TableError(f'{bus} is connected as a whole somewhere, so {port} cannot leave its net alone')

    def resolve(where, kind, target):
        if kind == 'net':
            return target
        if kind == 'was':
            return renames[target]
        if '/' not in target:
            if netlist.port_bit(target, 'input') is None:
                raise TableError(f'{where}: {target} is not an input port of the base netlist')
            return target
        instance, pin = target.rsplit('/', 1)
        if instance not in netlist.instances:
            raise TableError(f'{where}: no instance {instance} in the base netlist')
        cell, pins = netlist.instances[instance]
        if pin not in pins:
            raise TableError(f'{where}: {instance} ({cell}) has no connected pin {pin}')
        if pins[pin] is None:
            raise TableError(f'{where}: {instance}/{pin} is on no single net')
        net = pins[pin]
        return renames.get(net, net)

    wires = ''.join(f'wire {net};\n  ' for net in sorted(new_nets) + sorted(renames.values()))
    lines = []
    for instance in sorted(functions):
        name, pins = spare_cell(instance)
        lines.append(f'  {name}{LIBRARY_SUFFIX} {instance} (')
        ports = []
        for pin, direction in pins.items():
            if (instance, pin) in connections:
                where, kind, target = connections[(instance, pin)]
                ports.append(f'    .{pin}({target if kind == "port" else resolve(where, kind, target)})')
            elif pin == 'CLK':
                ports.append(f'    .CLK({clocks[instance]})')
            elif direction == 'in':
                ports.append(f"    .{pin}(1'b0)")
        lines.append(',\n'.join(ports))
        lines.append('  );')

    text = netlist.text
    declared = netlist.first_statement if netlist.first_statement is not None else netlist.end
    pieces = [text[:declared], wires]
    last = declared
    for net, begin, end in netlist.references:
        if net in renames:
            pieces.append(text[last:begin])
            pieces.append(renames[net])
            last = end
    pieces.append(text[last:netlist.end])
    pieces.append('\n'.join(lines) + '\n')
    pieces.append(text[netlist.end:])
    return ''.join(pieces)


def main():
    if len(sys.argv) != 4:
        fail('usage: metal_netlist.py TABLE BASE_NETLIST OUT_NETLIST')
    table, base, out = sys.argv[1:]
    try:
        connections, functions = read_table(table)
        clocks, new_nets, moved = check_table(connections, functions)
        netlist = Netlist(base)
        result = apply(connections, functions, clocks, new_nets, moved, netlist)
    except TableError as error:
        fail(str(error))
    with open(out, 'w') as output:
        output.write(result)
    print(f'metal_netlist: {len(functions)} spares, {len(new_nets)} new nets, {len(moved)} ports moved, written to {out}')


if __name__ == '__main__':
    main()
