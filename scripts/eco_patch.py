#!/usr/bin/env python3
"""Functional patch for an ECO: the logic of the changed registers, taken from the new netlist.

Both netlists are simulated on the same random values of their registers, macro outputs and
inputs. A register, macro pin, clock gate enable or output whose input differs is changed. Its
fan-in cone is copied from the new netlist, but every net whose values equal a net of the routed
netlist (or its complement) is taken from there, so that only the new logic is copied. Where one
net of the routed netlist puts many changed endpoints right (a shared condition, say), the new
function drives that net's loads instead. Gates of the routed netlist that are left without loads
are removed. The result is simulated again on other values, and the project's equivalence step
proves it.
"""

import argparse
import os
import fnmatch
import gzip
import random
import re
import sys
import zlib
from collections import defaultdict

import numpy as np

WORDS = 128


# Liberty: direction and function of each pin, and which cells hold state
def group_body(text, open_brace):
    depth = 0
    for match in re.finditer(r'[{}]', text[open_brace:]):
        depth += 1 if match.group() == '{' else -1
        if depth == 0:
            return text[open_brace + 1:open_brace + match.start()]
    raise ValueError('unbalanced braces')


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end() - 1)
                pin_body = re.sub(r'\b(timing|internal_power)\s*\([^)]*\)\s*\{', '{', pin_body)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                      function.group(1) if function else None)
            outputs = [value for value in pins.values() if value[0] == 'output']
            state = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b', body)) \
                or not outputs or any(function is None for _, function in outputs)
            cells[name] = {'state': state, 'pins': pins}
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over the pins."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&+|^]|[01]", text)
    output = []
    previous = None
    for token in tokens:
        operand_start = re.match(r'[A-Za-z_(!01]', token) is not None
        if previous is not None and operand_start and (re.match(r"[A-Za-z_\w)']", previous) or previous in '01'):
            output.append('&')
        if token in ('*', '&'):
            output.append('&')
        elif token in ('+', '|'):
            output.append('|')
        elif token == '^':
            output.append('^')
        elif token == '!':
            output.append('~')
        elif token == "'":
            output.insert(_operand_start(output), '~(')
            output.append(')')
        elif token == '0':
            output.append('ZERO')
        elif token == '1':
            output.append('ONE')
        elif token in '()':
            output.append(token)
        else:
            output.append('v["%s"]' % token)
        previous = token
    return eval('lambda v, ZERO, ONE: ' + ' '.join(output))


def _operand_start(output):
    depth = 0
    for index in range(len(output) - 1, -1, -1):
        if output[index] == ')':
            depth += 1
        elif output[index] == '(':
            depth -= 1
        if depth == 0:
            return index
    return 0


# Flat gate-level Verilog
TOKEN = re.compile(r'\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+\'[bh][0-9a-fA-FxzXZ]+)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\S)')


def tokens_of(text):
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, number, index, other = match.groups()
        if escaped is not None:
            yield ('name', escaped)
        elif word is not None:
            yield ('name', word)
        elif number is not None:
            yield ('const', number)
        elif index is not None:
            yield ('index', index)
        else:
            yield ('char', other)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.ports = {}
        self.cells = {}
        self.assigns = []
        stream = list(tokens_of(text))
        position = 0
        widths = {}

        def expression(position):
            kind, value = stream[position]
            if kind == 'char' and value == '{':
                items = []
                position += 1
                while stream[position] != ('char', '}'):
                    if stream[position] == ('char', ','):
                        position += 1
                        continue
                    item, position = expression(position)
                    items.extend(item)
                return items, position + 1
            if kind == 'const':
                size, digits = value.split("'")
                bits = bin(int(digits[1:], 16 if digits[0] in 'hH' else 2))[2:].zfill(int(size))
                return ["1'b" + bit for bit in bits], position + 1
            position += 1
            if position < len(stream) and stream[position][0] == 'index':
                index = stream[position][1]
                position += 1
                if ':' in index:
                    high, low = [int(part) for part in index.strip('[]').split(':')]
                    step = -1 if high >= low else 1
                    return ['%s[%d]' % (value, bit) for bit in range(high, low + step, step)], position
                return ['%s[%d]' % (value, int(index.strip('[] ')))], position
            if value in widths:
                high, low = widths[value]
                step = -1 if high >= low else 1
                return ['%s[%d]' % (value, bit) for bit in range(high, low + step, step)], position
            return [value], position

        while position < len(stream):
            kind, value = stream[position]
            if kind == 'name' and value in ('input', 'output', 'inout', 'wire'):
                position += 1
                width = None
                if stream[position][0] == 'index':
                    high, low = [int(part) for part in stream[position][1].strip('[]').split(':')]
                    width = (high, low)
                    position += 1
                while stream[position] != ('char', ';'):
                    if stream[position][0] == 'name':
                        name = stream[position][1]
                        if width:
                            widths[name] = width
                        if value != 'wire':
                            bits = [name] if not width else \
                                ['%s[%d]' % (name, bit) for bit in range(min(width), max(width) + 1)]
                            for bit in bits:
                                self.ports[bit] = value
                    position += 1
                position += 1
            elif kind == 'name' and value == 'assign':
                left, position = expression(position + 1)
                position += 1
                right, position = expression(position)
                self.assigns.extend(zip(left, right))
                position += 1
            elif kind == 'name' and value in ('module', 'endmodule'):
                position += 1
                if value == 'module':
                    while stream[position] != ('char', ';'):
                        position += 1
                    position += 1
            elif kind == 'name' and position + 1 < len(stream) and stream[position + 1][0] == 'name':
                master = value
                name = stream[position + 1][1]
                position += 3
                pins = {}
                while stream[position] != ('char', ')'):
                    if stream[position] == ('char', '.'):
                        pin = stream[position + 1][1]
                        position += 3
                        if stream[position] == ('char', ')'):
                            bits = []
                        else:
                            bits, position = expression(position)
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for offset, bit in enumerate(bits):
                                pins['%s[%d]' % (pin, len(bits) - 1 - offset)] = bit
                        position += 1
                    else:
                        position += 1
                self.cells[name] = (master, pins)
                position += 2
            else:
                position += 1


class Design:
    """A netlist with its gates' functions, simulated on random values of its state and inputs."""

    def __init__(self, netlist, library, constants, source):
        self.netlist = netlist
        self.library = library
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == 'output':
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == 'output':
                self.loads[port].append(('port', port))
        self.aliases = dict(netlist.assigns)
        self.constants = constants
        self.source = source
        self.values = {}

    def add_cell(self, cell, master, pins):
        self.netlist.cells[cell] = (master, dict(pins))
        for pin, net in pins.items():
            if self.direction(master, pin) == 'output':
                self.drivers[net] = (cell, pin)
            else:
                self.loads[net].append((cell, pin))

    def reconnect(self, cell, pin, net):
        master, pins = self.netlist.cells[cell]
        old = pins.get(pin)
        if old is not None:
            self.loads[old].remove((cell, pin))
        self.netlist.cells[cell] = (master, dict(pins, **{pin: net}))
        self.loads[net].append((cell, pin))

    def remove_cell(self, cell):
        master, pins = self.netlist.cells.pop(cell)
        for pin, net in pins.items():
            if self.direction(master, pin) == 'output':
                del self.drivers[net]
            else:
                self.loads[net].remove((cell, pin))

    def direction(self, master, pin):
        base = pin.split('[')[0]
        if master in self.library:
            return self.library[master]['pins'].get(base, ('input', None))[0]
        return 'output' if base.endswith('_out') else 'input'

    def is_state(self, master):
        return master not in self.library or self.library[master]['state']

    def gate_inputs(self, cell):
        master, pins = self.netlist.cells[cell]
        return [(pin, net) for pin, net in pins.items() if self.direction(master, pin) == 'input']

    def evaluate(self, cell, pin, value_of):
        master, pins = self.netlist.cells[cell]
        function = self.library[master]['pins'][pin][1]
        if function not in COMPILED:
            COMPILED[function] = compile_function(function)
        return COMPILED[function]({input_pin: value_of(net) for input_pin, net in self.gate_inputs(cell)}, ZERO, ONE)

    def boundary(self, net):
        """Value of a net with no combinational driver, or None."""
        if net.startswith("1'b"):
            return ONE if net.endswith('1') else ZERO
        if net not in self.drivers:
            if self.netlist.ports.get(net) == 'input':
                held = self.constants.get(net.split('[')[0], self.constants.get(net))
                return self.source('port:' + net) if held is None else (ONE if held == '1' else ZERO)
            return ZERO
        cell, pin = self.drivers[net]
        master = self.netlist.cells[cell][0]
        if self.is_state(master):
            if pin == 'QN':
                return ~self.source('reg:' + cell)
            if pin == 'Q':
                return self.source('reg:' + cell)
            return self.source('out:%s/%s' % (cell, pin))
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.aliases:
                target = self.aliases[current]
                if target in self.values:
                    self.values[current] = self.values[target]
                    stack.pop()
                else:
                    stack.append(target)
                continue
            fixed = self.boundary(current)
            if fixed is not None:
                self.values[current] = fixed
                stack.pop()
                continue
            cell, pin = self.drivers[current]
            pending = [input_net for _, input_net in self.gate_inputs(cell) if input_net not in self.values]
            if pending:
                stack.extend(pending)
                continue
            self.values[current] = self.evaluate(cell, pin, self.values.__getitem__)
            stack.pop()
        return self.values[net]

    def fanout_gates(self, net, limit=20000):
        """Combinational gates after a net, in the order of evaluation, and the endpoints reached."""
        order = []
        seen = set()
        ends = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for cell, pin in self.loads.get(current, []):
                if cell == 'port':
                    ends.add(('port', pin))
                    continue
                master, pins = self.netlist.cells[cell]
                if self.is_state(master):
                    ends.add((cell, pin))
                    continue
                if cell in seen:
                    continue
                seen.add(cell)
                order.append(cell)
                if len(order) > limit:
                    return None, None
                for output_pin, output_net in pins.items():
                    if self.direction(master, output_pin) == 'output':
                        stack.append(output_net)
        depth = {}

        def level(cell):
            if cell in depth:
                return depth[cell]
            depth[cell] = 0
            best = 0
            for _, input_net in self.gate_inputs(cell):
                driver = self.drivers.get(input_net)
                if driver and driver[0] in seen:
                    best = max(best, level(driver[0]) + 1)
            depth[cell] = best
            return best
        for cell in order:
            level(cell)
        order.sort(key=depth.get)
        return order, ends

    def forced(self, net, value, order):
        """Values of the gates after a net when the net is held at a value."""
        changed = {net: value}

        def value_of(other):
            return changed[other] if other in changed else self.value(other)
        for cell in order:
            master, pins = self.netlist.cells[cell]
            for pin, output_net in pins.items():
                if self.direction(master, pin) == 'output':
                    changed[output_net] = self.evaluate(cell, pin, value_of)
        return changed


COMPILED = {}
ZERO = np.zeros(WORDS, dtype=np.uint64)
ONE = ~ZERO


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True, help='netlist of the routed database')
    parser.add_argument('--changed', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--constant', nargs='*', default=[], help='PORT:VALUE held in functional mode')
    parser.add_argument('--scan-pins', nargs='*', default=['SI', 'SE'])
    parser.add_argument('--ignore-ports', nargs='*', default=[], help='outputs left out, as patterns')
    parser.add_argument('--depth', type=int, default=10, help='levels searched back from a changed endpoint')
    parser.add_argument('--candidates', type=int, default=150, help='patch points tried in each round')
    parser.add_argument('--least-care', type=int, default=64, help='patterns on which a patch point must matter')
    parser.add_argument('--least-sampled', type=int, default=8,
                        help='patterns on which a matched net must take each of its values')
    parser.add_argument('--avoid', nargs='*', action='extend', default=[], help='nets of the routed netlist never matched')
    parser.add_argument('--at-endpoint', nargs='*', default=[],
                        help='changed endpoints (cell patterns) patched at their own input, never further back')
    parser.add_argument('--prefix', default='eco')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--first-seed', type=int, default=1, help='seed of the first search')
    parser.add_argument('--retries', type=int, default=3, help='searches on new values after a failed check')
    parser.add_argument('--check-rounds', type=int, default=100, help='rounds of the check on drawn densities')
    arguments = parser.parse_args()

    routed_netlist = Netlist(arguments.routed)
    changed_netlist = Netlist(arguments.changed)
    masters = {master for master, _ in routed_netlist.cells.values()} | \
              {master for master, _ in changed_netlist.cells.values()}
    library = read_liberty(arguments.liberty, masters)
    constants = dict(item.split(':') for item in arguments.constant)
    sources = {}

    # Uniform values would almost never give, say, four disjoint reMasks that cover a PRB, so every
    # word of patterns draws each register's bits with a density of its own, shared by its bits.
    # The last choice keeps a bus small (bits 8 and up at 0), so that address decodes are met.
    densities = np.array([0.5, 0.03, 0.97, 0.25, 0.75, 0.1, 0.9, 0.5])
    small = len(densities) - 1

    def source(key, seed=arguments.seed, store=sources):
        if key not in store:
            register = re.sub(r'\[\d+\]|\$.*', '', key)
            choice = np.random.default_rng([seed, zlib.crc32(register.encode())]).integers(0, len(densities), WORDS)
            choice[0] = 0
            density = densities[choice]
            index = re.search(r'\[(\d+)\]', key)
            if index and int(index.group(1)) >= 8:
                density = np.where(choice == small, 0.0, density)
            draw = np.random.default_rng([seed, zlib.crc32(key.encode())])
            bits = draw.random((WORDS, 64)) < density[:, None]
            store[key] = np.packbits(bits, axis=1, bitorder='little').view(np.uint64).reshape(WORDS)
        return store[key]

    avoided = set(arguments.avoid)
    original_cells = dict(routed_netlist.cells)
    routed = Design(routed_netlist, library, constants, source)
    changed = Design(changed_netlist, library, constants, source)

    # endpoints: register and macro inputs, clock gate enables, outputs
    def endpoints(design):
        points = {}
        for name, (master, pins) in design.netlist.cells.items():
            if not design.is_state(master):
                continue
            for pin, net in pins.items():
                base = pin.split('[')[0]
                if design.direction(master, pin) != 'input' or base in ('CLK', 'clk', 'wclk', 'rclk') \
                        or base in arguments.scan_pins:
                    continue
                points[(name, pin)] = net
        for port, direction in design.netlist.ports.items():
            if direction == 'output' and not any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.ignore_ports):
                points[('port', port)] = port
        return points

    routed_points = endpoints(routed)
    changed_points = endpoints(changed)
    new_cells = [name for name, (master, _) in changed_netlist.cells.items()
                 if changed.is_state(master) and name not in routed_netlist.cells]
    targets = {}
    changed_list = []
    for key, net in sorted(changed_points.items()):
        targets[key] = changed.value(net)
        if key[0] in new_cells:
            continue
        if key not in routed_points:
            sys.exit('no match in the routed netlist for %s/%s' % key)
        if not np.array_equal(targets[key], routed.value(routed_points[key])):
            changed_list.append(key)
    # Nets after the new registers hold new functions. They are always copied, never matched by
    # their values, since a rare condition can make such a net look like an old one.
    new_logic = set()
    stack = [net for cell in new_cells for pin, net in changed_netlist.cells[cell][1].items()
             if changed.direction(changed_netlist.cells[cell][0], pin) == 'output']
    while stack:
        net = stack.pop()
        if net in new_logic:
            continue
        new_logic.add(net)
        for cell, pin in changed.loads.get(net, []):
            if cell == 'port' or changed.is_state(changed_netlist.cells[cell][0]):
                continue
            master, pins = changed_netlist.cells[cell]
            stack.extend(other for other_pin, other in pins.items() if changed.direction(master, other_pin) == 'output')

    # Endpoints after the new registers can change where the random values never show it, so a
    # patch point may feed them too, as long as it puts them right.
    reached = set()
    for cell in new_cells:
        master, pins = changed_netlist.cells[cell]
        for pin, net in pins.items():
            if changed.direction(master, pin) == 'output':
                _, ends = changed.fanout_gates(net)
                reached.update(key for key in ends or () if key in routed_points and key[0] not in new_cells)
    for key in routed_points:
        if key[0] != 'port' and key[0] not in changed_netlist.cells and routed.netlist.cells[key[0]][0] in library:
            sys.exit('register %s of the routed netlist is gone from the changed one' % key[0])

    # Nets of the routed netlist by value. Unbuffered drivers come first, so that a copied gate
    # takes its input from a net's source rather than a branch of its buffer tree.
    by_value = defaultdict(list)
    for net, (cell, pin) in routed.drivers.items():
        master = routed_netlist.cells[cell][0]
        if master.startswith(('ICG', 'CKINV')):
            continue
        rank = 1 if master.startswith(('BUF', 'HB', 'TIE')) else 0
        by_value[routed.value(net).tobytes()].append((rank, net))
    for key in by_value:
        by_value[key].sort()

    cells_out = []
    nets_out = []
    connections = []
    rewired = []
    inverters = {}
    mapped = {}
    added = set()
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return '%s_%s_%d' % (arguments.prefix, kind, counter[0])

    def add_cell(cell, master, pins):
        routed.add_cell(cell, master, pins)
        added.add(cell)
        for pin, net in pins.items():
            connections.append((cell, pin, net))
            if routed.direction(master, pin) == 'output':
                nets_out.append(net)

    # New registers first, as state cells of the routed netlist
    flops_out = []
    for cell in new_cells:
        master, pins = changed_netlist.cells[cell]
        driver = changed.drivers.get(pins.get('CLK'))
        clock = ('port', pins.get('CLK')) if driver is None else ('cell', driver[0])
        flops_out.append((cell, master) + clock)
        outputs = {}
        for pin, net in pins.items():
            if changed.direction(master, pin) == 'output':
                outputs[pin] = new_name('net')
                mapped[net] = outputs[pin]
        add_cell(cell, master, outputs)

    # A net that takes one of its values on a handful of patterns only (a rare address decode,
    # say) can agree with another by chance, so it is copied rather than matched.
    def current_match(signature):
        ones = int(np.unpackbits(signature.view(np.uint8)).sum())
        if min(ones, WORDS * 64 - ones) < arguments.least_sampled:
            return None
        for _, net in by_value.get(signature.tobytes(), []):
            if net in avoided:
                continue
            if np.array_equal(routed.value(net), signature):
                return net
        return None

    def cone_cost(net, seen):
        """Gates that copying a net of the changed netlist would add."""
        cost = 0
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current in mapped:
                continue
            seen.add(current)
            signature = changed.value(current)
            if current not in new_logic and (current_match(signature) or current_match(~signature)):
                continue
            driver = changed.drivers.get(current)
            if driver is None or changed.is_state(changed_netlist.cells[driver[0]][0]):
                continue
            cost += 1
            stack.extend(input_net for _, input_net in changed.gate_inputs(driver[0]))
        return cost

    def inverter(source_net):
        if source_net not in inverters:
            name = new_name('net')
            add_cell(new_name('inv'), 'INVx1_ASAP7_75t_R', {'A': source_net, 'Y': name})
            inverters[source_net] = name
            by_value[routed.value(name).tobytes()].insert(0, (0, name))
        return inverters[source_net]

    def map_net(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            signature = changed.value(current)
            match = None if current in new_logic else current_match(signature)
            if match:
                mapped[current] = match
                stack.pop()
                continue
            complement = None if current in new_logic else current_match(~signature)
            if complement:
                mapped[current] = inverter(complement)
                stack.pop()
                continue
            if current not in changed.drivers:
                sys.exit('net %s of the changed netlist has no driver and no match' % current)
            cell, pin = changed.drivers[current]
            master, pins = changed_netlist.cells[cell]
            if changed.is_state(master):
                sys.exit('register output %s of the changed netlist has no match' % current)
            inputs = changed.gate_inputs(cell)
            pending = [input_net for _, input_net in inputs if input_net not in mapped]
            if pending:
                stack.extend(pending)
                continue
            copy_pins = {input_pin: mapped[input_net] for input_pin, input_net in inputs}
            outputs = {}
            for output_pin, output_net in pins.items():
                if changed.direction(master, output_pin) == 'output':
                    outputs[output_pin] = new_name('net')
                    mapped[output_net] = outputs[output_pin]
            copy_pins.update(outputs)
            add_cell(new_name('cell'), master, copy_pins)
            for output_pin, output_net in outputs.items():
                by_value[changed.value(pins[output_pin]).tobytes()].insert(0, (0, output_net))
            stack.pop()
        return mapped[net]

    # Patch points. For a net of the routed netlist, each random pattern asks for the value that puts
    # every endpoint after it right, if one does. A net of the changed netlist that gives those values
    # wherever they matter then drives the net's loads. The point that puts most endpoints right, for
    # the fewest new gates, is taken first, until every changed endpoint is right.
    def endpoint_net(key):
        cell, pin = key
        return pin if cell == 'port' else routed.netlist.cells[cell][1][pin]

    changed_nets = list(changed.drivers)
    signatures = np.stack([changed.value(net) for net in changed_nets])
    patches = []
    remaining = set(changed_list)
    changed_set = set(changed_list) | reached
    # A point further back is chosen on the patterns where its value matters, and for a register
    # read through a rare address decode those patterns can miss a case. Such endpoints take their
    # whole new input instead.
    def at_endpoint(key):
        return any(fnmatch.fnmatch(key[0], pattern) for pattern in arguments.at_endpoint)

    while remaining:
        if len(patches) > 2 * len(changed_set):
            sys.exit('no patch found after %d patch points, %d endpoints left' % (len(patches), len(remaining)))
        listed = sorted(key for key in remaining if at_endpoint(key))
        reach = defaultdict(set)
        for key in [] if listed else remaining:
            frontier = {endpoint_net(key)}
            for _ in range(arguments.depth):
                following = set()
                for net in frontier:
                    reach[net].add(key)
                    driver = routed.drivers.get(net)
                    if driver and driver[0] not in added and \
                            not routed.is_state(routed.netlist.cells[driver[0]][0]):
                        following.update(input_net for _, input_net in routed.gate_inputs(driver[0]))
                frontier = following
        candidates = sorted((net for net in reach if routed.drivers.get(net, ('',))[0] not in added),
                            key=lambda net: (-len(reach[net]), net))[:arguments.candidates]
        best = None
        for net in candidates:
            if best and len(reach[net]) < best[0]:
                break
            order, ends = routed.fanout_gates(net)
            if order is None:
                continue
            ends = [key for key in ends if key in routed_points]
            # Only nets that reach changed endpoints alone are patched, so that no other endpoint
            # rests on how well the random patterns sample it.
            if not ends or any(key not in changed_set or at_endpoint(key) for key in ends):
                continue
            good = {}
            for forced_value in (0, 1):
                values = routed.forced(net, ONE if forced_value else ZERO, order)
                for key in ends:
                    end_net = endpoint_net(key)
                    target = targets.get(key, routed.value(end_net))
                    good[key, forced_value] = ~(values.get(end_net, routed.value(end_net)) ^ target)

            # Endpoints that the net's value alone puts right on every pattern are fixed here, and
            # the rest are left to a patch point nearer to them. Every endpoint after the net is one
            # that may change, so one that this point breaks is mended by a later one.
            allowed_low = ONE.copy()
            allowed_high = ONE.copy()
            fixed = set()
            for key in sorted(ends):
                if key not in remaining:
                    continue
                low = allowed_low & good[key, 0]
                high = allowed_high & good[key, 1]
                if not np.any(~(low | high)):
                    fixed.add(key)
                    allowed_low, allowed_high = low, high
            if not fixed:
                continue
            care = allowed_low ^ allowed_high
            wanted = allowed_high & ~allowed_low
            # A match on a few patterns can be chance: the values must matter on many of them.
            if int(sum(bin(int(word)).count('1') for word in care)) < arguments.least_care:
                continue
            matches = np.flatnonzero(~((signatures ^ wanted) & care).any(axis=1))
            complements = np.flatnonzero(~((signatures ^ ~wanted) & care).any(axis=1))
            choices = [(changed_nets[index], 0) for index in matches[:20]] + \
                      [(changed_nets[index], 1) for index in complements[:20]]
            if not choices:
                continue
            cost, choice, inverted = min((cone_cost(choice, set()) + inverted, choice, inverted)
                                         for choice, inverted in choices)

            # What the point gains: endpoints right on every pattern after it, less those before
            signature = changed.value(choice)
            values = routed.forced(net, ~signature if inverted else signature, order)
            gain = 0
            for key in ends:
                end_net = endpoint_net(key)
                before = np.array_equal(routed.value(end_net), targets[key])
                after = np.array_equal(values.get(end_net, routed.value(end_net)), targets[key])
                gain += int(after) - int(before)
            if gain > 0 and (best is None or (gain, -cost) > (best[0], best[1])):
                best = (gain, -cost, net, choice, fixed, inverted)
        if best is None:
            key = listed[0] if listed else sorted(remaining)[0]
            best = (1, 0, endpoint_net(key), changed_points[key], {key}, 0)
        _, _, net, choice, fixed, inverted = best
        copied = len(cells_out) + len(added)
        target = map_net(choice)
        if inverted:
            target = inverter(target)
        moved = 0
        if target != net:
            for cell, pin in list(routed.loads.get(net, [])):
                if cell in added:
                    continue
                if cell == 'port':
                    sys.exit('output port %s changes: not handled by this patch' % pin)
                routed.reconnect(cell, pin, target)
                rewired.append((cell, pin, target))
                moved += 1
        order, _ = routed.fanout_gates(target)
        for cell in order or []:
            master, pins = routed.netlist.cells[cell]
            for pin, output_net in pins.items():
                if routed.direction(master, pin) == 'output':
                    routed.values.pop(output_net, None)
        if order is None:
            routed.values.clear()
        patches.append((net, choice, target, sorted(fixed), len(added) + len(cells_out) - copied, moved))
        remaining = {key for key in changed_set
                     if not np.array_equal(routed.value(endpoint_net(key)), targets[key])}
        print('patch point %s <- %s: %d endpoints right, %d cells, %d left'
              % (net, choice, len(fixed), patches[-1][4], len(remaining)))

    # inputs of the new registers
    for cell in new_cells:
        master, pins = changed_netlist.cells[cell]
        for pin, net in pins.items():
            if pin != 'CLK' and changed.direction(master, pin) == 'input':
                target = map_net(net)
                routed.reconnect(cell, pin, target)
                rewired.append((cell, pin, target))
    cells_out = [(cell, routed.netlist.cells[cell][0]) for cell in sorted(added) if cell not in new_cells]

    # Gates of the routed netlist left without loads
    removed = []
    queue = [net for net in routed.drivers if not routed.loads.get(net)]
    while queue:
        net = queue.pop()
        if net not in routed.drivers or routed.loads.get(net):
            continue
        cell, _ = routed.drivers[net]
        master, pins = routed.netlist.cells[cell]
        if routed.is_state(master) or master.startswith(('TIE', 'TAP', 'FILL')) or cell in added:
            continue
        if any(routed.loads.get(other) for pin, other in pins.items() if routed.direction(master, pin) == 'output'):
            continue
        removed.append(cell)
        inputs = routed.gate_inputs(cell)
        routed.remove_cell(cell)
        queue.extend(input_net for _, input_net in inputs)
    connections = [item for item in connections if item[0] not in removed]
    rewired = [item for item in rewired if item[0] not in removed]

    # The routed netlist with the patch, simulated again on other values against the changed one
    patched = Netlist.__new__(Netlist)
    patched.ports = routed_netlist.ports
    patched.assigns = routed_netlist.assigns
    patched.cells = dict(original_cells)
    for cell, master, _, _ in flops_out:
        patched.cells[cell] = (master, {})
    for cell, master in cells_out:
        patched.cells[cell] = (master, {})
    # the new registers' clocks are joined in the layout
    for cell, pin, net in connections + rewired:
        master, pins = patched.cells[cell]
        patched.cells[cell] = (master, dict(pins, **{pin: net}))
    for cell in removed:
        del patched.cells[cell]
    check_sources = {}

    def check_source(key):
        return source(key, arguments.seed + int(os.environ.get('ECO_CHECK_OFFSET', '1')), check_sources)
    patched_design = Design(patched, library, constants, check_source)
    changed_check = Design(changed_netlist, library, constants, check_source)
    patched_points = endpoints(patched_design)
    wrong = [key for key, net in changed_points.items()
             if key not in patched_points
             or not np.array_equal(changed_check.value(net), patched_design.value(patched_points[key]))]

    # The search's values keep buses small so that low addresses decode, and so never decode a high
    # one (a read of STREAM_CFG[28], say). The changed endpoints are therefore checked again on
    # rounds in which every register and input bit has a density of its own, drawn anew each round.
    for check_round in range(arguments.check_rounds if not wrong else 0):
        draw = np.random.default_rng([arguments.seed, 1000 + check_round])
        round_sources = {}

        def round_source(key):
            if key not in round_sources:
                density = draw.choice([0.02, 0.1, 0.3, 0.5, 0.7, 0.9, 0.98])
                bits = draw.random(WORDS * 64) < density
                round_sources[key] = np.packbits(bits, bitorder='little').view(np.uint64)
            return round_sources[key]
        patched_design = Design(patched, library, constants, round_source)
        changed_check = Design(changed_netlist, library, constants, round_source)
        wrong = [key for key in sorted(changed_set)
                 if not np.array_equal(changed_check.value(changed_points[key]),
                                       patched_design.value(patched_points[key]))]
        if wrong:
            print('check round %d: the patch differs at %d endpoints, first %s/%s'
                  % ((check_round, len(wrong)) + wrong[0]), flush=True)
            break
    if wrong:
        false_matches = [(net, target) for net, target in sorted(mapped.items())
                         if not np.array_equal(changed_check.value(net), patched_design.value(target))]
        for net, target in false_matches:
            print('net %s of the changed netlist differs from %s on other values' % (net, target))
        # Nets matched by chance are barred and the search starts again.
        if false_matches and len(avoided) < 200:
            os.execv(sys.executable, [sys.executable] + sys.argv + ['--avoid'] +
                     [target for _, target in false_matches])
        # With no net to bar, the patch rests on a value pattern that the first seed never drew.
        # The search starts again on new values, a few times at most.
        if arguments.seed < arguments.first_seed + arguments.retries:
            print('the patch differs at %s/%s on other values, searching again with seed %d'
                  % (wrong[0] + (arguments.seed + 1,)), flush=True)
            os.execv(sys.executable, [sys.executable] + sys.argv + ['--seed', str(arguments.seed + 1)])
        sys.exit('the patched netlist differs from the changed one at %d endpoints, first %s/%s'
                 % ((len(wrong),) + wrong[0]))

    def tcl(item):
        return '{' + item + '}'

    with open(arguments.tcl, 'w') as handle:
        handle.write('# Generated by scripts/eco_patch.py from the routed and the changed netlist\n')
        handle.write('set eco_flops {\n%s}\n' % ''.join('    {%s}\n' % ' '.join(tcl(x) for x in item) for item in flops_out))
        handle.write('set eco_cells {\n%s}\n' % ''.join('    {%s %s}\n' % (tcl(a), tcl(b)) for a, b in cells_out))
        handle.write('set eco_nets {\n%s}\n' % ''.join('    %s\n' % tcl(net) for net in nets_out))
        handle.write('set eco_connections {\n%s}\n' % ''.join('    {%s %s %s}\n' % tuple(tcl(x) for x in item) for item in connections))
        handle.write('set eco_rewired {\n%s}\n' % ''.join('    {%s %s %s}\n' % tuple(tcl(x) for x in item) for item in rewired))
        handle.write('set eco_removed {\n%s}\n' % ''.join('    %s\n' % tcl(cell) for cell in removed))
    with open(arguments.report, 'w') as handle:
        handle.write('endpoints after the new registers: %d\n' % len(reached))
        handle.write('changed endpoints: %d\n' % len(changed_list))
        for cell, pin in changed_list:
            handle.write('  %s/%s\n' % (cell, pin))
        handle.write('new registers: %d\n' % len(new_cells))
        for item in flops_out:
            handle.write('  %s %s clock %s %s\n' % item)
        handle.write('patch points: %d\n' % len(patches))
        for net, choice, target, fixed, copied, moved in patches:
            handle.write('  %s takes %s (%s), %d endpoints, %d loads moved, %d cells copied\n'
                         % (net, choice, target, len(fixed), moved, copied))
        handle.write('copied cells: %d\n' % len(cells_out))
        masters_used = defaultdict(int)
        for _, master in cells_out:
            masters_used[master] += 1
        for master in sorted(masters_used):
            handle.write('  %s %d\n' % (master, masters_used[master]))
        handle.write('removed cells: %d\n' % len(removed))
    print('eco patch: %d changed endpoints, %d new registers, %d patch points, %d cells copied, %d removed'
          % (len(changed_list), len(new_cells), len(patches), len(cells_out), len(removed)))


if __name__ == '__main__':
    main()
