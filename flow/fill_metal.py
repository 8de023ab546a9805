# Metal1 to Metal5 fill of the lyssa_lpd GDS

import sys
import time

import pya

design = "lyssa_lpd"
start = time.time()


def fail(message):
    print(f"fill_metal: {message}", file=sys.stderr)
    sys.exit(1)


def report(message):
    print(f"fill_metal: {message} ({time.time() - start:.0f} s)", flush=True)


# Arguments
# KLayout passes -rd values as globals, and "in" is a Python keyword.
source = globals().get("in")
target = globals().get("out")
if not source or not target:
    fail("usage: klayout -zz -r fill_metal.py -rd in=IN.gds -rd out=OUT.gds")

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
die = top.bbox()
die_area = die.area() * dbu * dbu
report(f"read {source}")


def units(microns):
    return int(round(microns / dbu))


# Rules
# This adds to the fill that the finishing stage put on the database, which keeps 1 um from Metal1 and so finds no
# room in the rows. Squares of 5, 3 and 2 um go in first, each size in what the larger ones left, and then bars
# 1 um wide along the layer's routing direction between the wires. Everything keeps 0.45 um from other metal and
# 0.6 um from other fill (the kit's filler rules ask for 0.42 um to metal and between fill, and a width of 1 to
# 5 um), so a 2 um square fits between the Metal1 rails of filler cells, 3.34 um apart. The 5 um squares stand 1 um
# apart, which holds an open area under 70% and so under the 75% that any 800 um window may hold. In full-3's
# layout, 2 um squares as the smallest left Metal2 at 22% in one 800 um window, against the minimum of 25%. The
# SRAMs draw Metal1 to Metal4, so fill on those layers stays off their outlines. Every pass fills on one lattice
# from the die's corner: left to pick an origin for each free area, neighbouring areas' squares stood diagonally
# 0.32 um apart (full-5: 54 M2Fil.b and 2 M3Fil.b markers). On full-5's layout the lattice gives no fill closer than
# 0.42 um and Metal2 at 25.8% in its emptiest 800 um window (KLayout, windows stepped by 400 um).
metals = {"Metal1": (8, "horizontal"), "Metal2": (10, "vertical"), "Metal3": (30, "horizontal"),
          "Metal4": (50, "vertical"), "Metal5": (67, "horizontal")}
sram_metals = {"Metal1", "Metal2", "Metal3", "Metal4"}
squares = [(5.0, 1.0), (3.0, 0.6), (2.0, 0.6)]
bar_width = 1.0
bar_lengths = [4.0, 2.0]
bar_space = 0.6
bar_shifts = 4
metal_space = 0.45
fill_space = 0.6
edge_space = 1.5
density_min = 35.0
density_max = 60.0
fill_target = 50.0

srams = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13_"):
        srams.insert(instance.bbox())
if srams.is_empty():
    fail("no SRAM in the layout")
inside = pya.Region(die).sized(-units(edge_space))


def fill(free, name, shape, width, height, space, origin=None):
    cell_name = f"{design}_{name.lower()}_fill_{shape}"
    cell = layout.cell(cell_name) or layout.create_cell(cell_name)
    box = pya.Box(0, 0, units(width), units(height))
    if cell.shapes(fill_layer).is_empty():
        cell.shapes(fill_layer).insert(box)
    before = placed(cell)
    # Polygons that take no fill at all come back apart from the rest of those that do
    remaining = pya.Region()
    untouched = pya.Region()
    top.fill_region(free, cell.cell_index(), box, pya.Vector(units(width + space), 0),
                    pya.Vector(0, units(height + space)), origin, remaining, pya.Vector(units(space), units(space)),
                    untouched, pya.Box())
    return remaining + untouched, (placed(cell) - before) * box.area()


def placed(cell):
    count = 0
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            count += instance.na * instance.nb if instance.is_regular_array() else 1
    return count


failures = []
for name, (number, direction) in metals.items():
    fill_layer = layout.layer(number, 22)

    # Free area
    drawn = pya.Region()
    for datatype in (0, 2, 4, 23):
        index = layout.find_layer(number, datatype)
        if index is not None:
            drawn += pya.Region(top.begin_shapes_rec(index))
    drawn.merge()
    earlier = pya.Region(top.begin_shapes_rec(fill_layer))
    earlier.merge()
    free = inside - drawn.sized(units(metal_space)) - earlier.sized(units(fill_space))
    if name in sram_metals:
        free -= srams
    report(f"{name}: {drawn.area() * dbu * dbu / die_area * 100:.2f}% drawn, "
           f"{earlier.area() * dbu * dbu / die_area * 100:.2f}% earlier fill, free area {free.area() * dbu * dbu:.0f} um2")

    # Squares, then bars
    # A layer stops taking fill once it holds fill_target, well under the global maximum of 60%
    filled = earlier.area()

    def full():
        return (drawn.area() + filled) * dbu * dbu / die_area * 100 >= fill_target

    for side, space in squares:
        if full():
            break
        free, area = fill(free, name, f"{side:g}".replace(".", "p"), side, side, space, pya.Point(die.left, die.bottom))
        filled += area
    # The free area between wires is one polygon with many holes, so a single lattice of bars misses most of the
    # gaps; the bars go in at several offsets across the routing direction, each in what the last one left.
    for length in bar_lengths:
        pitch = bar_width + bar_space
        for shift in range(bar_shifts):
            if full():
                break
            offset = units(pitch * shift / bar_shifts)
            shape = f"bar{length:g}".replace(".", "p")
            if direction == "horizontal":
                origin = pya.Point(die.left, die.bottom + offset)
                free, area = fill(free, name, shape, length, bar_width, bar_space, origin)
            else:
                origin = pya.Point(die.left + offset, die.bottom)
                free, area = fill(free, name, shape, bar_width, length, bar_space, origin)
            filled += area
    density = (drawn.area() + filled) * dbu * dbu / die_area * 100
    report(f"{name}: {density:.2f}% with fill")
    if not density_min <= density <= density_max:
        failures.append(f"{name} at {density:.2f}% against {density_min:.0f} to {density_max:.0f}%")

# Sign-off judges the densities, so a miss here is reported and the GDS is still written
for failure in failures:
    report(f"WARNING: {failure}")

# Output
try:
    layout.write(target)
except Exception as error:
    fail(f"cannot write {target}: {error}")
report(f"wrote {target}")
