# ------------------------------------------------------------------------------
# fill.py: density fill of a level's final GDS
# ------------------------------------------------------------------------------

import re
import sys
import time

import pya

# ==============================================================================
# Levels
# ==============================================================================

# Each level fills outside its macros and their halo. The engine's metal fill
# also stays inside its abstract's obstructions, since the top may route in
# the strips that these leave open, and does (Metal2 beside one engine's west
# edge). The engine gets no TopMetal2 fill, because the top's straps run over
# it on that layer.
levels = {
    "azp_engine": {
        "macros":   ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
        "halo":     0.0,
        "keepouts": [],
        "abstract": True,
        "metals":   ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"],
    },
    "azp_top": {
        "macros":   ["azp_engine", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
        "halo":     20.0,
        "keepouts": [(0.0, 0.0, 200.0, 200.0)],
        "abstract": False,
        "metals":   ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"],
    },
}

# ==============================================================================
# Fill rules
# ==============================================================================

# Sizes and spacings follow the kit's main and extra rule decks (layout rules
# sections 5.6, 5.9, 5.18, 5.23 and 5.26). Each spacing group lists the layers
# that the fill keeps clear of, and blocked layers are never overlapped.
trans = (26, 0)
no_metal_fill = (160, 0)


def metal(name, number, clearance, coarse, piece, width, gap, tile):
    return {
        "name":      name,
        "fill":      (number, 22),
        "density":   ([(number, 0), (number, 22)], [(number, 24)]),
        "spacing":   [([(number, 0), (number, 2)], clearance[0]), ([trans], clearance[1])],
        "blocked":   [(number, 23), (number, 24), no_metal_fill],
        "coarse":    coarse,
        "piece":     piece,
        "width":     width,
        "gap":       gap,
        "clearance": max(clearance),
        "tile":      tile,
    }


# Coarse boxes (width, height, x pitch, y pitch) set the density of open
# areas, below the global maximum. What is left beside them and between the
# wires is cut into pieces no larger than the rules' maximum width. Metal2
# and Metal3 take larger boxes, since with 3.6 um ones the top's Metal2 came
# to 34.8% to 35.2% against its 35% minimum (runs 053 and 054). A box and
# its spacing must stay under the pitch: with 4.0 um boxes the keep-outs
# around them tiled the pitch exactly, and pieces in two diagonal cells
# touched at a corner (M2Fil.a1 and M2Fil.b, run 055).
fill_layers = [
    {
        "name":      "Activ",
        "fill":      (1, 22),
        "density":   ([(1, 0), (1, 20), (1, 22)], []),
        "spacing":   [([(1, 0), (1, 2), (1, 20)], 0.42),
                      ([(5, 0), (5, 2), (6, 0)], 1.1),
                      ([(31, 0), (32, 0), trans], 1.0),
                      ([(46, 21)], 1.5)],
        "blocked":   [(1, 23)],
        "coarse":    (4.4, 4.4, 5.0, 5.0),
        "piece":     4.4,
        "width":     1.0,
        "gap":       0.6,
        "clearance": 1.5,
        "tile":      100.0,
        "devices":   True,
    },
    {
        "name":      "GatPoly",
        "fill":      (5, 22),
        "density":   ([(5, 0), (5, 22)], []),
        "spacing":   [([(1, 0), (1, 20), (1, 22), (5, 0), (5, 2), (6, 0), (14, 0), (7, 21), (28, 0)], 1.1),
                      ([(31, 0), (32, 0), trans], 1.1)],
        "blocked":   [(5, 23)],
        "coarse":    (3.0, 3.0, 4.0, 4.0),
        "piece":     3.0,
        "width":     0.7,
        "gap":       1.0,
        "clearance": 1.1,
        "tile":      100.0,
        "devices":   True,
    },
    metal("Metal1", 8, (0.42, 1.0), (3.6, 3.6, 5.0, 5.0), 4.0, 1.0, 0.5, 100.0),
    metal("Metal2", 10, (0.42, 1.0), (3.9, 3.9, 5.0, 5.0), 4.0, 1.0, 0.5, 100.0),
    metal("Metal3", 30, (0.42, 1.0), (3.9, 3.9, 5.0, 5.0), 4.0, 1.0, 0.5, 100.0),
    metal("Metal4", 50, (0.42, 1.0), (3.6, 3.6, 5.0, 5.0), 4.0, 1.0, 0.5, 100.0),
    metal("Metal5", 67, (0.42, 1.0), (3.6, 3.6, 5.0, 5.0), 4.0, 1.0, 0.5, 100.0),
    metal("TopMetal1", 126, (3.0, 4.9), (5.0, 10.0, 8.5, 13.5), 10.0, 5.0, 3.2, 229.5),
    metal("TopMetal2", 134, (3.0, 4.9), (5.0, 10.0, 8.5, 13.5), 10.0, 5.0, 3.2, 229.5),
]

# ==============================================================================
# Options
# ==============================================================================

started = time.time()


def fail(message):
    print(f"fill.py: error: {message}", flush=True)
    sys.exit(1)


for option in ("input", "output", "level"):
    if not isinstance(globals().get(option), str) or not globals()[option]:
        fail(f"-rd {option}= is required")
if level not in levels:
    fail(f"unknown level {level}, expected one of {', '.join(levels)}")
setup = levels[level]
if setup["abstract"] and not globals().get("abstract"):
    fail(f"{level} needs its abstract (-rd abstract=LEF) to keep its metal fill under its obstructions")
thread_count = int(globals().get("threads") or 4)

layout = pya.Layout()
try:
    layout.read(input)
except RuntimeError as error:
    fail(f"cannot read {input}: {error}")
if not layout.has_cell(level):
    fail(f"{input} has no cell {level}")
top = layout.cell(level)
if top.parent_cells() or len(list(layout.top_cells())) != 1:
    fail(f"{level} is not the only top cell of {input}")
dbu = layout.dbu
die = top.bbox()
print(f"fill.py: {level} from {input}, {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, "
      f"{thread_count} threads", flush=True)


def um(value):
    return int(round(value / dbu))


def layer_index(pair):
    return layout.layer(pair[0], pair[1])


# ==============================================================================
# Guarded wires
# ==============================================================================

# Fill beside or over a wire adds to its load. The wires of clock nets and of
# nets on paths short of setup slack, which the guard file lists, keep fill
# off their own layer by guard_side and off the layers above and below by
# guard_over.
guard_side = 1.0
guard_over = 0.5
metal_order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
guard_boxes = {name: pya.Region() for name in metal_order}
guard_file = globals().get("guard") or ""
if guard_file:
    try:
        lines = open(guard_file).read().split("\n")
    except OSError as error:
        fail(f"cannot read {guard_file}: {error}")
    count = 0
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or fields[0] not in guard_boxes:
            fail(f"{guard_file}: unreadable line '{line}'")
        guard_boxes[fields[0]].insert(pya.DBox(*map(float, fields[1:])).to_itype(dbu))
        count += 1
    if count == 0:
        fail(f"{guard_file} lists no wire")
    print(f"fill.py: {count} guarded wire boxes from {guard_file}", flush=True)
guards = {}
for at, name in enumerate(metal_order):
    region = guard_boxes[name].sized(um(guard_side))
    for neighbour in metal_order[max(at - 1, 0):at] + metal_order[at + 1:at + 2]:
        region += guard_boxes[neighbour].sized(um(guard_over))
    if not region.is_empty():
        guards[name] = region.merged()

# ==============================================================================
# Fill of the blocks below
# ==============================================================================

# A block's fill lies in its own top cell. Copy it into the like-named cell so
# that the density of this level is measured with the blocks as shipped.
for block_file in (globals().get("blocks") or "").split(","):
    if not block_file:
        continue
    block_layout = pya.Layout()
    try:
        block_layout.read(block_file)
    except RuntimeError as error:
        fail(f"cannot read {block_file}: {error}")
    block_top = block_layout.top_cell()
    if not layout.has_cell(block_top.name) or layout.cell(block_top.name).cell_index() == top.cell_index():
        fail(f"{block_file} holds {block_top.name}, which is no cell below {level}")
    target = layout.cell(block_top.name)
    copied = 0
    for spec in fill_layers:
        source_layer = block_layout.find_layer(*spec["fill"])
        target.shapes(layer_index(spec["fill"])).clear()
        if source_layer is not None:
            target.shapes(layer_index(spec["fill"])).insert(block_top.shapes(source_layer))
            copied += block_top.shapes(source_layer).size()
    print(f"fill.py: {copied} fill shapes of {block_top.name} taken from {block_file}", flush=True)

# ==============================================================================
# Density
# ==============================================================================

# Windows follow the density deck: 800 um squares on a 400 um step from the
# lower left, plus a column and a row flush with the right and top edges. Each
# 400 um tile is split where those edge-aligned windows begin, so that every
# window is a sum of tile parts.
window = um(800.0)
step = um(400.0)


def window_starts(low, size):
    count = max(1 + (size - window) // step, 1)
    starts = [low + k * step for k in range(count)]
    if size > window and starts[-1] + window < low + size:
        starts.append(low + size - window)
    return starts


x_starts = window_starts(die.left, die.width())
y_starts = window_starts(die.bottom, die.height())
x_cut = (die.width() % step) or step
y_cut = (die.height() % step) or step
parts = [pya.Box(0, 0, x_cut, y_cut), pya.Box(x_cut, 0, step, y_cut),
         pya.Box(0, y_cut, x_cut, step), pya.Box(x_cut, y_cut, step, step)]


class PartAreas(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, areas, dbu, clip):
        for part, area in zip(parts, areas):
            key = part.moved(tile.left, tile.bottom)
            self.areas[(key.left, key.bottom, key.right, key.top)] = area


# Sources name the inputs of each layer that add to its density and those
# that are taken away from it.
def part_areas(title, inputs, sources):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = thread_count
    processor.frame = die.to_dtype(dbu)
    processor.tile_size(step * dbu, step * dbu)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    for name, arguments in inputs.items():
        processor.input(name, *arguments)
    for at, part in enumerate(parts):
        processor.var(f"p{at}", part)
    receivers = {}
    for layer_name, (added, removed) in sources.items():
        if not added:
            continue
        receivers[layer_name] = PartAreas()
        processor.output(layer_name, receivers[layer_name])
        shapes = "(" + " + ".join(added) + ")"
        cut = "".join(f" - {name}" for name in removed)
        areas = ", ".join(f"((m & p{at}.moved(t.left, t.bottom)){cut}).area" for at in range(len(parts)))
        processor.queue(f"var m = {shapes}; var t = _tile.bbox; _output({layer_name}, [{areas}])")
    processor.execute(f"density {title}")
    return {name: receiver.areas for name, receiver in receivers.items()}


def density(areas):
    total = sum(areas.values())
    windows = []
    for x in x_starts:
        for y in y_starts:
            box = pya.Box(x, y, x + window, y + window) & die
            inside = sum(area for part, area in areas.items() if box.contains(pya.Point(part[0], part[1]))
                         and box.contains(pya.Point(part[2], part[3])))
            windows.append((inside / box.area(), box))
    return total / die.area(), min(windows, key=lambda w: w[0]), max(windows, key=lambda w: w[0])


drawn_inputs = {}
drawn_sources = {}
for spec in fill_layers:
    groups = ([], [])
    for group, pairs in zip(groups, spec["density"]):
        for pair in pairs:
            if layout.find_layer(*pair) is not None:
                group.append(f"l{pair[0]}_{pair[1]}")
                drawn_inputs[group[-1]] = (layout, top.cell_index(), layout.find_layer(*pair))
    drawn_sources[spec["name"]] = groups
before = part_areas("before", drawn_inputs, drawn_sources)
print(f"fill.py: density measured in {time.time() - started:.0f} s", flush=True)

# ==============================================================================
# Fill zones
# ==============================================================================

# Outlines of the cells placed in the top cell, from their boundary layer, or
# their extent where a cell has none. Device fill never covers one of them.
boundary = layout.layer(189, 4)
placed_outlines = top.begin_shapes_rec(boundary)
placed_outlines.min_depth = 1
placed_outlines.max_depth = 1
outlines = pya.Region(placed_outlines)
device_layers = [layout.find_layer(*pair) for pair in [(1, 0), (5, 0), (31, 0)]]
for child in top.each_child_cell():
    cell = layout.cell(child)
    if not cell.shapes(boundary).is_empty():
        continue
    if all(index is None or cell.bbox_per_layer(index).empty() for index in device_layers):
        continue
    for instance in cell.each_parent_inst():
        if instance.parent_cell_index() == top.cell_index():
            outlines.insert(instance.child_inst().bbox())
outlines.merge()

macros = pya.Region()
for name in setup["macros"]:
    if not layout.has_cell(name):
        fail(f"{input} has no macro {name}")
    for instance in layout.cell(name).each_parent_inst():
        if instance.parent_cell_index() == top.cell_index():
            macros.insert(instance.child_inst().bbox())
if macros.is_empty():
    fail(f"no macro of {level} is placed")
macros = macros.sized(um(setup["halo"]))

keepouts = pya.Region()
for box in setup["keepouts"]:
    keepouts.insert(pya.DBox(*box).to_itype(dbu))

obstructions = {}
if setup["abstract"]:
    try:
        text = open(abstract).read()
    except OSError as error:
        fail(f"cannot read {abstract}: {error}")
    macro_text = re.search(rf"^MACRO\s+{level}\b(.*?)^END\s+{level}\b", text, re.S | re.M)
    section = re.search(r"^\s*OBS\b(.*?)^\s*END\b", macro_text.group(1), re.S | re.M) if macro_text else None
    if section is None:
        fail(f"{abstract} has no obstructions of {level}")
    for name, body in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)", section.group(1), re.S):
        region = obstructions.setdefault(name, pya.Region())
        for corners in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body):
            region.insert(pya.DBox(*map(float, corners)).to_itype(dbu))


def zone(spec):
    clearance = um(spec["clearance"])
    area = pya.Region(die).sized(-clearance) - keepouts.sized(clearance) - macros
    if spec.get("devices"):
        area -= outlines
    elif setup["abstract"]:
        area &= obstructions.get(spec["name"], pya.Region()).sized(-clearance)
    return area


# ==============================================================================
# Fill
# ==============================================================================

# Coarse boxes are arrays of a one-box cell, kept where they lie wholly inside
# the allowed area. The rest is cut by a mesh of lines as wide as the gap, and
# opened to drop what is narrower than the minimum width. Opening can leave
# two pieces closer than the gap, or a neck, so such pieces are dropped. Each
# tile is inset by half the gap, so that neighbouring tiles keep it too.
patterns = pya.Layout()
patterns.dbu = dbu
pattern_layer = patterns.layer(1, 0)


def array(boxes, x_pitch, y_pitch):
    unit = patterns.create_cell(f"unit_{patterns.cells()}")
    for box in boxes:
        unit.shapes(pattern_layer).insert(box)
    cell = patterns.create_cell(f"array_{patterns.cells()}")
    columns = die.width() // x_pitch + 2
    rows = die.height() // y_pitch + 2
    cell.insert(pya.CellInstArray(unit.cell_index(), pya.Trans(die.left, die.bottom),
                                  pya.Vector(x_pitch, 0), pya.Vector(0, y_pitch), columns, rows))
    return cell.cell_index()


new_fill = {}
for spec in fill_layers:
    if not spec.get("devices") and spec["name"] not in setup["metals"]:
        continue
    layer_started = time.time()
    gap = um(spec["gap"])
    spacing = spec["spacing"] + [([spec["fill"]], spec["gap"])]
    reach = max(distance for _, distance in spacing)
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = thread_count
    processor.frame = die.to_dtype(dbu)
    processor.tile_size(spec["tile"], spec["tile"])
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tile_border(reach + 1.0, reach + 1.0)
    area = zone(spec)
    processor.input("zone", area)

    width, height, x_pitch, y_pitch = (um(value) for value in spec["coarse"])
    margin_x, margin_y = (x_pitch - width) // 2, (y_pitch - height) // 2
    processor.input("coarse", patterns, array([pya.Box(margin_x, margin_y, margin_x + width, margin_y + height)],
                                              x_pitch, y_pitch), pattern_layer)
    pitch = um(spec["piece"]) + gap
    processor.input("mesh", patterns, array([pya.Box(0, 0, gap, pitch), pya.Box(0, 0, pitch, gap)], pitch, pitch),
                    pattern_layer)

    # Shapes near the zone only, since a tile's zone is often a thin margin.
    exclusion = []
    for group, distance in spacing:
        for pair in group:
            if layout.find_layer(*pair) is None:
                continue
            shapes = top.begin_shapes_rec(layout.find_layer(*pair))
            # Macros behind a halo wider than any spacing are not read.
            if setup["halo"] > reach:
                shapes.unselect_cells([layout.cell(name).cell_index() for name in setup["macros"]])
            name = f"l{pair[0]}_{pair[1]}"
            processor.input(name, shapes)
            exclusion.append(f"({name} & near).sized({um(distance)})")
    for pair in spec["blocked"]:
        if layout.find_layer(*pair) is not None:
            name = f"b{pair[0]}_{pair[1]}"
            processor.input(name, top.begin_shapes_rec(layout.find_layer(*pair)))
            exclusion.append(f"({name} & near)")

    # Guarded wires on this layer and the layers next to it
    if spec["name"] in guards:
        processor.input("guard", guards[spec["name"]])
        exclusion.append("(guard & near)")

    half_width = um(spec["width"]) // 2
    script = [f"var local = zone & _tile.sized(-{gap // 2})",
              f"var near = local.sized({um(reach) + 1})",
              f"var allowed = local.is_empty ? local : local - ({' + '.join(exclusion) or 'local - local'})",
              "var boxes = coarse.inside(allowed)",
              f"var pieces = (allowed - boxes.sized({gap}) - mesh).sized(-{half_width}).sized({half_width})",
              f"var close = pieces.space_check({gap}).polygons + pieces.width_check({um(spec['width'])}).polygons",
              "_output(fill, boxes + pieces.not_interacting(close))"]
    placed = pya.Region()
    processor.output("fill", placed)
    processor.queue("; ".join(script))
    processor.execute(f"fill {spec['name']}")
    top.shapes(layer_index(spec["fill"])).insert(placed)
    new_fill[spec["name"]] = placed
    print(f"fill.py: {spec['name']:<10} {placed.count():>8} shapes, {placed.area() * dbu * dbu:>11.0f} um2, "
          f"{time.time() - layer_started:.0f} s", flush=True)

# The fill keeps clear of every shape that counts for its layer's density, so
# its area adds to the measure before.
fill_inputs = {f"fill{at}": (region,) for at, region in enumerate(new_fill.values())}
fill_sources = {name: ([f"fill{at}"], []) for at, name in enumerate(new_fill)}
added = part_areas("of the fill", fill_inputs, fill_sources)

# ==============================================================================
# Report
# ==============================================================================

print()
print(f"Density of {level} ({die.width() * dbu:.2f} x {die.height() * dbu:.2f} um), "
      f"windows of 800 x 800 um on a 400 um step")
print(f"{'layer':<10} {'global before':>14} {'after':>7} {'lowest window before':>21} {'after':>7}  "
      f"{'highest window after':>21}  lowest window after at")
for spec in fill_layers:
    name = spec["name"]
    drawn, filled = before.get(name, {}), added.get(name, {})
    global_before, low_before, _ = density(drawn)
    total = {part: drawn.get(part, 0) + filled.get(part, 0) for part in set(drawn) | set(filled)}
    global_after, low_after, high_after = density(total)
    corner = low_after[1].to_dtype(dbu)
    print(f"{name:<10} {global_before:>13.1%} {global_after:>7.1%} {low_before[0]:>21.1%} {low_after[0]:>7.1%}  "
          f"{high_after[0]:>21.1%}  ({corner.left:.0f}, {corner.bottom:.0f})")
print()

# ==============================================================================
# Output
# ==============================================================================

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"fill.py: {output} written in {time.time() - started:.0f} s", flush=True)
