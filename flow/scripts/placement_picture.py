# ------------------------------------------------------------------------------
# placement_picture.py: PNG of the top's cells by unit
# ------------------------------------------------------------------------------

import re
import struct
import zlib

import pya

# ==============================================================================
# Units and colours
# ==============================================================================

units = [
    ("distributor",        r"u_distributor\.",                            "#0072b2"),
    ("parameter table",    r"u_param_table\.",                            "#56b4e9"),
    ("merge",              r"u_merge\.",                                  "#d55e00"),
    ("clamps",             r"u_clamp\d+\.",                               "#cc79a7"),
    ("ring and crossing",  r"u_ring(_crossing)?\.",                       "#009e73"),
    ("memory BIST",        r"u_mbist\.",                                  "#e69f00"),
    ("sequencer",          r"u_(power_seq|pass_control|clock_gate\d+)\.", "#7b3294"),
    ("other",              r"",                                           "#b4b4b4"),
]
other = len(units) - 1
clamps = [label for label, _, _ in units].index("clamps")
anonymous = re.compile(r"_\d+_$")

supplies = {"VDD_AO": "#c51b1b", "VDD_AZ": "#a6611a", "VSS": "#7a7a7a"}

pin_groups = [
    ("link in",       r"in_"),
    ("link out",      r"out_"),
    ("clk and rst_n", r"(clk|rst_n)$"),
    ("scan",          r"scan_"),
    ("ring",          r"ring_"),
    ("load switch",   r"az_"),
]

# ==============================================================================
# Macro sizes and classes
# ==============================================================================

macros = {}
for lef in lefs.split():
    with open(lef) as file:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", file.read(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS ([A-Z ]+?) ;", match.group(2))
            if size:
                macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")

# ==============================================================================
# DEF sections
# ==============================================================================

with open(def_file) as file:
    design = file.read()


def section(name):
    start = design.index(";", design.index("\n" + name + " ")) + 1
    return design[start:design.index("\nEND " + name, start)]


scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = [int(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", design).groups()]
die_width, die_height = die[2], die[3]

keepouts = [[int(value) / scale for value in match]
            for match in re.findall(r"PLACEMENT RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section("BLOCKAGES"))]

cells = {}
for name, master, x, y, orientation in re.findall(
        r"- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", section("COMPONENTS")):
    size_x, size_y, kind = macros[master]
    if orientation in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    x, y = int(x) / scale, int(y) / scale
    cells[name] = (master, kind, orientation, (x, y, x + size_x, y + size_y))

pins = []
for statement in section("PINS").split(";")[:-1]:
    name = re.search(r"- (\S+)", statement).group(1)
    net = re.search(r"\+ NET (\S+)", statement).group(1)
    # A supply port holds one shape for each of its taps
    for x, y in re.findall(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement):
        pins.append((name, net, "USE POWER" in statement or "USE GROUND" in statement, int(x) / scale, int(y) / scale))

# Only the connections ahead of the first option of a net statement are read,
# since the routing after it holds coordinates in the same brackets.
nets = []
for statement in section("NETS").split(";")[:-1]:
    members = [component for component, _ in re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
               if component != "PIN"]
    if len(members) > 1:
        nets.append(members)

# ==============================================================================
# Cells to units
# ==============================================================================

patterns = [re.compile(pattern) for _, pattern, _ in units[:other]]
unit_of = {}
for name, (master, kind, _, _) in cells.items():
    if kind.startswith("CORE") and kind != "CORE SPACER":
        unit_of[name] = next((index for index, pattern in enumerate(patterns) if pattern.match(name)), None)
        if unit_of[name] is None and not anonymous.match(name):
            unit_of[name] = other
named = dict(unit_of)

# Synthesis flattened the top, so its logic gates lost their hierarchical
# names. Each takes the unit that most of its net neighbours belong to,
# spreading out from the named cells, and whatever no unit reaches is other.
# Clamps are left out as a source, since the logic after them is the merge's.
neighbours = {}
for members in nets:
    for member in members:
        if member in unit_of and unit_of[member] is None:
            neighbours.setdefault(member, []).extend(other_member for other_member in members if other_member != member)
while True:
    found = {}
    for name, around in neighbours.items():
        if unit_of[name] is None:
            votes = [0] * len(units)
            for neighbour in around:
                if unit_of.get(neighbour) not in (None, other, clamps):
                    votes[unit_of[neighbour]] += 1
            if max(votes) > 0:
                found[name] = votes.index(max(votes))
    if not found:
        break
    unit_of.update(found)
for name in unit_of:
    if unit_of[name] is None:
        unit_of[name] = other

counts = [list(unit_of.values()).count(index) for index in range(len(units))]
print(f"{'unit':<20} {'by name':>8} {'by net':>8} {'cells':>8}")
for index, (label, _, _) in enumerate(units):
    by_name = list(named.values()).count(index)
    print(f"{label:<20} {by_name:>8} {counts[index] - by_name:>8} {counts[index]:>8}")
print(f"{'total':<20} {len(named) - list(named.values()).count(None):>8} "
      f"{list(named.values()).count(None):>8} {len(unit_of):>8}")

# ==============================================================================
# Drawing
# ==============================================================================

layout = pya.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("azp_top_placement")
font = pya.TextGenerator.default_generator()
styles = {}


def layer(name, color, pattern=0, line_width=1):
    if name not in styles:
        styles[name] = (layout.layer(len(styles) + 1, 0, name), color, pattern, line_width)
    return styles[name][0]


def box(name, left, bottom, right, top_edge, color, pattern=0, line_width=1):
    target = layer(name, color, pattern, line_width)
    top.shapes(target).insert(pya.DBox(left, bottom, right, top_edge))


def text(string, x, y, height, align="left", color="#202020", upright=False):
    shape = font.text(string, layout.dbu, height / 0.8)
    shift = {"left": 0, "centre": shape.bbox().width() // 2, "right": shape.bbox().width()}[align]
    shape.move(-shift, 0)
    if upright:
        shape.transform(pya.Trans(pya.Trans.R90))
    shape.move(int(x * scale), int(y * scale))
    top.shapes(layer("text " + color, color)).insert(shape)


text_height = 64
row_pitch = 100
tick = 60
gap = 30

# standard cells, the largest unit first so that the small ones stay visible
for index in sorted(range(len(units)), key=lambda index: -counts[index]):
    label, _, color = units[index]
    for name, unit in unit_of.items():
        if unit == index:
            box("cells " + label, *cells[name][3], color)

# die, keep-out, engines and tables
box("die", 0, 0, die_width, die_height, "#606060", 1, 1)
for left, bottom, right, top_edge in keepouts:
    box("keep-out", left, bottom, right, top_edge, "#c51b1b", 13, 2)
    text("keep-out", left, bottom - tick - gap - text_height, text_height, color="#c51b1b")

for name, (master, kind, orientation, (left, bottom, right, top_edge)) in sorted(cells.items()):
    if kind != "BLOCK":
        continue
    if master.startswith("RM_"):
        box("table", left, bottom, right, top_edge, "#8c8c8c", 5, 1)
        label = "table " + re.search(r"g_table\\\[(\d+)\\\]", name).group(1)
        text(label, (left + right) / 2, (bottom + top_edge - text_height) / 2, text_height, "centre")
    else:
        box("engine", left, bottom, right, top_edge, "#404040", 1, 2)
        mirror = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}.get(orientation, orientation)
        text(f"{name} ({mirror})", (left + right) / 2, (bottom + top_edge) / 2, 1.5 * text_height, "centre")

# pins and their sides
sides = {}
for name, net, supply, x, y in pins:
    distances = {"west": x, "east": die_width - x, "south": y, "north": die_height - y}
    side = min(distances, key=distances.get)
    if supply:
        color, half = supplies[net], 18
    else:
        color, half = "#202020", 1.5
        group = next(label for label, pattern in pin_groups if re.match(pattern, name))
        sides.setdefault(side, {}).setdefault(group, []).append((x, y))
    if side == "west":
        box("pin " + color, -tick, y - half, 0, y + half, color)
    elif side == "east":
        box("pin " + color, die_width, y - half, die_width + tick, y + half, color)
    elif side == "south":
        box("pin " + color, x - half, -tick, x + half, 0, color)
    else:
        box("pin " + color, x - half, die_height, x + half, die_height + tick, color)

# West and east labels stand upright beside their pins, so that the die keeps
# most of the picture's width.
for side, groups in sides.items():
    label = ", ".join(f"{group} ({len(spots)})" for group, spots in groups.items())
    spots = [spot for group in groups.values() for spot in group]
    middle_x = sum(x for x, _ in spots) / len(spots)
    middle_y = sum(y for _, y in spots) / len(spots)
    if side == "west":
        text(label, -tick - gap, middle_y, text_height, "centre", upright=True)
    elif side == "east":
        text(label, die_width + tick + gap + text_height, middle_y, text_height, "centre", upright=True)
    elif side == "north":
        text(label, middle_x, die_height + tick + gap, text_height, "centre")
    else:
        text(label, middle_x, -tick - gap - text_height, text_height, "centre")

# legend
entries = [(label, color, 0) for label, _, color in units[:other]]
entries += [("other (clock, repair)", units[other][2], 0), ("engine", "#404040", 1),
            ("parameter SRAM", "#8c8c8c", 5), ("keep-out", "#c51b1b", 13), ("signal pins", "#202020", 0)]
entries += [(net + " taps", color, 0) for net, color in supplies.items()]
rows, column_width, swatch = 5, 1200, 60
legend_top = -tick - 2 * row_pitch
for index, (label, color, pattern) in enumerate(entries):
    x = (index // rows) * column_width
    y = legend_top - (index % rows + 1) * row_pitch
    box("swatch " + label, x, y, x + 1.6 * swatch, y + swatch, color, pattern, 2 if pattern else 1)
    text(label, x + 2.2 * swatch, y, text_height)

# ==============================================================================
# Picture
# ==============================================================================

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("no-stipple", "false")
view.clear_layers()
for name, (index, color, pattern, line_width) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)

frame = top.dbbox().enlarged(60, 60)
height = round(int(width) * frame.height() / frame.width())
view.save_image_with_options(png_file, int(width), height, 0, 1, 0, frame, False)

# The file names its generator in a PNG text chunk after the header.
with open(png_file, "rb") as file:
    data = file.read()
note = b"Comment\x00generated by " + source.encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(png_file, "wb") as file:
    file.write(data[:33] + chunk + data[33:])
