# Activ and GatPoly fill of the merged lyssa_lpd GDS

import sys
import time

import pya

design = "lyssa_lpd"
start = time.time()


def fail(message):
    print(f"fill_front: {message}", file=sys.stderr)
    sys.exit(1)


def report(message):
    print(f"fill_front: {message} ({time.time() - start:.0f} s)", flush=True)


# Arguments
# KLayout passes -rd values as globals, and "in" is a Python keyword.
source = globals().get("in")
target = globals().get("out")
if not source or not target:
    fail("usage: klayout -zz -r fill_front.py -rd in=IN.gds -rd out=OUT.gds")

# Layout
layout = pya.Layout()
try:
    layout.read(source)
except Exception as error:
    fail(f"cannot read {source}: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"{source} has top cells {tops}, expected {design}")
top = layout.cell(design)
dbu = layout.dbu
report(f"read {source}")


def units(microns):
    return int(round(microns / dbu))


# Kit layers
kit_layers = {
    "Activ": (1, 0),
    "Activ.mask": (1, 20),
    "Activ.filler": (1, 22),
    "Activ.nofill": (1, 23),
    "GatPoly": (5, 0),
    "GatPoly.filler": (5, 22),
    "GatPoly.nofill": (5, 23),
    "Cont": (6, 0),
    "nSD.block": (7, 21),
    "pSD": (14, 0),
    "TRANS": (26, 0),
    "SalBlock": (28, 0),
    "NWell": (31, 0),
    "nBuLay": (32, 0),
    "PWell.block": (46, 21),
}


def layer(name):
    return layout.layer(*kit_layers[name])


# Existing fill
activ_fill_layer = layer("Activ.filler")
gatpoly_fill_layer = layer("GatPoly.filler")
for fill_layer in (activ_fill_layer, gatpoly_fill_layer):
    if not top.begin_shapes_rec(fill_layer).at_end():
        fail(f"{source} already holds {layout.get_info(fill_layer)} fill")

# Free area
# Fill stays out of every placed cell and macro, and 1.5 um inside the die edge so that whatever abuts the
# block keeps the widest filler keep-out (AFil.i).
front_layers = [layer(name) for name in kit_layers if "fill" not in name]
front_cells = {cell.cell_index() for cell in layout.each_cell()
               if any(not cell.begin_shapes_rec(index).at_end() for index in front_layers)}
outlines = pya.Region()
for instance in top.each_inst():
    if instance.cell_index in front_cells:
        outlines.insert(instance.bbox())
die = top.bbox()
free = pya.Region(die).sized(-units(1.5)) - outlines
report(f"free area {free.area() * dbu * dbu:.0f} um2")


# Keep-outs
def allowed(keepouts):
    near = free.sized(units(max(keepouts.values())))
    blocked = pya.Region()
    for name, distance in keepouts.items():
        shapes = pya.Region(pya.RecursiveShapeIterator(layout, top, layer(name), near, True))
        blocked += shapes.sized(units(distance)) if distance else shapes
    return free - blocked


# Activ keep-outs
activ_region = allowed({
    "Activ": 0.42,
    "Activ.mask": 0.42,
    "GatPoly": 1.1,
    "Cont": 1.1,
    "NWell": 1.0,
    "nBuLay": 1.0,
    "TRANS": 1.0,
    "PWell.block": 1.5,
    "Activ.nofill": 0.0,
})
report(f"Activ fill area {activ_region.area() * dbu * dbu:.0f} um2")

# GatPoly keep-outs
gatpoly_region = allowed({
    "Activ": 1.1,
    "GatPoly": 1.1,
    "Cont": 1.1,
    "pSD": 1.1,
    "nSD.block": 1.1,
    "SalBlock": 1.1,
    "NWell": 1.1,
    "nBuLay": 1.1,
    "TRANS": 1.1,
    "GatPoly.nofill": 0.0,
})
report(f"GatPoly fill area {gatpoly_region.area() * dbu * dbu:.0f} um2")

# Fill pattern
# Each column of squares sits half a pitch higher than the one to its left. The squares are 3.8 um with 1.2 um
# spacing rather than the kit's 3.4 um and 1.6 um, which left lyssa_lpd at 36.2% Activ, too close to AFil.g.
# A GatPoly bar crosses the square of its own lattice point 0.6 um past either edge (GFil.j) and stays 0.6 um
# short of the next square, so bars and squares can be placed independently.
pitch = units(5.0)
square = units(3.8)
bar_length = units(5.0)
bar_width = units(1.4)
row_step = pya.Vector(pitch, pitch // 2)
column_step = pya.Vector(0, pitch)
origin = pya.Point(die.left, die.bottom)

# Activ squares
activ_cell = layout.create_cell(f"{design}_activ_fill")
activ_box = pya.Box(0, 0, square, square)
activ_cell.shapes(activ_fill_layer).insert(activ_box)
top.fill_region(activ_region, activ_cell.cell_index(), activ_box, row_step, column_step, origin,
                None, pya.Vector(0, 0), None)

# GatPoly bars
gatpoly_cell = layout.create_cell(f"{design}_gatpoly_fill")
gatpoly_box = pya.Box(0, 0, bar_length, bar_width)
gatpoly_cell.shapes(gatpoly_fill_layer).insert(gatpoly_box)
gatpoly_origin = origin + pya.Vector((square - bar_length) // 2, (square - bar_width) // 2)
top.fill_region(gatpoly_region, gatpoly_cell.cell_index(), gatpoly_box, row_step, column_step, gatpoly_origin,
                None, pya.Vector(0, 0), None)


# Fill counts
def placed(cell):
    count = 0
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            count += instance.na * instance.nb if instance.is_regular_array() else 1
    return count


activ_count = placed(activ_cell)
gatpoly_count = placed(gatpoly_cell)
report(f"placed {activ_count} Activ and {gatpoly_count} GatPoly fill shapes")


# Densities
# Fill never overlaps drawn shapes of its own layer, so its area adds to the merged drawn area.
def drawn_area(names):
    store = pya.DeepShapeStore()
    region = pya.Region(top.begin_shapes_rec(layer(names[0])), store)
    for name in names[1:]:
        region += pya.Region(top.begin_shapes_rec(layer(name)), store)
    return region.area() * dbu * dbu


die_area = die.area() * dbu * dbu
activ_area = drawn_area(["Activ", "Activ.mask"]) + activ_count * activ_box.area() * dbu * dbu
gatpoly_area = drawn_area(["GatPoly"]) + gatpoly_count * gatpoly_box.area() * dbu * dbu
report(f"Activ density {100 * activ_area / die_area:.2f}%, GatPoly density {100 * gatpoly_area / die_area:.2f}%")

# Output
try:
    layout.write(target)
except Exception as error:
    fail(f"cannot write {target}: {error}")
report(f"wrote {target}")
