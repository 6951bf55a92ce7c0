#!/usr/bin/env python3
"""Register-by-register comparison of a frozen netlist with a new synthesis, and the ECO patch.

Both netlists are simulated on the same random values of their registers, input ports and
black-box outputs, 8192 patterns at once. A register whose next state (or an output port or
black-box input whose value) differs is changed. The fan-in cone of each changed or new
register is copied from the new synthesis, cut at every net whose patterns equal those of a net
of the frozen netlist (or their complement, through a new inverter), so the patch reuses the
frozen logic wherever the new synthesis has the same function. The patterns prove nothing;
sign-off's equivalence check does.
"""

import argparse
import glob
import gzip
import random
import re
import sys

# Patterns come in segments, each with its own chance of a 1 for every random value, so that
# conditions on many bits (an address decode, a full strobe) are met in some of them.
SEGMENT = 2048
SEGMENTS = 16
WIDTH = SEGMENT * SEGMENTS
MASK = (1 << WIDTH) - 1
# a net that is 1 (or 0) in fewer patterns than this is never a cut point
RARE = 64


# liberty functions
def tokens(text):
    return re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[!*+^()]', text)


def compile_function(text):
    if text.strip() in ('0', '1'):
        value = MASK if text.strip() == '1' else 0
        return lambda v: value
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == '!':
            return f'(MASK ^ {primary()})'
        if item == '(':
            inner = disjunction()
            if take() != ')':
                raise ValueError(text)
            return f'({inner})'
        return f'v[{item!r}]'

    def conjunction():
        terms = [primary()]
        while peek() in ('*', '(', '!') or (peek() and re.match(r'[A-Za-z_]', peek())):
            if peek() == '*':
                take()
            terms.append(primary())
        return ' & '.join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == '^':
            take()
            terms.append(conjunction())
        return ' ^ '.join(f'({term})' for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() == '+':
            take()
            terms.append(exclusive())
        return ' | '.join(f'({term})' for term in terms)

    expression = disjunction()
    if position != len(items):
        raise ValueError(text)
    return eval(f'lambda v: {expression}', {'MASK': MASK})


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for block in re.split(r'\n\s*cell\s*\(', text)[1:]:
            name = block.split(')', 1)[0].strip().strip('"')
            if name not in wanted or name in cells:
                continue
            pins = {}
            for pin, body in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', block, re.S):
                direction = re.search(r'direction\s*:\s*"?(\w+)', body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', body)
                pins[pin] = (direction.group(1) if direction else None, function.group(1) if function else None)
            cells[name] = pins
    return cells


# netlists
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index('module '):text.index('endmodule')]
        header, rest = body.split(');', 1)
        self.inputs, self.outputs = [], []
        for direction, width, names in re.findall(r'\n\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', rest):
            for name in names.split(','):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(':'))
                    bits = [f'{name}[{index}]' for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if direction == 'input' else self.outputs).extend(bits)
        self.cells = {}
        for master, name, connections in re.findall(
                r'\n\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\);', rest, re.S):
            pins = {}
            for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', connections):
                net = net.strip()
                if net.startswith('{'):
                    bits = [clean(bit) for bit in net.strip('{}').split(',')]
                    for position, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - position}]'] = bit
                else:
                    pins[pin] = clean(net)
            self.cells[clean(name)] = (master, pins)


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def constant(net):
    if re.fullmatch(r"1'b0|1'h0|0", net):
        return 0
    if re.fullmatch(r"1'b1|1'h1|1", net):
        return MASK
    return None


SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DHL|DLL)')


class Simulation:
    """Patterns of every net of one netlist, from the shared random values."""

    def __init__(self, netlist, library, values, names):
        self.netlist = netlist
        self.library = library
        self.values = values
        self.names = names
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        # a pin of a macro or black box whose net nothing else drives is its output
        inputs = set(netlist.inputs)
        for name, (master, pins) in netlist.cells.items():
            if master not in library:
                for pin, net in pins.items():
                    if net not in self.driver and net not in inputs and constant(net) is None:
                        self.driver[net] = (name, pin)
        self.patterns = {}

    def is_output(self, master, pin):
        if master in self.library:
            return self.library[master].get(pin, (None,))[0] == 'output'
        return None

    def drives(self, name, pin):
        net = self.netlist.cells[name][1][pin]
        return self.driver.get(net) == (name, pin)

    def boundary(self, key):
        if key not in self.values:
            value = 0
            for segment in range(SEGMENTS):
                depth = random.choice((1, 2, 3, 4)) if segment else 1
                bits = random.getrandbits(SEGMENT)
                for _ in range(depth - 1):
                    bits = bits & random.getrandbits(SEGMENT) if segment % 2 else bits | random.getrandbits(SEGMENT)
                value |= bits << (segment * SEGMENT)
            self.values[key] = value
        return self.values[key]

    def net(self, net):
        known = constant(net)
        if known is not None:
            return known
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.patterns:
                stack.pop()
                continue
            if current not in self.driver:
                self.patterns[current] = self.boundary(('port', current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.cells[name]
            if SEQUENTIAL.match(master) or master not in self.library:
                self.patterns[current] = self.boundary(('cell', self.names.get(name, name), pin))
                stack.pop()
                continue
            missing = [other for input_pin, other in pins.items()
                       if not self.is_output(master, input_pin) and constant(other) is None
                       and other not in self.patterns]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input_pin: (constant(other) if constant(other) is not None else self.patterns[other])
                      for input_pin, other in pins.items() if not self.is_output(master, input_pin)}
            function = self.library[master][pin][1]
            self.patterns[current] = FUNCTIONS[master, pin](inputs) if function else self.boundary(('cell', name, pin))
            stack.pop()
        return self.patterns[net]

    def next_state(self, name):
        master, pins = self.netlist.cells[name]
        data = self.net(pins['D'])
        if 'SE' in pins:
            enable = self.net(pins['SE'])
            data = (enable & self.net(pins['SI'])) | ((MASK ^ enable) & data)
        return data


FUNCTIONS = {}


def local_identity(master, pin, inputs, gated, kind):
    """Whether f(.., x AND m, ..) (kind and) or f(.., x OR NOT m, ..) (kind or) equals f AND m."""
    function = FUNCTIONS[master, pin]
    for values in range(1 << (len(inputs) + 1)):
        gate = (values >> len(inputs)) & 1
        plain = {name: MASK if (values >> index) & 1 else 0 for index, name in enumerate(inputs)}
        trial = dict(plain)
        if kind == 'and':
            trial[gated] = plain[gated] if gate else 0
        else:
            trial[gated] = plain[gated] if gate else MASK
        expected = function(plain) if gate else 0
        if function(trial) != expected:
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--frozen', required=True, help='final netlist of the frozen database')
    parser.add_argument('--frozen-synth', required=True, help='synthesis of the frozen RTL')
    parser.add_argument('--new', required=True, help='synthesis of the changed RTL')
    parser.add_argument('--liberty', required=True, help='Liberty folder of the kit')
    parser.add_argument('--corner', default='SS')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--report', required=True)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    frozen = Netlist(arguments.frozen)
    frozen_synth = Netlist(arguments.frozen_synth)
    new = Netlist(arguments.new)
    masters = {master for netlist in (frozen, new) for master, pins in netlist.cells.values()}
    libraries = [path for path in glob.glob(f'{arguments.liberty}/asap7sc7p5t_*_{arguments.corner}_nldm_*.lib*')
                 if '_nldm_250407' not in path and 'FAKE' not in path]
    library = read_liberty(libraries, masters)
    for master, pins in library.items():
        for pin, (direction, function) in pins.items():
            if direction == 'output' and function:
                FUNCTIONS[master, pin] = compile_function(function)

    # registers without a name of their own are matched in the order of their numbers
    def unnamed(netlist):
        names = [name for name, (master, pins) in netlist.cells.items()
                 if master.startswith('DFF') and re.fullmatch(r'_\d+_', name)]
        return sorted(names, key=lambda name: int(name.strip('_')))

    # Registers without a name of their own are matched by their next state, with those not yet
    # matched held at 0 and then at 1 in both netlists, until no new pair is found.
    frozen_unnamed = [name for name in unnamed(frozen_synth) if name in frozen.cells]
    new_unnamed = unnamed(new)
    new_names = {}
    held = ('held',)

    def runs(level):
        values = {('port', arguments.scan_enable): 0, ('cell', held, 'QN'): level}
        left = {name: held for name in frozen_unnamed if name not in new_names.values()}
        waiting = {name: held for name in new_unnamed if name not in new_names}
        return (Simulation(frozen, library, values, left),
                Simulation(new, library, values, {**waiting, **new_names}))

    while True:
        left = [name for name in frozen_unnamed if name not in new_names.values()]
        waiting = [name for name in new_unnamed if name not in new_names]
        if not waiting:
            break
        low, high = runs(0), runs(MASK)
        states = {}
        for name in left:
            states.setdefault((low[0].next_state(name), high[0].next_state(name)), []).append(name)
        found = 0
        for name in waiting:
            candidates = states.get((low[1].next_state(name), high[1].next_state(name)), [])
            if len(candidates) == 1:
                new_names[name] = candidates[0]
                found += 1
        if not found:
            sys.exit(f'eco compare: {len(waiting)} registers without a name match none of the frozen netlist: '
                     + ' '.join(waiting))
    print(f'eco compare: {len(new_names)} registers without a name matched by their next state')
    values = {('port', arguments.scan_enable): 0}
    frozen_run = Simulation(frozen, library, values, {})
    new_run = Simulation(new, library, values, new_names)

    def registers(netlist):
        return {name for name, (master, pins) in netlist.cells.items() if re.match(r'^(DFF|SDF)', master)}

    frozen_registers = registers(frozen)
    new_registers = {new_names.get(name, name): name for name in registers(new)}
    added = sorted(name for name in new_registers if name not in frozen_registers)
    removed = sorted(name for name in frozen_registers if name not in new_registers)
    changed, same = [], 0
    for name, new_name in sorted(new_registers.items()):
        if name in added:
            continue
        if frozen_run.next_state(name) != new_run.next_state(new_name):
            changed.append(name)
        else:
            same += 1

    # output ports, and the inputs of black boxes and macros
    points = []
    for port in new.outputs:
        if port in frozen.outputs and not port.startswith('scan_out') and frozen_run.net(port) != new_run.net(port):
            points.append(('port', port))
    for name, (master, pins) in new.cells.items():
        if master in library:
            continue
        if name not in frozen.cells:
            sys.exit(f'eco compare: black box {name} is not in the frozen netlist')
        frozen_pins = frozen.cells[name][1]
        for pin, net in pins.items():
            if pin in frozen_pins and not new_run.drives(name, pin):
                if frozen_run.net(frozen_pins[pin]) != new_run.net(net):
                    points.append(('pin', f'{name}/{pin}'))

    # every net of the frozen netlist, by pattern
    index = {}
    for net in list(frozen_run.driver) + frozen.inputs:
        if constant(net) is not None:
            continue
        pattern = frozen_run.net(net)
        ones = bin(pattern).count('1')
        if RARE <= ones <= WIDTH - RARE:
            index.setdefault(pattern, []).append(net)
    # new loads go on port nets only where nothing else carries the value
    ports = set(frozen.inputs) | set(frozen.outputs)
    for pattern, nets in index.items():
        inner = [net for net in nets if net not in ports]
        if inner:
            index[pattern] = inner

    # cones of the changed and new registers
    copied = {}
    cuts = {}
    new_nets = {}
    order = []

    def cone(net):
        if net in new_nets or constant(net) is not None:
            return
        pattern = new_run.net(net)
        driver = new_run.driver.get(net)
        is_new_register = driver is not None and new_names.get(driver[0], driver[0]) in added
        if not is_new_register:
            if pattern in index:
                cuts[net] = ('same', index[pattern])
                new_nets[net] = 'cut'
                return
            if (MASK ^ pattern) in index:
                cuts[net] = ('inverted', index[MASK ^ pattern])
                new_nets[net] = 'cut'
                return
        if driver is None:
            sys.exit(f'eco compare: net {net} of the new netlist has no driver and no match in the frozen one')
        name, pin = driver
        new_nets[net] = 'new'
        if name in copied:
            return
        master, pins = new.cells[name]
        copied[name] = (master, pins)
        if is_new_register:
            order.append(name)
            return
        for input_pin, other in pins.items():
            if not new_run.is_output(master, input_pin):
                cone(other)
        order.append(name)

    sys.setrecursionlimit(100000)

    # A changed register whose new next state is its frozen one gated by a single net of the new
    # synthesis (a clear, say) keeps its frozen cone behind one new gate, and only that net's cone
    # is copied. The net chosen is the one that gates the most registers.
    def cone_nets(net, found):
        if net in found or constant(net) is not None:
            return
        found.add(net)
        driver = new_run.driver.get(net)
        if driver is None:
            return
        master, pins = new.cells[driver[0]]
        if SEQUENTIAL.match(master) or master not in library:
            return
        for pin, other in pins.items():
            if not new_run.is_output(master, pin):
                cone_nets(other, found)

    gates = {}
    for name in changed:
        old_state = frozen_run.next_state(name)
        new_state = new_run.next_state(new_registers[name])
        nets = set()
        cone_nets(new.cells[new_registers[name]][1]['D'], nets)
        options = []
        for net in sorted(nets):
            pattern = new_run.net(net)
            for kind, value in (('and', old_state & pattern), ('andnot', old_state & (MASK ^ pattern)),
                                ('or', old_state | pattern), ('ornot', old_state | (MASK ^ pattern))):
                if value == new_state:
                    options.append((kind, net))
        gates[name] = options
    uses = {}
    for options in gates.values():
        for option in options:
            uses[option] = uses.get(option, 0) + 1
    gated = {}
    for name, options in gates.items():
        if options:
            gated[name] = max(options, key=lambda option: (uses[option], option))

    targets = [(name, new_registers[name]) for name in changed + added if name not in gated]
    for name, new_name in targets:
        copied_register = new.cells[new_name]
        cone(copied_register[1]['D'])
        if name in added:
            copied.setdefault(new_name, copied_register)
            if new_name not in order:
                order.append(new_name)

    # the gates, with one inverter for each net that gates inverted
    inverted = {}
    data = {}
    alternatives = {}
    original_net = {name: net for name, (kind, net) in gated.items()}
    for number, (name, (kind, net)) in enumerate(sorted(gated.items())):
        cone(net)
        if kind.endswith('not'):
            if net not in inverted:
                inverted[net] = f'eco_gate_not{len(inverted)}'
                copied[f'eco_gate_inverter{len(inverted)}'] = ('INVx1_ASAP7_75t_R', {'A': net, 'Y': inverted[net]})
                order.append(f'eco_gate_inverter{len(inverted)}')
            net = inverted[net]
        frozen_data = frozen.cells[name][1]['D']
        cuts[f'eco_gate_old{number}'] = ('same', [frozen_data])
        output = f'eco_gate_out{number}'
        master = 'AND2x2_ASAP7_75t_R' if kind.startswith('and') else 'OR2x2_ASAP7_75t_R'
        copied[f'eco_gate{number}'] = (master, {'A': f'eco_gate_old{number}', 'B': net, 'Y': output})
        order.append(f'eco_gate{number}')
        data[name] = output

        # The gate may instead stand at one input of the frozen gate that drives the register,
        # where that gate drives nothing else and gating the input gates its output: an AND with
        # the gating net, or an OR with its complement at an input that forces the output low.
        # The repair moves it there when the register lacks setup.
        driver = frozen_run.driver.get(frozen_data)
        if driver and len(frozen_run.loads.get(frozen_data, [])) == 1:
            cell, pin = driver
            master, pins = frozen.cells[cell]
            if master in library and not SEQUENTIAL.match(master):
                inputs = {input_pin: frozen_run.net(other) for input_pin, other in pins.items()
                          if not frozen_run.is_output(master, input_pin)}
                mask = new_run.net(original_net[name])
                if kind.endswith('not'):
                    mask = MASK ^ mask
                # each kind must hold for every value of the gate's inputs and the gating net,
                # not only on the patterns, which can miss a case that the logic never meets
                for input_pin in sorted(inputs):
                    for kind in ('and', 'or'):
                        if local_identity(master, pin, sorted(inputs), input_pin, kind):
                            suffix = '' if kind == 'and' else '/or'
                            alternatives.setdefault(name, []).append(f'{cell}/{input_pin}{suffix}')
    for name in changed:
        if name not in data:
            data[name] = new.cells[new_registers[name]][1]['D']

    with open(arguments.report, 'w') as handle:
        handle.write(f'registers compared {same + len(changed)}, equal {same}, changed {len(changed)}, '
                     f'added {len(added)}, removed {len(removed)}\n')
        handle.write(f'other points changed {len(points)}\n')
        for kind, names in (('added', added), ('removed', removed), ('changed', changed)):
            for name in names:
                handle.write(f'{kind} {name}\n')
        for kind, name in points:
            handle.write(f'point {kind} {name}\n')
        logic = [name for name in order if not re.match(r'^(DFF|SDF)', copied[name][0])]
        handle.write(f'registers gated {len(gated)} ({len(set(gated.values()))} gating nets), '
                     f'registers with a copied cone {len(changed) - len(gated)}\n')
        handle.write(f'cells copied {len(logic)}, registers added {len(added)}, cut points {len(cuts)} '
                     f'({sum(1 for kind, nets in cuts.values() if kind == "inverted")} inverted)\n')

    # the patch: cells in order, each pin on a new net or on a cut point with its frozen candidates
    with open(arguments.patch, 'w') as handle:
        for net, (kind, candidates) in sorted(cuts.items()):
            handle.write(f'cut {net} {kind} {" ".join(candidates)}\n')
        for name in order:
            master, pins = copied[name]
            register = new_names.get(name, name) if name in new.cells and re.match(r'^(DFF|SDF)', master) else None
            connections = ' '.join(f'{pin}={net}' for pin, net in sorted(pins.items()))
            handle.write(f'cell {register or name} {master} {connections}\n')
        for name in changed:
            handle.write(f'data {name} {data[name]}\n')
        for name, pins in sorted(alternatives.items()):
            handle.write(f'alternative {name} {" ".join(pins)}\n')
        # each new register's clock, by the frozen registers on its clock net
        for name in added:
            clock = new.cells[new_registers[name]][1]['CLK']
            peers = [new_names.get(other, other) for other, (master, pins) in new.cells.items()
                     if pins.get('CLK') == clock and new_names.get(other, other) in frozen_registers]
            handle.write(f'clock {name} {" ".join(sorted(peers))}\n')
        for kind, name in points:
            handle.write(f'point {kind} {name}\n')

    print(open(arguments.report).read().split('\n')[0])
    if removed or points:
        sys.exit('eco compare: the change removes registers or changes a point other than a register; '
                 'the patch handles registers alone')


if __name__ == '__main__':
    main()
