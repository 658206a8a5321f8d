#!/usr/bin/env python3
# ============================================================================
# check_upf.py : netlist against the power intent
# ============================================================================

import argparse
import itertools
import json
import os
import re
import subprocess
import sys
import tempfile
import tkinter

# ----------------------------------------------------------------------------
# Power intent
# ----------------------------------------------------------------------------

UPF_COMMANDS = ['upf_version', 'set_design_top', 'create_supply_port', 'create_supply_net',
                'connect_supply_net', 'create_power_domain', 'set_domain_supply_net', 'set_isolation',
                'set_level_shifter', 'add_port_state', 'create_pst', 'add_pst_state']


def read_upf(path):
    """Runs the UPF in a Tcl interpreter and returns every command with its words."""
    tcl = tkinter.Tcl()
    tcl.eval('set ::upf_commands {}')
    for command in UPF_COMMANDS:
        tcl.eval(f'proc {command} {{args}} {{lappend ::upf_commands [linsert $args 0 {command}]}}')
    try:
        tcl.eval(f'source {{{path}}}')
    except tkinter.TclError as error:
        sys.exit(f'error: cannot read {path}: {error}')
    return [list(tcl.splitlist(entry)) for entry in tcl.splitlist(tcl.eval('set ::upf_commands'))]


def options(words):
    """Option dictionary of one UPF command; a bare flag maps to True."""
    result = {}
    index = 1
    while index < len(words):
        word = words[index]
        if word.startswith('-'):
            if index + 1 < len(words) and not words[index + 1].startswith('-'):
                result[word] = words[index + 1]
                index += 2
            else:
                result[word] = True
                index += 1
        else:
            result.setdefault('name', word)
            index += 1
    return result


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


def read_liberty(paths):
    """Cell name to its pins (direction, function) and whether it holds state."""
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = list(re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            parts = re.split(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body)
            for name, pin_body in zip(parts[1::2], parts[2::2]):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                pins[name] = (direction.group(1) if direction else None, function.group(1) if function else None)
            sequential = re.search(r'\b(ff|latch|statetable)\s*\(', body) is not None
            cells[match.group(1)] = {'pins': pins, 'sequential': sequential}
    return cells


def evaluate(function, values):
    """Value of a Liberty function for a dictionary of pin values."""
    expression = function.replace('!', ' not ').replace('*', ' and ').replace('&', ' and ')
    expression = expression.replace('+', ' or ').replace('|', ' or ').replace('^', ' != ')
    expression = re.sub(r"(\w+)'", r' (not \1) ', expression)
    return bool(eval(expression, {}, {pin: bool(value) for pin, value in values.items()}))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------


def read_netlist(netlist, liberty_paths, top):
    """Flat module of the netlist in yosys JSON form, with aliases merged."""
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, 'netlist.json')
        script = ''.join(f'read_liberty -lib {path}; ' for path in liberty_paths)
        script += f'read_verilog {netlist}; hierarchy -check -top {top}; write_json {output}'
        run = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True,
                             env=dict(os.environ, TMPDIR='/tmp'))
        if run.returncode != 0:
            sys.exit(f'error: yosys could not read {netlist}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}')
        design = json.load(open(output))
    return design['modules'][top]


class Netlist:
    def __init__(self, module):
        self.cells = module['cells']
        self.ports = module['ports']
        self.drivers = {}
        self.loads = {}
        self.names = {}
        self.nets = {name: net['bits'] for name, net in module['netnames'].items()}
        for name, net in module['netnames'].items():
            for bit in net['bits']:
                if isinstance(bit, int):
                    self.names.setdefault(bit, f'{name}[{net["bits"].index(bit)}]' if len(net['bits']) > 1 else name)
        for name, port in self.ports.items():
            for position, bit in enumerate(port['bits']):
                target = self.drivers if port['direction'] == 'input' else self.loads
                target.setdefault(bit, []).append(('port', name, position))
        for name, cell in self.cells.items():
            for pin, bits in cell['connections'].items():
                direction = cell['port_directions'].get(pin)
                for position, bit in enumerate(bits):
                    if direction in ('output', 'inout'):
                        self.drivers.setdefault(bit, []).append((name, pin, position))
                    if direction in ('input', 'inout'):
                        self.loads.setdefault(bit, []).append((name, pin, position))

    def name(self, bit):
        return self.names.get(bit, str(bit))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, what, detail):
        print(f'{"PASS" if ok else "FAIL"} {what}: {detail}')
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def pin_label(pin, position, width):
    return f'{pin}[{position}]' if width > 1 else pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--upf', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True, help='cells, macros and the engine view')
    parser.add_argument('--top', default='azp_top')
    parser.add_argument('--sequencer', default='u_power_seq', help='scope of the registers that drive isolation')
    parser.add_argument('--test-input', default='scan_mode', help='port that may open the clamps')
    args = parser.parse_args()

    for path in [args.upf, args.netlist] + args.liberty:
        if not os.path.isfile(path):
            sys.exit(f'error: missing {path}')
    report = Report()
    library = read_liberty(args.liberty)
    netlist = Netlist(read_netlist(args.netlist, args.liberty, args.top))
    upf = read_upf(args.upf)

    # ========================================================================
    # Domains
    # ========================================================================

    domains = {}
    supplies = {}
    strategies = []
    for words in upf:
        option = options(words)
        if words[0] == 'set_design_top':
            report.item(words[1] == args.top, 'design top', f'UPF top {words[1]}, netlist top {args.top}')
        elif words[0] == 'create_power_domain':
            domains[option['name']] = option
        elif words[0] == 'set_domain_supply_net':
            supplies[option['name']] = option
        elif words[0] == 'set_isolation':
            strategies.append(option)

    scope_domains = [name for name, domain in domains.items() if domain.get('-include_scope')]
    element_domains = {name: domain['-elements'] for name, domain in domains.items() if '-elements' in domain}
    report.item(len(scope_domains) == 1 and len(domains) == len(element_domains) + 1, 'domain list',
                f'{", ".join(domains)}; top scope in {", ".join(scope_domains) or "none"}')
    always_on = scope_domains[0] if scope_domains else None

    engines = {}
    for name, elements in element_domains.items():
        for element in tkinter.Tcl().splitlist(elements):
            engines[element.replace('/', '.')] = name
    switched = sorted(set(engines.values()))

    # engine instances are exactly the elements of the switched domains
    element_types = {netlist.cells[element]['type'] for element in engines if element in netlist.cells}
    missing = [element for element in engines if element not in netlist.cells]
    same_type = sorted(name for name, cell in netlist.cells.items() if cell['type'] in element_types)
    report.item(not missing and len(element_types) == 1 and same_type == sorted(engines),
                f'{", ".join(switched)} elements',
                f'{" ".join(sorted(engines))} are exactly the {len(same_type)} instances of '
                f'{", ".join(sorted(element_types))}' + (f'; missing in the netlist: {" ".join(missing)}' if missing else ''))
    engine_type = next(iter(element_types)) if len(element_types) == 1 else None

    nested = [element for element in engines for engine in engines if element != engine and element.startswith(engine + '.')]
    report.item(not nested, 'no other domain inside an engine',
                'no element lies below an engine instance' if not nested else ' '.join(nested))

    others = [name for name in netlist.cells if name not in engines]
    report.item(always_on is not None, f'{always_on} cells',
                f'{len(others)} cells, every cell but the {len(engines)} engines, by the top scope')

    for name in domains:
        supply = supplies.get(name, {})
        report.item('-primary_power_net' in supply, f'{name} supply',
                    f'power {supply.get("-primary_power_net")}, ground {supply.get("-primary_ground_net")}')
    always_on_power = supplies.get(always_on, {}).get('-primary_power_net')
    switched_power = {supplies.get(name, {}).get('-primary_power_net') for name in switched}
    report.item(always_on_power not in switched_power, 'switched and always-on supplies differ',
                f'{always_on_power} against {", ".join(sorted(str(power) for power in switched_power))}')

    # ========================================================================
    # Isolation strategy
    # ========================================================================

    output_strategies = [strategy for strategy in strategies
                         if strategy.get('-domain') in switched and strategy.get('-applies_to') in ('outputs', 'both')
                         and not strategy.get('-no_isolation')]
    if len(output_strategies) != 1:
        report.item(False, 'output isolation strategy', f'{len(output_strategies)} strategies isolate the engine outputs')
        print(f'UPF CHECK FAIL ({report.failed} of {report.passed + report.failed} items)')
        sys.exit(1)
    strategy = output_strategies[0]
    enable_name = strategy.get('-isolation_signal')
    active_low = strategy.get('-isolation_sense') == 'low'
    clamp_value = strategy.get('-clamp_value')
    report.item(strategy.get('-isolation_power_net') == always_on_power and strategy.get('-location') == 'parent'
                and clamp_value in ('0', '1') and enable_name is not None,
                f'strategy {strategy["name"]}',
                f'clamp to {clamp_value} while {enable_name} is {strategy.get("-isolation_sense")}, '
                f'on {strategy.get("-isolation_power_net")}, location {strategy.get("-location")}')

    clamps = {}
    for entry in tkinter.Tcl().splitlist(strategy.get('-instance', '')):
        instance, pin = tkinter.Tcl().splitlist(entry)
        clamps[instance.replace('/', '.')] = pin
    absent = [clamp for clamp in clamps if clamp not in netlist.cells]
    report.item(clamps and not absent, 'clamp instances',
                f'{len(clamps)} listed, {len(clamps) - len(absent)} found in the netlist'
                + (f'; missing: {" ".join(absent[:6])}' if absent else ''))

    # ========================================================================
    # Engine outputs
    # ========================================================================

    fed_clamps = {}
    for engine in sorted(engines):
        cell = netlist.cells.get(engine)
        if cell is None:
            continue
        for pin, bits in sorted(cell['connections'].items()):
            direction = cell['port_directions'].get(pin)
            faults = []
            if direction == 'output':
                for position, bit in enumerate(bits):
                    label = pin_label(pin, position, len(bits))
                    drivers = netlist.drivers.get(bit, [])
                    loads = netlist.loads.get(bit, [])
                    if not isinstance(bit, int) or len(drivers) != 1:
                        faults.append(f'{label} has {len(drivers)} drivers')
                        continue
                    if not loads:
                        faults.append(f'{label} reaches no clamp')
                    for load in loads:
                        if load[0] in clamps and load[1] in clamp_inputs(library, netlist.cells[load[0]]['type']):
                            fed_clamps.setdefault(load[0], []).append((f'{engine}.{label}', load[1]))
                        elif load[0] != 'port' and is_diode(library, netlist.cells[load[0]]['type']):
                            continue
                        elif load[0] == 'port':
                            faults.append(f'{label} drives port {load[1]} unclamped')
                        else:
                            faults.append(f'{label} drives {netlist.cells[load[0]]["type"]} {load[0]} pin {load[1]}, not a clamp')
                report.item(not faults, f'{engine} output {pin}',
                            f'{len(bits)} bits, each only to an input of listed clamps and to antenna diodes' if not faults
                            else '; '.join(faults[:4]) + (f' and {len(faults) - 4} more' if len(faults) > 4 else ''))
            elif direction == 'input':
                for position, bit in enumerate(bits):
                    label = pin_label(pin, position, len(bits))
                    if not isinstance(bit, int):
                        continue
                    drivers = netlist.drivers.get(bit, [])
                    if len(drivers) != 1:
                        faults.append(f'{label} has {len(drivers)} drivers')
                    for driver in drivers:
                        if driver[0] in engines:
                            faults.append(f'{label} driven by {driver[0]}.{driver[1]}')
                report.item(not faults, f'{engine} input {pin}',
                            f'{len(bits)} bits, each from {always_on} logic, a port or a constant' if not faults
                            else '; '.join(faults[:4]) + (f' and {len(faults) - 4} more' if len(faults) > 4 else ''))

    unfed = [clamp for clamp in clamps if clamp in netlist.cells and len(fed_clamps.get(clamp, [])) != 1]
    report.item(not unfed, 'clamp data pins',
                f'every listed clamp is fed by exactly one engine output' if not unfed
                else f'{len(unfed)} clamps not fed by exactly one engine output, first {unfed[0]}')

    # ========================================================================
    # Clamp cells and enable
    # ========================================================================

    enable_bits = netlist.nets.get(enable_name)
    report.item(enable_bits is not None and len(enable_bits) == 1, f'isolation signal {enable_name}',
                'a net of the top' if enable_bits else 'no such net in the netlist')
    enable_bit = enable_bits[0] if enable_bits else None

    groups = {}
    for clamp, data_pin in clamps.items():
        if clamp in netlist.cells:
            groups.setdefault(clamp.split('.')[0], []).append((clamp, data_pin))
    for group, members in sorted(groups.items()):
        faults = []
        types = set()
        for clamp, data_pin in members:
            cell = netlist.cells[clamp]
            # Repair may swap the two inputs of a clamp gate, so the data pin
            # is the one that the engine output reaches.
            if len(fed_clamps.get(clamp, [])) == 1:
                data_pin = fed_clamps[clamp][0][1]
            types.add(cell['type'])
            pins = library.get(cell['type'], {}).get('pins', {})
            inputs = [pin for pin, (direction, _) in pins.items() if direction == 'input']
            outputs = [pin for pin, (direction, function) in pins.items() if direction == 'output' and function]
            if len(inputs) != 2 or len(outputs) != 1 or data_pin not in inputs:
                faults.append(f'{clamp} is {cell["type"]}, not a two-input gate with data pin {data_pin}')
                continue
            enable_pin = [pin for pin in inputs if pin != data_pin][0]
            function = pins[outputs[0]][1]
            isolating = 0 if active_low else 1
            for data in (0, 1):
                if evaluate(function, {data_pin: data, enable_pin: isolating}) != (clamp_value == '1'):
                    faults.append(f'{clamp} does not give {clamp_value} while isolating')
                if evaluate(function, {data_pin: data, enable_pin: 1 - isolating}) != bool(data):
                    faults.append(f'{clamp} does not pass its data while open')
            source, inverted = trace_buffers(netlist, library, cell['connections'][enable_pin][0])
            if source != enable_bit or inverted:
                faults.append(f'{clamp} pin {enable_pin} on {netlist.name(source)}'
                              + (' inverted' if inverted else '') + f', not {enable_name}')
        report.item(not faults, f'{group} clamps',
                    f'{len(members)} {", ".join(sorted(types))}, enable on {enable_name}' if not faults
                    else '; '.join(sorted(set(faults))[:4]))

    # ========================================================================
    # Isolation enable source
    # ========================================================================

    if enable_bit is not None:
        check_enable_cone(netlist, library, enable_bit, enable_name, active_low, args, engines, report)

    verdict = 'PASS' if report.failed == 0 else 'FAIL'
    print(f'UPF CHECK {verdict} ({report.passed} of {report.passed + report.failed} items passed)')
    sys.exit(0 if report.failed == 0 else 1)


def clamp_inputs(library, cell_type):
    """Input pins of a clamp cell."""
    pins = library.get(cell_type, {}).get('pins', {})
    return [pin for pin, (direction, _) in pins.items() if direction == 'input']


def is_diode(library, cell_type):
    """An antenna diode: a known cell with inputs only, which passes nothing on."""
    cell = library.get(cell_type)
    if cell is None or cell['sequential'] or not cell['pins']:
        return False
    return all(direction == 'input' for direction, _ in cell['pins'].values())


def single_input(library, cell_type):
    """Input pin and inversion of a buffer or inverter cell, or None."""
    pins = library.get(cell_type, {}).get('pins', {})
    if library.get(cell_type, {}).get('sequential'):
        return None
    inputs = [pin for pin, (direction, _) in pins.items() if direction == 'input']
    outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == 'output' and function]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    pin = inputs[0]
    if evaluate(outputs[0][1], {pin: 1}) and not evaluate(outputs[0][1], {pin: 0}):
        return pin, False
    if evaluate(outputs[0][1], {pin: 0}) and not evaluate(outputs[0][1], {pin: 1}):
        return pin, True
    return None


def trace_buffers(netlist, library, bit):
    """Follows buffers and inverters back from a net to the first other driver."""
    inverted = False
    for _ in range(64):
        drivers = netlist.drivers.get(bit, [])
        if len(drivers) != 1 or drivers[0][0] == 'port':
            return bit, inverted
        cell = netlist.cells[drivers[0][0]]
        found = single_input(library, cell['type'])
        if found is None:
            return bit, inverted
        bit = cell['connections'][found[0]][0]
        inverted ^= found[1]
    return bit, inverted


def check_enable_cone(netlist, library, enable_bit, enable_name, active_low, args, engines, report):
    """The enable must come through combinational cells from the sequencer and the test input."""
    sources = {}
    faults = []
    gates = {}
    stack = [enable_bit]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if not isinstance(bit, int):
            sources[bit] = f'constant {bit}'
            continue
        drivers = netlist.drivers.get(bit, [])
        if len(drivers) != 1:
            faults.append(f'{netlist.name(bit)} has {len(drivers)} drivers')
            continue
        name, pin, _ = drivers[0]
        if name == 'port':
            sources[bit] = f'port {pin}'
            if pin != args.test_input:
                faults.append(f'port {pin} reaches the enable')
            continue
        cell = netlist.cells[name]
        if name in engines:
            faults.append(f'engine {name} pin {pin} reaches the enable')
            continue
        entry = library.get(cell['type'])
        if entry is None:
            faults.append(f'{cell["type"]} {name} is not a library cell')
            continue
        if entry['sequential']:
            sources[bit] = f'{name}.{pin}'
            if not name.lstrip('\\').startswith(args.sequencer + '.'):
                faults.append(f'register {name} outside {args.sequencer} reaches the enable')
            continue
        function = entry['pins'][pin][1]
        if not function:
            faults.append(f'{cell["type"]} {name} pin {pin} has no function')
            continue
        gates[bit] = (cell, function)
        for input_pin, (direction, _) in entry['pins'].items():
            if direction == 'input':
                stack.append(cell['connections'][input_pin][0])

    registers = sorted(label for label in sources.values() if not label.startswith(('port', 'constant')))
    report.item(not faults and registers, f'{enable_name} sources',
                f'{len(gates)} gates from {", ".join(sorted(sources.values()))}' if not faults
                else '; '.join(faults[:4]))
    if faults or len(sources) > 12:
        return

    # Truth table of the enable over its sources
    order = sorted(sources, key=lambda bit: sources[bit])
    test_bits = [bit for bit in order if sources[bit] == f'port {args.test_input}']
    isolated_values = set()
    open_in_test = True
    for values in itertools.product((0, 1), repeat=len(order)):
        known = dict(zip(order, values))
        for bit in order:
            if isinstance(bit, str):
                known[bit] = int(bit == '1')
        level = cone_value(enable_bit, known, gates)
        isolating = level == (0 if active_low else 1)
        if any(known[bit] for bit in test_bits):
            open_in_test = open_in_test and not isolating
        else:
            isolated_values.add(isolating)
    report.item(isolated_values == {True, False}, f'{enable_name} function',
                'isolates for some register values and opens for others with the test input low')
    report.item(bool(test_bits) and open_in_test, f'{enable_name} in test',
                f'{args.test_input} high opens every clamp' if test_bits else f'{args.test_input} does not reach the enable')


def cone_value(bit, known, gates):
    if bit in known:
        return known[bit]
    cell, function = gates[bit]
    values = {}
    for pin, bits in cell['connections'].items():
        if cell['port_directions'].get(pin) == 'input':
            values[pin] = cone_value(bits[0], known, gates)
    known[bit] = int(evaluate(function, values))
    return known[bit]


if __name__ == '__main__':
    main()
