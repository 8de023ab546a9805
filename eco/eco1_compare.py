# Layer-by-layer comparison of the ECO's GDS with release 1.0's

import sys

import pya

design = "lyssa_lpd"


def fail(message):
    print(f"eco1_compare: {message}", file=sys.stderr)
    sys.exit(1)


# Arguments
release = globals().get("release")
eco = globals().get("eco")
report = globals().get("report")
if not release or not eco or not report:
    fail("usage: klayout -zz -r eco1_compare.py -rd release=RELEASE.gds -rd eco=ECO.gds -rd report=REPORT.txt")

layouts = []
for path in (release, eco):
    layout = pya.Layout()
    layout.read(path)
    if layout.cell(design) is None:
        fail(f"{path} has no cell {design}")
    layouts.append(layout)
if layouts[0].dbu != layouts[1].dbu:
    fail("database units differ")
dbu = layouts[0].dbu

# Masks that a metal-only change may alter: the routing layers' and vias' drawn shapes, Metal1 to Metal5. Fill
# (datatype 22) and every other layer must be equal.
metals = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0)}
vias = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0)}
names = {value: key for key, value in {**metals, **vias}.items()}
fill_to_metal = 0.42

store = pya.DeepShapeStore()
store.threads = 4


def region(which, number, datatype):
    layout = layouts[which]
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(layout.cell(design).begin_shapes_rec(index), store)


keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

lines = []
changed = []
errors = []
for number, datatype in sorted(keys):
    before = region(0, number, datatype)
    after = region(1, number, datatype)
    removed = before - after
    added = after - before
    if removed.is_empty() and added.is_empty():
        lines.append(f"{number}/{datatype} equal")
        continue
    name = names.get((number, datatype), f"{number}/{datatype}")
    summary = (f"{name} differs: {added.count()} shapes added ({added.area() * dbu * dbu:.2f} um2), "
               f"{removed.count()} removed ({removed.area() * dbu * dbu:.2f} um2)")
    lines.append(summary)
    changed.append(name)
    if (number, datatype) not in names:
        errors.append(summary)

# New metal against release 1.0's fill
for name, (number, datatype) in metals.items():
    added = region(1, number, datatype) - region(0, number, datatype)
    if added.is_empty():
        continue
    fill = region(1, number, 22)
    overlaps = added & fill
    close = added.separation_check(fill, int(round(fill_to_metal / dbu)))
    lines.append(f"{name}: new metal {added.count()} shapes, {overlaps.count()} overlaps with fill, "
                 f"{close.count()} closer than {fill_to_metal} um to fill")
    if not overlaps.is_empty() or not close.is_empty():
        errors.append(f"{name}: new metal overlaps fill or comes closer than {fill_to_metal} um to it")

with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"eco1_compare: {len(keys)} layers, changed: {', '.join(changed) if changed else 'none'}")
for error in errors:
    print(f"FAIL: {error}")
if errors:
    sys.exit(1)
print("PASS: only metal and via masks differ, and new metal keeps its distance from fill")
