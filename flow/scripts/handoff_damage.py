# ------------------------------------------------------------------------------
# handoff_damage.py: bad copies of hand-off views
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def lef_without_pin(text, pin):
    return re.subn(rf"\n  PIN {re.escape(pin)}\n.*?\n  END {re.escape(pin)}\n", "\n", text, flags=re.S)


def liberty_renamed(text, cell):
    return re.subn(rf'\bcell \("{re.escape(cell)}"\)', f'cell ("{cell}_renamed")', text)


def netlist_unknown_cell(text, cell):
    return re.subn(rf"^( *){re.escape(cell)} ", rf"\g<1>{cell}_unknown ", text, count=1, flags=re.M)


# The net's name map entry gives its index, and its *D_NET section goes.
def spef_without_net(text, net):
    index = re.search(rf"^(\*\d+) {re.escape(net)}$", text, flags=re.M)
    if not index:
        return text, 0
    return re.subn(rf"^\*D_NET {re.escape(index.group(1))} .*?^\*END\n", "", text, count=1, flags=re.S | re.M)


def spef_renamed_net(text, net):
    return re.subn(rf"^(\*\d+) {re.escape(net)}$", rf"\g<1> {net}_renamed", text, count=1, flags=re.M)


def sdc_without_input_delays(text, port):
    return re.subn(rf"^set_input_delay .*\[get_ports \{{{re.escape(port)}(\[\d+\])?\}}\]\n", "", text, flags=re.M)


DAMAGE = {
    "lef-pin": lef_without_pin,
    "liberty-cell": liberty_renamed,
    "netlist-cell": netlist_unknown_cell,
    "spef-net": spef_without_net,
    "spef-name": spef_renamed_net,
    "sdc-input-delay": sdc_without_input_delays,
}

parser = argparse.ArgumentParser()
parser.add_argument("damage", choices=DAMAGE)
parser.add_argument("name", help="pin, cell, net or port to damage")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

text, count = DAMAGE[args.damage](open(args.source).read(), args.name)
if not count:
    sys.exit(f"handoff_damage: {args.name} not found in {args.source}")
open(args.target, "w").write(text)
print(f"handoff_damage: {args.damage} {args.name}, {count} edits, {args.target}")
