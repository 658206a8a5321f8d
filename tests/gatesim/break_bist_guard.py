#!/usr/bin/env python3
# ============================================================================
# break_bist_guard.py : netlist copy with one SRAM's A_MEN following A_BIST_EN
# ============================================================================

import argparse
import re
import sys

GATE = "sg13g2_or2_1"
GATE_NAME = "bist_guard_break"
NET_NAME = "bist_guard_broken_men"


def fail(message):
    print(f"break_bist_guard.py: {message}")
    sys.exit(1)


def pin_net(statement, pin):
    found = re.findall(r"\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, statement)
    if len(found) != 1:
        fail(f"pin {pin} found {len(found)} times on the instance")
    return found[0].strip()


def as_connection(net):
    # An escaped name must end in white space
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True, help="SRAM instance name, without the escape")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    # instance statement
    start_pattern = re.compile(r"^\s*RM_IHPSG13_\w+\s+\\?%s\s*\(" % re.escape(args.instance), re.MULTILINE)
    starts = list(start_pattern.finditer(text))
    if len(starts) != 1:
        fail(f"SRAM instance {args.instance} found {len(starts)} times in {args.netlist}")
    begin = starts[0].start()
    end = text.index(");", begin) + 2
    statement = text[begin:end]

    memory_enable = pin_net(statement, "A_MEN")
    bist_enable = pin_net(statement, "A_BIST_EN")

    # A_MEN = functional enable OR A_BIST_EN. The functional enable is low
    # around BIST, so A_MEN is high at the edge after each rise and at the
    # edge before each fall. The model ignores A_MEN during BIST, so the
    # march still passes.
    broken = re.sub(r"\.A_MEN\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".A_MEN({NET_NAME})", statement)
    gate = (f" wire {NET_NAME};\n"
            f" {GATE} {GATE_NAME} (.A({as_connection(memory_enable)}),\n"
            f"    .B({as_connection(bist_enable)}),\n"
            f"    .X({NET_NAME}));\n")
    text = text[:begin] + gate + broken + text[end:]

    with open(args.out, "w") as file:
        file.write(text)
    print(f"note: {args.instance} A_MEN is {memory_enable} OR A_BIST_EN {bist_enable} in {args.out}")


if __name__ == "__main__":
    main()
