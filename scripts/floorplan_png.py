# Floorplan picture of lyssa_lpd from the geometry that scripts/floorplan_dump.tcl writes
import os
import sys
import tomllib
import zlib

import pya

geometry = globals()["geometry"]
database = os.path.basename(globals().get("database", geometry))
config = globals().get("config", "signoff/lyssa_lpd.toml")
target = globals()["out"]
title = f"lyssa_lpd, {database}"
width = int(globals().get("width", "1600"))
bin_size = float(globals().get("bin", "18.9"))


def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


# Geometry
die = core = None
macros = []
cells = []
straps = []
pins = []
with open(geometry) as file:
    for line in file:
        kind, *fields = line.split()
        if kind == "die":
            die = pya.DBox(*map(float, fields))
        elif kind == "core":
            core = pya.DBox(*map(float, fields))
        elif kind == "macro":
            macros.append((fields[0], fields[1], pya.DBox(*map(float, fields[2:]))))
        elif kind == "cell":
            cells.append((fields[0], pya.DBox(*map(float, fields[1:]))))
        elif kind == "strap":
            straps.append((fields[0], fields[1], pya.DBox(*map(float, fields[2:]))))
        elif kind == "pin":
            pins.append((fields[0], pya.DBox(*map(float, fields[1:]))))

if die is None or core is None:
    fail(f"{database} has no die or core outline")
if not macros:
    fail(f"{database} holds no macros")
if not cells:
    fail(f"{database} holds no placed standard cells")
for net in ("VDD", "VSS"):
    for layer_name in ("Metal5", "TopMetal1"):
        if not any(strap[0] == net and strap[1] == layer_name for strap in straps):
            fail(f"{database} holds no {layer_name} strap of {net}")

# Supply taps
# The points are sign-off's power sources, and each must land on a TopMetal1 strap of its own rail
with open(config, "rb") as file:
    sources = tomllib.load(file).get("power", {}).get("sources", {})
taps = []
for net in ("VDD", "VSS"):
    if not sources.get(net):
        fail(f"{config} gives no power sources for {net}")
    for layer_name, x, y in sources[net]:
        point = pya.DPoint(x, y)
        if not any(strap[:2] == (net, layer_name) and strap[2].contains(point) for strap in straps):
            fail(f"the {net} tap at ({x}, {y}) in {config} lies on no {layer_name} strap of {net}")
        taps.append((net, point))

# Pin groups
pin_groups = {
    "pixels": ("pix_",),
    "results": ("res_",),
    "AXI4-Lite": ("axil_",),
    "clocks and resets": ("core_clk", "axi_clk", "core_rst_n", "axi_rst_n"),
    "test": ("scan_", "test_mode", "mbist_"),
}
grouped = {}
for name, box in pins:
    group = next((label for label, prefixes in pin_groups.items() if name.startswith(prefixes)), "other")
    grouped.setdefault(group, []).append(box)
for label in pin_groups:
    if label not in grouped:
        fail(f"{database} holds no pin of group {label}")

# Units
# Units with under one percent of the cells of known unit share one colour
counts = {}
for unit, _ in cells:
    counts[unit] = counts.get(unit, 0) + 1
known = sum(count for unit, count in counts.items() if unit != "-")
small = sorted(unit for unit, count in counts.items() if unit != "-" and count < 0.01 * known)
units = sorted(unit for unit in counts if unit != "-" and unit not in small)
palette = [0xA6CEE3, 0xFDBF6F, 0xB2DF8A, 0xFB9A99, 0xCAB2D6, 0xFFFF99, 0x8DD3C7, 0xD9B38C, 0xBEBADA, 0xFCCDE5]
if len(units) > len(palette):
    fail(f"{len(units)} units, more than the palette's {len(palette)} colours")
colour_of_unit = dict(zip(units, palette))
if small:
    colour_of_unit["small"] = 0x9E9AC8
colour_of_unit["-"] = 0xD9D9D9

# Pin columns
# Each group on an edge has its own column of marks beside the die, in the order of the groups
tick = 30.0
gap = 12.0
columns = {}
for west in (True, False):
    columns[west] = []
    for label in list(pin_groups) + ["other"]:
        heights = sorted(box.center().y for box in grouped.get(label, []) if (box.center().x < die.center().x) == west)
        if heights:
            columns[west].append((label, heights))

# Scale
# Texts use KLayout's bitmap font, 7.5 px a character and 12 px high at any zoom, so the scale comes first: the die and
# the pin columns take micrometres, the pin labels pixels.
character = 7.5
columns_width = {west: len(columns[west]) * (tick + gap) + gap + 25 for west in columns}
labels_width = {}
for west in columns:
    longest = max((len(f"{label} ({len(heights)})") for label, heights in columns[west]), default=0)
    labels_width[west] = longest * character + 10
scale = (die.width() + sum(columns_width.values())) / (width - sum(labels_width.values()))
left = die.left - columns_width[True] - labels_width[True] * scale
right = die.right + columns_width[False] + labels_width[False] * scale

# Layers
# KLayout paints the last layer of the list on top
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("lyssa_lpd")
styles = []


def layer(name, fill, frame=None, pattern=0, line=1):
    styles.append((name, fill, fill if frame is None else frame, pattern, line))
    return top.shapes(layout.layer(len(styles), 0, name))


unit_areas = {unit: layer(unit, colour) for unit, colour in colour_of_unit.items()}
strap_colours = {
    ("VDD", "Metal5"): 0xE8A39A,
    ("VSS", "Metal5"): 0x9DB9DD,
    ("VDD", "TopMetal1"): 0xD9786B,
    ("VSS", "TopMetal1"): 0x6F9BD1,
}
strap_marks = {key: layer(f"{key[0]} {key[1]}", colour) for key, colour in strap_colours.items()}
macro_boxes = layer("macros", 0xF2F2F2, 0x404040, line=3)
core_outline = layer("core", 0x808080, pattern=1)
die_outline = layer("die", 0x000000, pattern=1, line=3)
colour_of_group = dict(zip(list(pin_groups) + ["other"], [0x238B45, 0xCB181D, 0x2171B5, 0x6A51A3, 0xD94801, 0x737373]))
pin_marks = {label: layer(f"pins {label}", colour, line=3) for label, colour in colour_of_group.items()}
tap_marks = {"VDD": layer("VDD tap", 0xE31A1C, 0x000000, line=2), "VSS": layer("VSS tap", 0x1F78B4, 0x000000, line=2)}
# Texts take the text colour. KLayout draws a point in the frame colour at each text's origin, so the frame is white
# and every text starts right of its origin.
labels = layer("labels", 0x000000, 0xFFFFFF)


def text(string, x, y, align="left"):
    length = len(string) * character * scale
    start = {"left": x, "centre": x - length / 2, "right": x - length}[align]
    label = pya.DText(string, start, y)
    label.valign = 1
    labels.insert(label)
    return length


# Outline
die_outline.insert(die)
core_outline.insert(core)
text(title, die.left, die.top + 14 * scale)

# Standard cells by unit
# Each bin takes the colour of the unit with most cell area in it, counting the cells of no known unit only where no
# unit is known. Bins under a tenth full stay blank.
bins = {}
for unit, box in cells:
    unit = "small" if unit in small else unit
    key = (int((box.center().x - core.left) // bin_size), int((box.center().y - core.bottom) // bin_size))
    areas = bins.setdefault(key, {})
    areas[unit] = areas.get(unit, 0.0) + box.area()
for (column, row), areas in bins.items():
    if sum(areas.values()) < 0.1 * bin_size * bin_size:
        continue
    named = {unit: area for unit, area in areas.items() if unit != "-"}
    unit = max(named, key=named.get) if named else "-"
    x = core.left + column * bin_size
    y = core.bottom + row * bin_size
    unit_areas[unit].insert(pya.DBox(x, y, x + bin_size, y + bin_size) & core)

# Macros
# Labelled with the wrapper's instance and the master's size. The flat tree-store macros take the instance alone, from
# the left and without the unit, to keep clear of the supply tap over the middle one.
for name, master, box in macros:
    macro_boxes.insert(box)
    instance = name.removesuffix(".u_macro").rsplit(".g_", 1)[0]
    size = master.removeprefix("RM_IHPSG13_").removesuffix("_c2_bm_bist").replace("_", " ")
    centre = box.center()
    if box.height() < 30 * scale:
        text(instance.split(".", 1)[-1], box.left + 8 * scale, centre.y)
    else:
        text(instance, centre.x, centre.y + 7 * scale, "centre")
        text(size, centre.x, centre.y - 7 * scale, "centre")

# Straps
for net, layer_name, box in straps:
    strap_marks[(net, layer_name)].insert(box)

# Supply taps
radius = 5 * scale
for net, point in taps:
    tap_marks[net].insert(pya.DPolygon.ellipse(pya.DBox(point, point).enlarged(radius, radius), 16))

# Pins
# A group's label stands beyond the columns at its median pin, moved apart from the label below where they would meet
for west, edge in ((True, die.left), (False, die.right)):
    direction = -1 if west else 1
    label_x = edge + direction * columns_width[west]
    rows = []
    for column, (label, heights) in enumerate(columns[west]):
        inner = edge + direction * (gap + column * (tick + gap))
        outer = inner + direction * tick
        for y in heights:
            pin_marks[label].insert(pya.DBox(min(inner, outer), y - 0.5, max(inner, outer), y + 0.5))
        rows.append([heights[len(heights) // 2], label, len(heights), outer])
    rows.sort()
    for index in range(1, len(rows)):
        rows[index][0] = max(rows[index][0], rows[index - 1][0] + 14 * scale)
    for y, label, count, outer in rows:
        pin_marks[label].insert(pya.DPath([pya.DPoint(outer, y), pya.DPoint(label_x - direction * 8, y)], 2))
        text(f"{label} ({count})", label_x + direction * 3 * scale, y, "right" if west else "left")

# Legend
# Rows of swatches under the die, wrapped at its width
entries = [(unit_areas[unit], unit) for unit in units]
if small:
    entries.append((unit_areas["small"], ", ".join(small) if len(small) <= 4 else f"{len(small)} smaller units"))
entries.append((unit_areas["-"], "no unit known"))
entries.append((macro_boxes, "SRAM macro"))
entries += [(strap_marks[key], f"{key[0]} {key[1]}") for key in strap_colours]
entries += [(tap_marks[net], f"{net} supply tap") for net in ("VDD", "VSS")]
swatch = 12 * scale
x = die.left
y = die.bottom - 18 * scale
for shapes, string in entries:
    length = swatch + 5 * scale + len(string) * character * scale + 18 * scale
    if x + length > right:
        x = die.left
        y -= 18 * scale
    if shapes in strap_marks.values():
        shapes.insert(pya.DBox(x, y - 0.5 * scale, x + swatch, y + 0.5 * scale))
    elif shapes in tap_marks.values():
        shapes.insert(pya.DPolygon.ellipse(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2), 16))
    else:
        shapes.insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    text(string, x + swatch + 5 * scale, y)
    x += length

# Picture
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, (name, fill, frame, pattern, line) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.max_hier()
frame = pya.DBox(left, y - 12 * scale, right, die.top + 24 * scale)
height = round(frame.height() / scale)
view.save_image_with_options(target, width, height, 0, 2, 0, frame, False)

# Provenance
# A tEXt chunk after the header names the scripts that made the picture
with open(target, "rb") as file:
    image = file.read()
payload = b"Software\0scripts/floorplan_dump.tcl and scripts/floorplan_png.py, " + title.encode()
chunk = len(payload).to_bytes(4, "big") + b"tEXt" + payload + zlib.crc32(b"tEXt" + payload).to_bytes(4, "big")
with open(target, "wb") as file:
    file.write(image[:33] + chunk + image[33:])
print(f"wrote {target}, {width} x {height} px: {len(cells)} cells, {len(macros)} macros, {len(straps)} strap shapes, "
      f"{len(taps)} taps, {len(pins)} pins")
