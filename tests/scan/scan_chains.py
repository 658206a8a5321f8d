#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a gate-level netlist
# ============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*\s[^;]*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.X | re.S)

SIMPLE_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*$')
DIRECTIONS = ('input', 'output', 'inout')
TYPES = ('wire', 'logic', 'reg', 'signed', 'tri')


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Verilog reading
# ----------------------------------------------------------------------------


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ('space', 'comment'):
            continue
        value = match.group()
        if kind == 'escaped':
            # An escaped name that is also a plain name is the same name
            value = value[1:] if SIMPLE_NAME.match(value[1:]) else value
            kind = 'name'
        yield kind, value


def display(name):
    return name[1:] if name.startswith('\\') else name


def port_directions(paths):
    """Module name to {port: direction} from any Verilog, behavioural or not."""
    modules = {}
    for path in paths:
        module = None
        direction = None
        previous = None
        for kind, value in tokens(open(path).read()):
            if value == 'module':
                module = None
                direction = None
            elif previous == 'module':
                module = modules.setdefault(value, {})
            elif value == 'endmodule':
                module = None
            elif module is not None and value in DIRECTIONS:
                direction = value
            elif module is not None and direction is not None:
                if value in (';', ')'):
                    direction = None
                elif kind == 'name' and value not in TYPES and previous != '[' and previous != ':':
                    module[value] = direction
            previous = value
    return modules


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name, select=None):
        if select is not None:
            return [f'{name}[{index}]' for index in select]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise TraceError(f'netlist syntax: expected "{expected}", found "{value}"')
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == 'module':
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take('[')
        msb = int(self.take())
        lsb = msb
        if self.peek() == ':':
            self.take()
            lsb = int(self.take())
        self.take(']')
        return msb, lsb

    def expression(self, module):
        """Bits of a connection expression, MSB first."""
        value = self.peek()
        if value == '{':
            self.take()
            bits = []
            while self.peek() != '}':
                bits.extend(self.expression(module))
                if self.peek() == ',':
                    self.take()
            self.take('}')
            return bits
        if value == ')':
            return []
        kind, value = self.tokens[self.position]
        self.position += 1
        if kind == 'number':
            width, _, digits = value.partition("'")
            if not digits:
                return [f"const:{value}"]
            base = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[digits.lstrip('sS')[0].lower()]
            number = int(digits.lstrip('sS')[1:].replace('_', ''), base)
            return [f"const:{number >> bit & 1}" for bit in reversed(range(int(width or 32)))]
        if self.peek() == '[':
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return module.bits(value, range(msb, lsb + step, step))
        return module.bits(value)

    def module(self):
        module = Module(self.take())
        while self.take() != ';':
            pass
        while True:
            word = self.take()
            if word == 'endmodule':
                return module
            if word in DIRECTIONS or word in TYPES:
                span = self.range() if self.peek() == '[' else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if word in DIRECTIONS:
                        module.ports[name] = word
                    if self.take() == ';':
                        break
            elif word == 'assign':
                target = self.expression(module)
                self.take('=')
                source = self.expression(module)
                self.take(';')
                module.assigns.extend(zip(target, source))
            else:
                name = self.take()
                self.take('(')
                pins = {}
                while self.peek() != ')':
                    self.take('.')
                    pin = self.take()
                    self.take('(')
                    pins[pin] = self.expression(module)
                    self.take(')')
                    if self.peek() == ',':
                        self.take()
                self.take(')')
                self.take(';')
                module.instances[name] = (word, pins)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------


class Netlist:
    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.driver = {}
        for port, direction in module.ports.items():
            if direction == 'input':
                for bit in module.bits(port):
                    self.driver[bit] = ('port', bit)
        for target, source in module.assigns:
            self.driver[target] = ('assign', source)
        for name, (cell, pins) in module.instances.items():
            if cell not in directions:
                raise TraceError(f'no model gives the pins of cell {cell} ({display(name)})')
            for pin, bits in pins.items():
                if directions[cell].get(pin) != 'output':
                    continue
                width = len(bits)
                for index, bit in enumerate(bits):
                    if bit.startswith('const:'):
                        continue
                    pin_bit = pin if width == 1 else f'{pin}[{width - 1 - index}]'
                    if bit in self.driver:
                        raise TraceError(f'net {display(bit)} has two drivers')
                    self.driver[bit] = ('cell', name, pin_bit)

    def pin_bit(self, instance, pin):
        cell, pins = self.module.instances[instance]
        name, _, index = pin.partition('[')
        bits = pins.get(name)
        if not bits:
            raise TraceError(f'pin {pin} of {display(instance)} is not connected')
        return bits[-1 - int(index[:-1])] if index else bits[0]

    def inputs(self, instance):
        cell, pins = self.module.instances[instance]
        return [pin for pin in pins if self.directions[cell].get(pin) == 'input']

    def source(self, bit, blocks, path):
        """Next chain element behind a net: a scan flop, a block's chain output or a port."""
        inverted = False
        for _ in range(64):
            if bit.startswith('const:'):
                raise TraceError(f'{path}: scan path tied to constant {bit[6:]}')
            if bit not in self.driver:
                raise TraceError(f'{path}: net {display(bit)} has no driver')
            driver = self.driver[bit]
            if driver[0] == 'port':
                return ('port', bit, inverted)
            if driver[0] == 'assign':
                bit = driver[1]
                continue
            _, instance, pin = driver
            cell = self.module.instances[instance][0]
            inputs = self.inputs(instance)
            if cell in blocks:
                return ('block', instance, pin, inverted)
            if 'SCD' in inputs and pin in ('Q', 'Q_N'):
                return ('flop', instance, inverted ^ (pin == 'Q_N'))
            if len(inputs) == 1:
                inverted ^= cell.startswith('sg13g2_inv')
                bit = self.pin_bit(instance, inputs[0])
                continue
            if re.match(r'sg13g2_(and|or)2_', cell):
                # An isolation clamp: the data input is the one that comes
                # from a chain element through buffers alone.
                leads = [pin for pin in inputs if self.chain_lead(self.pin_bit(instance, pin), blocks)]
                if len(leads) != 1:
                    raise TraceError(f'{path}: clamp {display(instance)} has no single scan input')
                bit = self.pin_bit(instance, leads[0])
                continue
            raise TraceError(f'{path}: scan path passes through {cell} {display(instance)}')
        raise TraceError(f'{path}: more than 64 cells between two scan elements')

    def chain_lead(self, bit, blocks):
        for _ in range(64):
            driver = self.driver.get(bit)
            if driver is None:
                return False
            if driver[0] == 'port':
                return driver[1].startswith('scan_in[')
            if driver[0] == 'assign':
                bit = driver[1]
                continue
            _, instance, pin = driver
            cell = self.module.instances[instance][0]
            inputs = self.inputs(instance)
            if cell in blocks:
                return pin.startswith('scan_out[')
            if 'SCD' in inputs:
                return True
            if len(inputs) != 1:
                return False
            bit = self.pin_bit(instance, inputs[0])
        return False

    def scan_flops(self):
        return {name for name, (cell, pins) in self.module.instances.items()
                if self.directions[cell].get('SCD') == 'input'}

    def memory_fed(self, blocks=()):
        """Flops whose functional input is reached from a macro's read data."""
        loads = {}
        for name, (cell, pins) in self.module.instances.items():
            for pin in self.inputs(name):
                for bit in pins[pin]:
                    loads.setdefault(bit, []).append((name, pin))
        copies = {}
        for target, source in self.module.assigns:
            copies.setdefault(source, []).append(target)

        queue = [bit for bit, driver in self.driver.items()
                 if driver[0] == 'cell' and self.module.instances[driver[1]][0].startswith('RM_')]
        visited = set(queue)
        fed = set()
        while queue:
            bit = queue.pop()
            reached = list(copies.get(bit, []))
            for instance, pin in loads.get(bit, []):
                cell, pins = self.module.instances[instance]
                ports = self.directions[cell]
                if 'SCD' in ports:
                    if pin == 'D':
                        fed.add(display(instance))
                elif cell not in blocks and not cell.startswith('RM_') and 'GCLK' not in ports:
                    reached += [net for output, nets in pins.items() if ports.get(output) == 'output' for net in nets]
            for net in reached:
                if net not in visited:
                    visited.add(net)
                    queue.append(net)
        return fed

    def state_cells(self):
        """Sequential instances that are not scan flops, clock gates or macros."""
        found = []
        for name, (cell, pins) in self.module.instances.items():
            ports = self.directions[cell]
            if 'SCD' in ports or 'GCLK' in ports or cell.startswith('RM_'):
                continue
            if any(pin in ports for pin in ('CLK', 'GATE', 'GATE_N')):
                found.append(name)
        return found


def trace(netlist, chain_count, blocks):
    """Chains as lists of flop names, from scan_out back to scan_in."""
    chains = []
    for number in range(chain_count):
        path = f'chain {number}'
        flops = []
        seen = set()
        inverted = False
        bit = f'scan_out[{number}]'
        while True:
            element = netlist.source(bit, blocks, path)
            inverted ^= element[-1]
            if element[0] == 'port':
                if element[1] != f'scan_in[{number}]':
                    raise TraceError(f'{path}: starts at port {element[1]}, not at scan_in[{number}]')
                break
            if element[0] == 'block':
                _, instance, pin, _ = element
                index = int(re.match(r'scan_out\[(\d+)\]$', pin).group(1)) if pin.startswith('scan_out[') else None
                if index is None:
                    raise TraceError(f'{path}: reaches output {pin} of {display(instance)}')
                inner, inner_inverted = blocks[netlist.module.instances[instance][0]][index]
                flops.extend(f'{display(instance)}/{flop}' for flop in inner)
                inverted ^= inner_inverted
                bit = netlist.pin_bit(instance, f'scan_in[{index}]')
                continue
            instance = element[1]
            if instance in seen:
                raise TraceError(f'{path}: loops at {display(instance)}')
            seen.add(instance)
            flops.append(display(instance))
            bit = netlist.pin_bit(instance, 'SCD')
        chains.append((flops, inverted))
    return chains


# ----------------------------------------------------------------------------
# Chain reports of the flow
# ----------------------------------------------------------------------------


def read_report(path):
    """Chain number to (flops, last flop) from a scan chain report."""
    chains = {}
    for line in open(path):
        match = re.match(r'^(\d+)\s+(\S+)\s+(\d+)\s+\S+\s+(\S+)\s*$', line)
        if match:
            chains[int(match.group(1))] = (int(match.group(3)), match.group(4).replace('\\', ''))
    if not chains:
        raise TraceError(f'no chain lines in {path}')
    return chains


def cross_check(chains, report, numbers, label):
    problems = []
    for number in numbers:
        flops, _ = chains[number]
        if number not in report:
            problems.append(f'{label} chain {number} missing from the report')
            continue
        length, last = report[number]
        if len(flops) != length:
            problems.append(f'{label} chain {number}: {len(flops)} flops in the netlist, {length} in the report')
        if flops and flops[0] != last:
            problems.append(f'{label} chain {number}: last flop {flops[0]} in the netlist, {last} in the report')
    extra = sorted(set(report) - set(numbers))
    if extra:
        problems.append(f'{label} report lists chains {extra} that the netlist does not have')
    return problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def level_checks(netlist, chains, label):
    problems = []
    on_chain = {flop for flops, _ in chains for flop in flops}
    missing = sorted(display(flop) for flop in netlist.scan_flops() if display(flop) not in on_chain)
    if missing:
        problems.append(f'{label}: {len(missing)} scan flops on no chain, first {missing[0]}')
    state = netlist.state_cells()
    if state:
        problems.append(f'{label}: {len(state)} sequential cells without scan, first {display(state[0])}')
    return problems


def load(path, top):
    modules = Parser(open(path).read()).modules()
    if top not in modules:
        raise TraceError(f'module {top} not found in {path}')
    return modules[top]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--models', nargs='+', required=True, help='Verilog of every cell and macro')
    parser.add_argument('--engine', required=True, help='engine netlist')
    parser.add_argument('--engine-report', required=True)
    parser.add_argument('--top', help='top netlist; the chains of the full chip are traced')
    parser.add_argument('--top-report')
    parser.add_argument('--out', required=True, help='prefix of the chain files')
    args = parser.parse_args()
    if args.top and not args.top_report:
        parser.error('--top needs --top-report')

    try:
        directions = port_directions(args.models)
        engine_module = load(args.engine, 'azp_engine')
        engine = Netlist(engine_module, directions)
        engine_chains = trace(engine, 4, {})
        problems = level_checks(engine, engine_chains, 'azp_engine')
        problems += cross_check(engine_chains, read_report(args.engine_report), range(4), 'azp_engine')
        chains = engine_chains
        memory_fed = engine.memory_fed()

        if args.top:
            directions['azp_engine'] = engine_module.ports
            top_module = load(args.top, 'azp_top')
            top = Netlist(top_module, directions)
            chains = trace(top, 20, {'azp_engine': engine_chains})
            problems += level_checks(top, chains, 'azp_top')
            memory_fed = top.memory_fed({'azp_engine'}) | {
                f'{display(name)}/{flop}' for name, (cell, pins) in top_module.instances.items()
                if cell == 'azp_engine' for flop in memory_fed}
            top_report = read_report(args.top_report)
            problems += cross_check(chains, top_report, range(16, 20), 'azp_top')
            for number in range(16):
                own = [flop for flop in chains[number][0] if not flop.startswith('u_engine')]
                if own:
                    problems.append(f'azp_top chain {number}: {len(own)} top flops beside the engine chain')
    except (TraceError, OSError) as error:
        print(f'SCAN CHAINS FAIL {error}')
        return 1

    with open(args.out + '.svh', 'w') as header:
        header.write(f'// Generated by tests/scan/scan_chains.py from {args.top or args.engine}\n')
        header.write(f'localparam int CHAINS = {len(chains)};\n')
        header.write(f'localparam int LONGEST = {max(len(flops) for flops, _ in chains)};\n')
        lengths = ', '.join(str(len(flops)) for flops, _ in chains)
        header.write(f'localparam int CHAIN_LENGTH [CHAINS] = \'{{{lengths}}};\n')

    # Flops behind a macro's read data may capture a value that no chain set
    with open(args.out + '.txt', 'w') as listing:
        for number, (flops, inverted) in enumerate(chains):
            for position, flop in enumerate(flops):
                source = 'memory' if flop in memory_fed else 'logic'
                listing.write(f'{number} {position} {source} {flop}\n')

    print(f'{"chain":<6} {"flops":>6} {"inverting":>9}  last flop')
    for number, (flops, inverted) in enumerate(chains):
        print(f'{number:<6} {len(flops):>6} {"yes" if inverted else "no":>9}  {flops[0] if flops else "-"}')
    for problem in problems:
        print(f'SCAN CHAINS FAIL {problem}')
    if problems:
        return 1
    print(f'SCAN CHAINS PASS {len(chains)} chains traced and matched to the flow reports')
    return 0


if __name__ == '__main__':
    sys.exit(main())
