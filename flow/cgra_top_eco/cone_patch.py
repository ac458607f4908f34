#!/usr/bin/env python3
# Functional patch of the array top

import argparse
import fnmatch
import gzip
import random
import re
import sys

sys.setrecursionlimit(100000)

GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False

    # Bits of a bus pin take the bus's direction
    def is_output(self, pin):
        return pin in self.outputs or re.sub(r'\[\d+\]$', '', pin) in self.outputs

    def is_input(self, pin):
        return pin in self.inputs or re.sub(r'\[\d+\]$', '', pin) in self.inputs


# Read cell names, pin directions, output functions and the sequential cells from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as file:
            text = file.read()
        stack = []
        cell = None
        pin = None
        position = 0
        while True:
            group = GROUP.search(text, position)
            close = text.find('}', position)
            if close < 0 and group is None:
                break
            if group is not None and (close < 0 or group.start() < close):
                body_start = group.end()
                kind, argument = group.group(1), group.group(2).strip().strip('"')
                # Read the attributes between the last event and this group
                scan_attributes(text[position:group.start()], stack, cell, pin)
                stack.append(kind)
                if kind == 'cell':
                    cell = Cell(argument)
                    cells[argument] = cell
                elif kind in ('pin', 'bus') and cell is not None and len(stack) == 3:
                    pin = {'name': argument}
                elif kind in ('ff', 'latch', 'statetable') and cell is not None:
                    cell.sequential = True
                position = body_start
            else:
                scan_attributes(text[position:close], stack, cell, pin)
                kind = stack.pop() if stack else None
                if kind in ('pin', 'bus') and cell is not None and pin is not None and len(stack) == 2:
                    finish_pin(cell, pin)
                    pin = None
                elif kind == 'cell':
                    cell = None
                position = close + 1
    return cells


def scan_attributes(text, stack, cell, pin):
    if pin is None or not stack or stack[-1] not in ('pin', 'bus'):
        return
    for match in ATTRIBUTE.finditer(text):
        pin[match.group(1)] = match.group(2).strip().strip('"')


def finish_pin(cell, pin):
    direction = pin.get('direction')
    if direction == 'input':
        cell.inputs.append(pin['name'])
        if pin.get('clock') == 'true':
            cell.clocks.add(pin['name'])
    elif direction == 'output':
        cell.outputs[pin['name']] = pin.get('function')


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.read(path)

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def read(self, path):
        with open(path) as file:
            text = file.read()
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        body = text[text.index(');', text.index('module')) + 2:]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement or statement == 'endmodule':
                continue
            words = statement.split(None, 1)
            if words[0] in ('input', 'output', 'inout', 'wire'):
                self.declare(words[0], words[1])
            elif words[0] == 'assign':
                left, right = [normal(part) for part in words[1].split('=', 1)]
                self.alias[left] = right
            else:
                self.instance(statement)

    def declare(self, kind, text):
        bits = None
        match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', text, re.S)
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            bits = range(min(high, low), max(high, low) + 1)
            text = match.group(3)
        for name in text.split(','):
            name = normal(name)
            names = [f'{name}[{bit}]' for bit in bits] if bits is not None else [name]
            if kind == 'input':
                self.inputs.update(names)
            elif kind == 'output':
                self.outputs.update(names)

    def instance(self, statement):
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise ValueError(f'{self.path}: cannot read "{statement[:80]}"')
        master, name, connections = match.group(1), normal(match.group(2)), match.group(3)
        pins = {}
        for pin, nets in re.findall(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|(?:\\\S+\s*(?:\[\d+\])?)|[^(){}]*?)\s*\)', connections):
            nets = nets.strip()
            if nets.startswith('{'):
                bits = [normal(net) for net in re.findall(r'\\\S+\s*(?:\[\d+\])?|[^\s,{}]+', nets)]
                for index, net in enumerate(bits):
                    pins[f'{pin}[{len(bits) - 1 - index}]'] = net
            elif re.fullmatch(r'\\?\S+\s*\[\d+:\d+\]', nets):
                base, high, low = re.fullmatch(r'\\?(\S+?)\s*\[(\d+):(\d+)\]', nets).groups()
                for index, bit in enumerate(range(int(high), int(low) - 1, -1) if int(high) >= int(low)
                                            else range(int(high), int(low) + 1)):
                    pins[f'{pin}[{abs(int(high) - int(low)) - index}]'] = f'{base}[{bit}]'
            elif nets:
                pins[pin] = normal(nets)
        self.instances[name] = (master, pins)

    def connect(self, cells):
        self.drivers = {}
        self.loads = {}
        for name in sorted(self.instances):
            master, pins = self.instances[name]
            cell = cells[master]
            for pin, net in pins.items():
                net = self.canonical(net)
                pins[pin] = net
                if cell.is_output(pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.drivers[port] = ('PORT', port)
        for port in self.outputs:
            self.loads.setdefault(self.canonical(port), []).append(('PORT', port))


# Registers, clock gates and macros end the cones
def is_leaf(cell):
    return cell.sequential or any(function is None for function in cell.outputs.values())


def normal(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return re.sub(r'\s+', '', name)


# Simulation signatures of nets, shared between netlists
# Every cone end (register, clock gate, macro output, input port) takes the same random words in each
# netlist, so nets of equal function get equal signatures whatever their structure. Parts of the words
# are biased towards 0 or 1, so that wide decodes and their complements are exercised too.
class Signatures:
    BIASES = [(1, 1), (2, 0), (2, 1), (4, 0), (4, 1), (6, 0), (6, 1), (1, 1)]
    WIDTH = 256

    def __init__(self, cells):
        self.cells = cells
        self.functions = {}
        self.leaves = {}
        self.bits = self.WIDTH * len(self.BIASES)
        self.mask = (1 << self.bits) - 1

    def leaf(self, key):
        if key not in self.leaves:
            generator = random.Random(repr(key))
            value = 0
            for index, (count, ones) in enumerate(self.BIASES):
                words = [generator.getrandbits(self.WIDTH) for _ in range(count)]
                part = words[0]
                for word in words[1:]:
                    part = (part | word) if ones else (part & word)
                value |= part << (index * self.WIDTH)
            self.leaves[key] = value
        return self.leaves[key]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            text = cell.outputs[pin]
            inputs = [name for name in cell.inputs if re.search(r'\b' + name + r'\b', text)]
            expression = text.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ')
            expression = re.sub(r"([A-Za-z_]\w*)'", r'(~\1)', expression)
            self.functions[key] = (inputs, compile(expression.strip(), master, 'eval'))
        return self.functions[key]

    def gate(self, master, pin, values):
        inputs, code = self.function(master, pin)
        return eval(code, {'__builtins__': {}}, dict(zip(inputs, values))) & self.mask


def sign_netlist(netlist, signatures, cells):
    memo = {}

    def net_signature(net):
        if net in memo:
            return memo[net]
        driver = netlist.drivers.get(net)
        if driver is None:
            value = signatures.leaf(('UNDRIVEN', net))
        elif driver[0] == 'PORT':
            value = signatures.leaf(('PORT', driver[1]))
        else:
            name, pin = driver
            master, pins = netlist.instances[name]
            cell = cells[master]
            if is_leaf(cell):
                value = signatures.leaf(('LEAF', name, pin))
            else:
                inputs, _ = signatures.function(master, pin)
                value = signatures.gate(master, pin, [net_signature(pins[input]) for input in inputs])
        memo[net] = value
        return value

    return net_signature


# Endpoints: the inputs of registers, clock gates and macros, and the output ports
def endpoints(netlist, cells):
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if not is_leaf(cell):
            continue
        for pin, net in pins.items():
            if cell.is_input(pin) and pin not in cell.clocks:
                points[(name, pin)] = net
    for port in netlist.outputs:
        points[('PORT', port)] = netlist.canonical(port)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--start', required=True, help='netlist of the database that the patch applies to')
    parser.add_argument('--before', required=True, help='synthesized netlist of the frozen RTL')
    parser.add_argument('--after', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--ignore', nargs='*', default=[], help='endpoints (PORT/NAME or INSTANCE/PIN) that scan insertion drives')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    print('cone_patch: reading Liberty')
    cells = read_liberty(args.liberty)
    netlists = {}
    for role, path in (('start', args.start), ('before', args.before), ('after', args.after)):
        print(f'cone_patch: reading {path}')
        netlist = Netlist(path)
        unknown = sorted({master for master, _ in netlist.instances.values() if master not in cells})
        if unknown:
            sys.exit(f'cone_patch: FAIL {path} has cells without Liberty: {unknown[:5]}')
        netlist.connect(cells)
        netlists[role] = netlist

    # Pair the registers that synthesis left unnamed
    # Their numbers shift with the change. A register whose input net has a name is paired by that
    # name, and the rest keep their order, so the n-th of one synthesis is the n-th of the other. A
    # wrong pair shows as a changed endpoint below.
    def unnamed(netlist):
        names = [name for name, (master, _) in netlist.instances.items()
                 if re.fullmatch(r'_\d+_', name) and is_leaf(cells[master])]
        return sorted(names, key=lambda name: int(name.strip('_')))

    def input_name(netlist, name):
        net = netlist.instances[name][1].get('D', '')
        return None if re.fullmatch(r'_\d+_', net) else net

    before_names = unnamed(netlists['before'])
    after_names = unnamed(netlists['after'])
    if len(before_names) != len(after_names):
        sys.exit(f'cone_patch: FAIL {len(before_names)} unnamed registers before the change, {len(after_names)} after')
    after = netlists['after']
    renamed = {}
    by_input = {input_name(netlists['before'], name): name for name in before_names}
    for name in after_names:
        key = input_name(after, name)
        if key is not None and key in by_input:
            renamed[name] = by_input.pop(key)
    rest_before = [name for name in before_names if name not in renamed.values()]
    rest_after = [name for name in after_names if name not in renamed]
    renamed.update(zip(rest_after, rest_before))
    print(f'cone_patch: {len(renamed)} unnamed registers paired, {len(renamed) - len(rest_after)} by their input net')
    taken = set(renamed.values())
    for name in after.instances:
        if name not in renamed and name in taken:
            renamed[name] = f'{name}gate'
    after.instances = {renamed.get(name, name): value for name, value in after.instances.items()}
    after.connect(cells)

    signatures = Signatures(cells)
    hashes = {role: sign_netlist(netlist, signatures, cells) for role, netlist in netlists.items()}
    points = {role: endpoints(netlist, cells) for role, netlist in netlists.items()}

    # Endpoints whose function the RTL change moved
    def differences(first, second):
        found = []
        missing = []
        for point, net in sorted(points[second].items()):
            if any(fnmatch.fnmatchcase(f'{point[0]}/{point[1]}', pattern) for pattern in args.ignore):
                continue
            if point not in points[first]:
                missing.append(point)
                continue
            if hashes[first](points[first][point]) != hashes[second](net):
                found.append(point)
        return found, missing

    changed, missing = differences('before', 'after')
    if missing:
        sys.exit(f'cone_patch: FAIL endpoints of the patched synthesis missing before it: {missing[:5]}')
    layout_changed, layout_missing = differences('start', 'after')
    if layout_missing:
        sys.exit(f'cone_patch: FAIL endpoints of the patched synthesis missing in the database: {layout_missing[:5]}')
    unexplained = sorted(set(layout_changed) - set(changed))
    print(f'cone_patch: {len(changed)} endpoints change between the two syntheses: '
          + ', '.join(f'{a}/{b}' for a, b in changed))
    if unexplained:
        sys.exit('cone_patch: FAIL endpoints differ between the database and the patched synthesis that the '
                 'RTL change does not explain: ' + ', '.join(f'{a}/{b}' for a, b in unexplained[:8]))
    if not changed:
        sys.exit('cone_patch: FAIL the two syntheses have the same function at every endpoint')

    # Copy the new cones from the patched synthesis, down to the registers, macros and ports
    # The cone ends keep their names in the database. No gate of the database is shared with the new
    # cones, so nothing else changes function.
    start = netlists['start']
    after = netlists['after']
    new_cells = []
    new_nets = {}

    def build(net):
        if net in new_nets:
            return ('new', new_nets[net])
        driver = after.drivers.get(net)
        if driver is None:
            sys.exit(f'cone_patch: FAIL net {net} of the patched synthesis has no driver')
        if driver[0] == 'PORT':
            return ('port', driver[1])
        if is_leaf(cells[after.instances[driver[0]][0]]):
            if driver[0] not in start.instances:
                sys.exit(f'cone_patch: FAIL cone end {driver[0]} of the patched synthesis is not in the database')
            return ('pin', driver)
        name, pin = driver
        master, pins = after.instances[name]
        cell = cells[master]

        # Pass through the buffers that synthesis put on shared nets
        inputs, _ = signatures.function(master, pin)
        if len(inputs) == 1 and cell.outputs[pin].strip('() ') == inputs[0]:
            return build(pins[inputs[0]])
        new_name = f'eco_net_{len(new_nets) + 1}'
        new_nets[net] = new_name
        connections = {pin: ('new', new_name)}
        for other_pin in cell.outputs:
            if other_pin != pin and other_pin in pins:
                sys.exit(f'cone_patch: FAIL {name} drives two outputs of the cone')
        index = len(new_cells)
        new_cells.append(None)
        for input_pin in cell.inputs:
            if input_pin in pins:
                connections[input_pin] = build(pins[input_pin])
        new_cells[index] = (f'eco_cell_{index + 1}', master, connections, name)
        return ('new', new_name)

    reconnections = []
    for point in changed:
        if point[0] == 'PORT':
            sys.exit(f'cone_patch: FAIL the change reaches output port {point[1]}')
        reconnections.append((point, build(points['after'][point])))

    # Sweep the database cells that only the old cones used
    loads = {net: list(items) for net, items in start.loads.items()}
    removed = []
    queue = []
    for (name, pin), _ in reconnections:
        net = start.instances[name][1][pin]
        loads[net].remove((name, pin))
        queue.append(net)
    while queue:
        net = queue.pop()
        if loads.get(net):
            continue
        driver = start.drivers.get(net)
        if driver is None or driver[0] == 'PORT':
            continue
        name, pin = driver
        master, pins = start.instances[name]
        cell = cells[master]
        if is_leaf(cell) or name in removed:
            continue
        if any(loads.get(pins[other]) for other in cell.outputs if other in pins):
            continue
        removed.append(name)
        for input_pin in cell.inputs:
            if input_pin in pins:
                loads[pins[input_pin]].remove((name, input_pin))
                queue.append(pins[input_pin])

    write_tcl(args.tcl, start, new_cells, reconnections, removed, args)
    write_report(args.report, changed, new_cells, reconnections, removed, start, args)
    print(f'cone_patch: {len(new_cells)} cells to add, {len(removed)} to remove, '
          f'{len(reconnections)} register inputs to reconnect')


def write_tcl(path, start, new_cells, reconnections, removed, args):
    lines = [
        '# Functional patch of the array top',
        f'# Generated by flow/cgra_top_eco/cone_patch.py from {args.after}, for the database whose netlist is',
        f'# {args.start}. Do not edit.',
        '',
        'set eco_block [ord::get_db_block]',
        'set eco_db [ord::get_db]',
        'set eco_cells {}',
        'set eco_touched {}',
        '',
        '# Find an instance by its netlist name, whose brackets the database keeps escaped',
        'proc eco_inst {name} {',
        '    set inst [$::eco_block findInst [string map {[ \\\\[ ] \\\\]} $name]]',
        '    if {$inst eq "NULL"} {',
        '        error "ECO: no instance $name in the database"',
        '    }',
        '    return $inst',
        '}',
        '',
        '# Find the net of an input port, with or without escaped brackets',
        'proc eco_port_net {name} {',
        '    foreach candidate [list $name [string map {[ \\\\[ ] \\\\]} $name]] {',
        '        set bterm [$::eco_block findBTerm $candidate]',
        '        if {$bterm ne "NULL"} {',
        '            return [$bterm getNet]',
        '        }',
        '    }',
        '    error "ECO: no port $name in the database"',
        '}',
        '',
        '# Find the database net of a cone end, connecting a free output to a net of its own',
        'proc eco_end_net {inst_name pin_name} {',
        '    set iterm [[eco_inst $inst_name] findITerm $pin_name]',
        '    if {[$iterm getNet] eq "NULL"} {',
        '        $iterm connect [odb::dbNet_create $::eco_block eco_end_[incr ::eco_ends]]',
        '    }',
        '    return [$iterm getNet]',
        '}',
        'set eco_ends 0',
        '',
    ]
    used = set()
    for _, _, connections, _ in new_cells:
        used.update(connection for connection in connections.values() if connection[0] != 'new')
    used.update(connection for _, connection in reconnections if connection[0] != 'new')
    variables = {}
    for index, connection in enumerate(sorted(used)):
        variable = f'end_{index + 1}'
        variables[connection] = f'${variable}'
        if connection[0] == 'port':
            lines.append(f'set {variable} [eco_port_net {{{connection[1]}}}]')
        else:
            lines.append(f'set {variable} [eco_end_net {{{connection[1][0]}}} {connection[1][1]}]')
    lines += ['', '# Create the new cells and their nets']
    for name, master, connections, source in new_cells:
        for kind, net in connections.values():
            if kind == 'new' and ('new', net) not in variables:
                variables[('new', net)] = f'${net}'
                lines.append(f'set {net} [odb::dbNet_create $eco_block {net}]')
        lines.append(f'set inst [odb::dbInst_create $eco_block [$eco_db findMaster {master}] {name}]')
        lines.append('lappend eco_cells $inst')
        for pin, connection in connections.items():
            lines.append(f'[$inst findITerm {pin}] connect {variables[connection]}')
    lines += ['', '# Move the changed register inputs to the new cones']
    for (name, pin), connection in reconnections:
        lines.append(f'set iterm [[eco_inst {{{name}}}] findITerm {pin}]')
        lines.append('lappend eco_touched [$iterm getNet]')
        lines.append('$iterm disconnect')
        lines.append(f'$iterm connect {variables[connection]}')
    lines += ['', '# Remove the cells that only the old cones used']
    for name in removed:
        lines.append(f'set inst [eco_inst {{{name}}}]')
        lines.append('foreach iterm [$inst getITerms] {')
        lines.append('    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {')
        lines.append('        lappend eco_touched [$iterm getNet]')
        lines.append('    }')
        lines.append('}')
        lines.append('odb::dbInst_destroy $inst')
    open(path, 'w').write('\n'.join(lines) + '\n')


def write_report(path, changed, new_cells, reconnections, removed, start, args):
    lines = ['Functional patch, generated by flow/cgra_top_eco/cone_patch.py', '',
             f'start database netlist: {args.start}',
             f'frozen synthesis:       {args.before}',
             f'patched synthesis:      {args.after}', '',
             f'endpoints whose function changed: {len(changed)}']
    lines += [f'  {name}/{pin}' for name, pin in changed]
    lines += ['', f'cells added: {len(new_cells)}']
    lines += [f'  {name} {master} (patched synthesis {source})' for name, master, _, source in new_cells]
    lines += ['', f'cells removed: {len(removed)}']
    lines += [f'  {name} {start.instances[name][0]}' for name in removed]
    open(path, 'w').write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
