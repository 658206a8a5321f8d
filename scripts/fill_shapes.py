# ------------------------------------------------------------------------------
# fill_shapes.py: metal fill boxes of a level's GDS
# ------------------------------------------------------------------------------

import pya

metals = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
filler_datatype = 22

layout = pya.Layout()
layout.read(gds)
top = layout.cell(cell)
if top is None:
    raise SystemExit(f"fill_shapes: no cell {cell} in {gds}")

# The fill stands in the level's own cell, so deeper cells are not read.
count = 0
with open(output, "w") as out:
    for name, number in metals.items():
        index = layout.find_layer(number, filler_datatype)
        if index is None:
            continue
        region = pya.Region(top.shapes(index))
        for box in region.decompose_trapezoids_to_region().each():
            bounds = box.bbox()
            if pya.Polygon(bounds) != box:
                raise SystemExit(f"fill_shapes: {name} shape at {bounds} is not a rectangle")
            out.write(f"{name} {bounds.left * layout.dbu:.3f} {bounds.bottom * layout.dbu:.3f} "
                      f"{bounds.right * layout.dbu:.3f} {bounds.top * layout.dbu:.3f}\n")
            count += 1
        print(f"fill_shapes: {name} {region.count()} shapes")

print(f"fill_shapes: {count} boxes from {cell} in {gds}")
