# ------------------------------------------------------------------------------
# scale_spef.py: SPEF with every capacitance scaled
# ------------------------------------------------------------------------------

import re
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])


def scaled(value):
    return f"{float(value) * factor:.6g}"


section = None
with open(source) as infile, open(target, "w") as outfile:
    for line in infile:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
            if section == "*D_NET" and len(fields) == 3:
                line = f"*D_NET {fields[1]} {scaled(fields[2])}\n"
        elif section == "*CAP" and len(fields) in (3, 4) and re.fullmatch(r"\d+", fields[0]):
            line = " ".join(fields[:-1] + [scaled(fields[-1])]) + "\n"
        outfile.write(line)
