#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# antenna_strict.py: verdict on the strict antenna deck's report
# ------------------------------------------------------------------------------

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# Cumulative ratio that each metal step of the deck compares
STEPS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}

parser = argparse.ArgumentParser()
parser.add_argument("--lyrdb", required=True)
parser.add_argument("--limit", type=float, required=True, help="metal ratio of rule Ant.b")
parser.add_argument("--tolerated", type=float, required=True,
                    help="highest Ant.b ratio that is listed and not failed")
args = parser.parse_args()

try:
    root = ElementTree.parse(args.lyrdb).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"ANTENNA STRICT FAIL: cannot read {args.lyrdb}: {error}")
    sys.exit(1)

categories = {node.findtext("name") for node in root.iter("category") if node.find("name") is not None}
if not any(name.startswith("Ant.b_") for name in categories):
    print("ANTENNA STRICT FAIL: the report has no Ant.b category, so the deck did not run its metal steps")
    sys.exit(1)

# Markers by gate shape (each transistor of an input apart), with the highest
# ratio over the metal steps
gates = {}
for item in root.find("items") or []:
    rule = item.findtext("category").strip("'")
    values = [value.text or "" for value in item.find("values")]
    place = re.search(r"\(([-\d.]+),([-\d.]+)", values[0] if values else "")
    where = f"({place.group(1)}, {place.group(2)})" if place else "(unknown place)"
    properties = {}
    for value in values[1:]:
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match:
            properties[match.group(1)] = float(match.group(2))
    layer = rule[len("Ant.b_"):] if rule.startswith("Ant.b_") else None
    ratio = properties.get(STEPS.get(layer, ""))
    first, highest, unread = gates.get(where, (rule, 0.0, []))
    if ratio is None:
        unread.append(rule)
    else:
        highest = max(highest, ratio)
    gates[where] = (first, highest, unread)

failures = 0
notes = 0
for where, (first, highest, unread) in sorted(gates.items()):
    if unread:
        verdict = "FAIL"
        text = f"markers without a readable ratio: {' '.join(unread)}"
    else:
        verdict = "NOTE" if highest <= args.tolerated else "FAIL"
        text = f"ratio {highest:.1f} against {args.limit:.0f}, from {first}"
    print(f"{verdict}  gate shape at {where}  {text}")
    failures += verdict == "FAIL"
    notes += verdict == "NOTE"

print(f"gate shapes over {args.limit:.0f}: {len(gates)}; up to {args.tolerated:.0f}: {notes}; beyond: {failures}")
if failures:
    print("ANTENNA STRICT FAIL")
    sys.exit(1)
print("ANTENNA STRICT PASS")
