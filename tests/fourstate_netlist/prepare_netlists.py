#!/usr/bin/env python3
# ============================================================================
# prepare_netlists.py : netlist copies for the four-state bench
# ============================================================================

import argparse
import re
import sys

# Kit cells replaced by wrappers of fourstate_cells.sv, by supply domain.
# The top's clock gates keep the kit model.
SWITCHED = {
    'sg13g2_sdfrbpq_1':                'switched_sg13g2_sdfrbpq_1',
    'sg13g2_sdfrbpq_2':                'switched_sg13g2_sdfrbpq_2',
    'sg13g2_slgcp_1':                  'switched_sg13g2_slgcp_1',
    'RM_IHPSG13_1P_256x32_c2_bm_bist': 'switched_RM_IHPSG13_1P_256x32_c2_bm_bist',
}
ALWAYS_ON = {
    'sg13g2_sdfrbpq_1':                'always_on_sg13g2_sdfrbpq_1',
    'sg13g2_sdfrbpq_2':                'always_on_sg13g2_sdfrbpq_2',
    'sg13g2_slgcp_1':                  'sg13g2_slgcp_1',
    'RM_IHPSG13_1P_256x64_c2_bm_bist': 'always_on_RM_IHPSG13_1P_256x64_c2_bm_bist',
}
FLOPS = {'sg13g2_sdfrbpq_1', 'sg13g2_sdfrbpq_2'}

# Icarus takes minutes over a net that reaches thousands of module ports, so
# the engine's new vdd_az port reaches the wrappers through buffers of this
# many loads each.
SUPPLY_LOADS = 32

INSTANCE = re.compile(r'^(\s*)(\w+)(\s+)(\\\S+\s|\w+)(\s*\()', re.M)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


def liberty_cells(liberty_files):
    """Names of all cells, and of those that hold state."""
    cells = set()
    sequential = set()
    for path in liberty_files:
        text = open(path).read()
        starts = list(re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cells.add(match.group(1))
            if re.search(r'\b(ff|latch|statetable|memory)\s*\(|clock_gating_integrated_cell', body):
                sequential.add(match.group(1))
    return cells, sequential


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------


def wrap(text, name, cells, sequential, wrappers, black_boxes, supply=None):
    counts = {}
    missing = set()
    wrapped = 0

    def replace(match):
        nonlocal wrapped
        cell = match.group(2)
        if cell in ('module', 'input', 'output', 'inout', 'wire', 'assign') or cell in black_boxes:
            return match.group(0)
        if cell not in wrappers:
            if cell in sequential or cell not in cells:
                missing.add(cell)
            return match.group(0)
        counts[cell] = counts.get(cell, 0) + 1
        pins = ''
        if supply and wrappers[cell].startswith('switched_'):
            pins = f'.VDD_AZ({supply}_{wrapped // SUPPLY_LOADS}), '
            wrapped += 1
        return f'{match.group(1)}{wrappers[cell]}{match.group(3)}{match.group(4)}{match.group(5)}{pins}'

    text = INSTANCE.sub(replace, text)
    if missing:
        sys.exit(f'error: {name}: no four-state wrapper for {", ".join(sorted(missing))}')
    for cell, count in sorted(counts.items()):
        print(f'{name}: {count} {cell} as {wrappers[cell]}')
    if supply:
        header = re.search(r'^module\s+\w+\s*\(', text, re.M)
        body = text.index(');', header.end()) + 2
        buffers = [f' wire {supply}_{index};\n buf ({supply}_{index}, {supply});\n'
                   for index in range((wrapped + SUPPLY_LOADS - 1) // SUPPLY_LOADS)]
        text = (text[:header.end()] + f'{supply},\n    ' + text[header.end():body]
                + f'\n input {supply};\n' + ''.join(buffers) + text[body:])
    return text, sum(counts.get(cell, 0) for cell in FLOPS)


def clamp_enable_probes(top):
    """Enable pin of each engine's bit-0 clamp, the input that no engine drives.

    Repair may swap the two inputs of a clamp gate, so the pin is found in the
    netlist rather than assumed.
    """
    engine_nets = set()
    for block in re.findall(r'^\s*azp_engine\s+\w+\s*\((.*?)\);', top, re.M | re.S):
        engine_nets.update(net.strip() for net in re.findall(r'\.\w+\s*\(([^()]*)\)', block))
    probes = []
    for engine in range(4):
        name = f'u_clamp{engine}.g_bit[0].u_gate'
        match = re.search(r'\\' + re.escape(name) + r'\s*\((.*?)\);', top, re.S)
        if match is None:
            sys.exit(f'error: clamp {name} not found in the top netlist')
        pins = dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', match.group(1)))
        enables = [pin for pin in ('A', 'B') if pin in pins and pins[pin] not in engine_nets]
        if len(enables) != 1:
            sys.exit(f'error: clamp {name} has {len(enables)} inputs that no engine drives')
        probes.append(f'dut.\\{name} .{enables[0]}')
    return probes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--engine', required=True, help='engine netlist, module azp_engine')
    parser.add_argument('--top', required=True, help='top netlist, module azp_top')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out-engine', required=True)
    parser.add_argument('--out-top', required=True)
    parser.add_argument('--out-flops', required=True, help='include file with the count of always-on flops')
    parser.add_argument('--out-clamps', required=True, help='include file with the clamp enable probes')
    args = parser.parse_args()

    cells, sequential = liberty_cells(args.liberty)

    engine = open(args.engine).read()
    if len(re.findall(r'^module\s+azp_engine\b', engine, re.M)) != 1 or len(re.findall(r'^module\b', engine, re.M)) != 1:
        sys.exit(f'error: {args.engine} does not hold exactly one module, azp_engine')
    engine = re.sub(r'^module\s+azp_engine\b', 'module azp_engine_core', engine, flags=re.M)
    engine, _ = wrap(engine, 'engine', cells, sequential, SWITCHED, set(), supply='vdd_az')

    top = open(args.top).read()
    if len(re.findall(r'^module\s+azp_top\b', top, re.M)) != 1 or len(re.findall(r'^module\b', top, re.M)) != 1:
        sys.exit(f'error: {args.top} does not hold exactly one module, azp_top')
    engines = re.findall(r'^\s*azp_engine\s+(\w+)\s*\(', top, re.M)
    if sorted(engines) != [f'u_engine{k}' for k in range(4)]:
        sys.exit(f'error: {args.top} instantiates azp_engine as {engines}, not u_engine0 to u_engine3')
    probes = clamp_enable_probes(top)
    top, flops = wrap(top, 'top', cells, sequential, ALWAYS_ON, {'azp_engine'})
    if flops == 0:
        sys.exit(f'error: no flops found in {args.top}')

    open(args.out_engine, 'w').write(engine)
    open(args.out_top, 'w').write(top)
    open(args.out_flops, 'w').write('// Generated by tests/fourstate_netlist/prepare_netlists.py\n'
                                    f'localparam int ALWAYS_ON_FLOPS = {flops};\n')
    open(args.out_clamps, 'w').write('// Generated by tests/fourstate_netlist/prepare_netlists.py\n'
                                     f'wire [3:0] clamps_open = {{{", ".join(reversed(probes))}}};\n')
    print(f'top: {flops} always-on flops')
    print(f'top: clamp enables at {", ".join(probes)}')


if __name__ == '__main__':
    main()
