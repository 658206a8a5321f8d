# ------------------------------------------------------------------------------
# fill_guard.py: routed wire boxes of the guarded nets
# ------------------------------------------------------------------------------

import re
import sys

def_file, names_file, output = sys.argv[1:4]

# Wires are taken at the layers' default widths, and the fill keeps its
# guard distance beyond them.
widths = {
    "Metal1": 0.16,
    "Metal2": 0.20,
    "Metal3": 0.20,
    "Metal4": 0.20,
    "Metal5": 0.20,
    "TopMetal1": 1.64,
    "TopMetal2": 2.00,
}

with open(names_file) as names:
    guarded = {line.strip().replace("\\", "") for line in names if line.strip()}

units = None
net = None
inside = False
found = set()
boxes = []
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

with open(def_file) as design:
    text = design.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
section = text[text.index("\nNETS "):text.index("\nEND NETS")]

for statement in section.split(";"):
    header = re.match(r"\s*-\s+(\S+)", statement)
    if not header:
        continue
    name = header.group(1).replace("\\", "")
    if name not in guarded:
        continue
    found.add(name)
    for route in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
        fields = route.split()
        if not fields or fields[0] not in widths:
            continue
        layer = fields[0]
        half = widths[layer] / 2
        rest = route.split(layer, 1)[1]
        patch = re.search(r"\)\s*RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)", rest)
        coordinates = []
        x = y = None
        for match in point.finditer(rest.split("RECT")[0]):
            x = x if match.group(1) == "*" else float(match.group(1)) / units
            y = y if match.group(2) == "*" else float(match.group(2)) / units
            coordinates.append((x, y))
        if patch:
            x0, y0 = coordinates[0]
            left, bottom, right, top = (float(value) / units for value in patch.groups())
            boxes.append((layer, x0 + left, y0 + bottom, x0 + right, y0 + top))
            continue
        for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
            boxes.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        if len(coordinates) == 1:
            x0, y0 = coordinates[0]
            boxes.append((layer, x0 - half, y0 - half, x0 + half, y0 + half))

missing = guarded - found
if missing:
    raise SystemExit(f"fill_guard: {len(missing)} guarded nets not in {def_file}, such as {sorted(missing)[0]}")
if not boxes:
    raise SystemExit("fill_guard: no wire of a guarded net")
with open(output, "w") as out:
    for layer, left, bottom, right, top in boxes:
        out.write(f"{layer} {left:.3f} {bottom:.3f} {right:.3f} {top:.3f}\n")
print(f"fill_guard: {len(boxes)} wire boxes of {len(found)} nets")
