#!/usr/bin/env python3
# ============================================================================
# switch_scan_term.py : top netlist copy without the switch's scan term
# ============================================================================

import argparse
import re
import sys

from scan_chains import Netlist, Parser, TraceError, display, port_directions

SWITCH = 'az_switch_en'
SCAN_MODE = 'scan_mode'
SEARCH_DEPTH = 16


def engine_ports(path):
    """Port directions of azp_engine from its declarations alone."""
    text = open(path).read()
    start = text.find('module azp_engine')
    end = text.find('endmodule', start)
    if start < 0:
        raise TraceError(f'module azp_engine not found in {path}')
    declaration = re.compile(r'^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;', re.M)
    return {name: direction for direction, name in declaration.findall(text, start, end)}


def buffered_from(netlist, bit):
    """Top port behind a net through buffers and inverters alone, with the inverter count."""
    inverters = 0
    for _ in range(64):
        driver = netlist.driver.get(bit)
        if driver is None:
            return None, inverters
        if driver[0] == 'port':
            return driver[1], inverters
        if driver[0] == 'assign':
            bit = driver[1]
            continue
        _, instance, _ = driver
        cell = netlist.module.instances[instance][0]
        inputs = netlist.inputs(instance)
        if len(inputs) != 1 or not re.match(r'sg13g2_(buf|inv|dlygate)', cell):
            return None, inverters
        inverters += cell.startswith('sg13g2_inv')
        bit = netlist.pin_bit(instance, inputs[0])
    return None, inverters


def sequential(netlist, instance):
    cell = netlist.module.instances[instance][0]
    ports = netlist.directions[cell]
    return cell == 'azp_engine' or cell.startswith('RM_') or any(pin in ports for pin in ('CLK', 'GATE', 'GATE_N'))


def scan_terms(netlist):
    """Gate inputs in the logic cone of the switch enable that scan_mode feeds."""
    found = []
    seen = set()
    queue = [(SWITCH, 0)]
    while queue:
        bit, depth = queue.pop(0)
        driver = netlist.driver.get(bit)
        if driver is None or driver[0] == 'port':
            continue
        if driver[0] == 'assign':
            queue.append((driver[1], depth))
            continue
        instance = driver[1]
        if instance in seen or sequential(netlist, instance):
            continue
        seen.add(instance)
        inputs = netlist.inputs(instance)
        if len(inputs) == 1:
            queue.append((netlist.pin_bit(instance, inputs[0]), depth))
            continue
        for pin in inputs:
            source = netlist.pin_bit(instance, pin)
            port, inverters = buffered_from(netlist, source)
            if port == SCAN_MODE:
                found.append((instance, pin, inverters))
            elif depth < SEARCH_DEPTH:
                queue.append((source, depth + 1))
    return found


def load(path, directions):
    modules = Parser(open(path).read()).modules()
    if 'azp_top' not in modules:
        raise TraceError(f'module azp_top not found in {path}')
    return Netlist(modules['azp_top'], directions)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--models', nargs='+', required=True, help='Verilog of every cell and macro')
    parser.add_argument('--engine', required=True, help='engine netlist, read for its port directions')
    parser.add_argument('--netlist', required=True, help='top netlist')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        directions = port_directions(args.models)
        directions['azp_engine'] = engine_ports(args.engine)
        netlist = load(args.netlist, directions)
        terms = scan_terms(netlist)
        if len(terms) != 1:
            listed = ', '.join(f'{display(name)} pin {pin}' for name, pin, _ in terms) or 'none'
            raise TraceError(f'{len(terms)} gate inputs fed by {SCAN_MODE} in the cone of {SWITCH}: {listed}')
        instance, pin, inverters = terms[0]
        cell = netlist.module.instances[instance][0]

        # The pin takes the value that it has with scan_mode low
        value = inverters % 2
        text = open(args.netlist).read()
        name = re.escape(display(instance))
        match = re.search(rf'(?:\\{name}\s|\b{name}\s)\s*\((.*?)\);', text, re.S)
        if not match:
            raise TraceError(f'instance {display(instance)} not found in the text of {args.netlist}')
        connections, count = re.subn(rf'\.{pin}\(\s*(?:\\\S+\s|[^()\s]+)\s*\)', f".{pin}(1'b{value})", match.group(1))
        if count != 1:
            raise TraceError(f'pin {pin} of {display(instance)} not found')
        with open(args.out, 'w') as out:
            out.write(text[:match.start(1)] + connections + text[match.end(1):])

        left = scan_terms(load(args.out, directions))
        if left:
            raise TraceError(f'{SCAN_MODE} still reaches {SWITCH} in {args.out}')
    except (TraceError, OSError) as error:
        print(f'SWITCH SCAN TERM FAIL {error}')
        return 1

    plural = '' if inverters == 1 else 's'
    print(f'{SCAN_MODE} reaches pin {pin} of {cell} {display(instance)} through {inverters} inverter{plural}')
    print(f"pin {pin} tied to 1'b{value}, its value with {SCAN_MODE} low, in {args.out}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
