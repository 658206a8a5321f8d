# ------------------------------------------------------------------------------
# combined_ir.py: static drop of both levels at scaled power
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="sign-off folder of the top")
parser.add_argument("--engine", required=True, help="sign-off folder of the engine")
parser.add_argument("--scale", type=float, default=1.25, help="power over the workload's")
parser.add_argument("--limit", type=float, default=2.0, help="drop limit in percent of the supply")
arguments = parser.parse_args()


def fail(message):
    print(f"COMBINED IR FAIL {message}")
    sys.exit(1)


# Each rail's analysis log gives the supply and the worst static drop.
def drops(folder):
    logs = sorted(Path(folder, "ir").glob("*.log"))
    if not logs:
        fail(f"no drop analysis in {folder}/ir")
    found = {}
    for log in logs:
        text = log.read_text()
        supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
        worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", text, re.M)
        if not (supply and worst) or "SCRIPT FINISHED" not in text:
            fail(f"unfinished or unparsed analysis {log}")
        found[log.stem] = (float(supply.group(1)), float(worst.group(1)))
    return found


top = drops(arguments.top)
engine = drops(arguments.engine)

# The engine's own rails carry the top's switched supply and ground.
rails = {"VDD_AO": ("VDD_AO", None), "VDD_AZ": ("VDD_AZ", "VDD"), "VSS": ("VSS", "VSS")}
for rail, (top_net, engine_net) in rails.items():
    if top_net not in top:
        fail(f"no analysis of {top_net} at the top")
    if engine_net and engine_net not in engine:
        fail(f"no analysis of {engine_net} in the engine")

# A ground rail's analysis gives 0 V as its supply, and its bounce counts
# against the supply of the power rails.
nominal = max(supply for supply, _ in top.values())
if nominal <= 0:
    fail("no power rail with a supply voltage at the top")

print(f"Static drop at {arguments.scale:.2f} times the workload's power, limit {arguments.limit:.2f}%")
print(f"{'rail':<8} {'top (mV)':>10} {'engine (mV)':>12} {'sum (mV)':>10} {'sum (%)':>9}")
passed = True
for rail, (top_net, engine_net) in rails.items():
    supply, top_drop = top[top_net]
    engine_drop = engine[engine_net][1] if engine_net else 0.0
    total = (top_drop + engine_drop) * arguments.scale
    percent = 100.0 * total / (supply if supply > 0 else nominal)
    verdict = "ok" if percent <= arguments.limit else "OVER"
    passed &= percent <= arguments.limit
    print(f"{rail:<8} {1e3 * top_drop * arguments.scale:>10.3f} {1e3 * engine_drop * arguments.scale:>12.3f} "
          f"{1e3 * total:>10.3f} {percent:>9.3f}  {verdict}")

print(f"COMBINED IR {'PASS' if passed else 'FAIL over the limit'}")
sys.exit(0 if passed else 1)
