#!/usr/bin/env python3
# ============================================================================
# cut_chain.py : netlist copy with one scan flop pin tied low
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--listing', required=True, help='chain listing written by scan_chains.py')
    parser.add_argument('--chain', type=int, required=True)
    parser.add_argument('--position', type=int, required=True, help='flops counted back from scan_out')
    parser.add_argument('--pin', choices=['SCD', 'SCE'], required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    flop = None
    for line in open(args.listing):
        number, position, source, name = line.split(None, 3)
        if int(number) == args.chain and int(position) == args.position:
            flop = name.strip()
    if flop is None:
        sys.exit(f'cut_chain.py: chain {args.chain} has no flop at position {args.position}')

    text = open(args.netlist).read()
    name = re.escape(flop)
    instance = re.search(rf'(?:\\{name}\s|\b{name}\s)\s*\((.*?)\);', text, re.S)
    if not instance:
        sys.exit(f'cut_chain.py: instance {flop} not found in {args.netlist}')
    connections, count = re.subn(rf'\.{args.pin}\(\s*(?:\\\S+\s|[^()\s]+)\s*\)', f".{args.pin}(1'b0)",
                                 instance.group(1))
    if count != 1:
        sys.exit(f'cut_chain.py: pin {args.pin} of {flop} not found')
    with open(args.out, 'w') as out:
        out.write(text[:instance.start(1)] + connections + text[instance.end(1):])
    print(f'{args.pin} of {flop} (chain {args.chain}, position {args.position}) tied low in {args.out}')


if __name__ == '__main__':
    sys.exit(main())
