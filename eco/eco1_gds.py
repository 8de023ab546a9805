# Release 1.0's fill cells, front and metal, placed again in the ECO's streamed GDS

import re
import sys

import pya

design = "lyssa_lpd"


def fail(message):
    print(f"eco1_gds: {message}", file=sys.stderr)
    sys.exit(1)


# Arguments
# KLayout passes -rd values as globals, and "in" is a Python keyword.
source = globals().get("in")
release = globals().get("release")
target = globals().get("out")
if not source or not release or not target:
    fail("usage: klayout -zz -r eco1_gds.py -rd in=MERGED.gds -rd release=RELEASE.gds -rd out=OUT.gds")

ours = pya.Layout()
ours.read(source)
theirs = pya.Layout()
theirs.read(release)
if ours.dbu != theirs.dbu:
    fail(f"database units differ: {ours.dbu} and {theirs.dbu}")
our_top = ours.cell(design)
their_top = theirs.cell(design)
if our_top is None or their_top is None:
    fail(f"{design} is missing from {source} or {release}")

# Fill cells
# flow/fill_front.py and flow/fill_metal.py name theirs lyssa_lpd_<layer>_fill[_<shape>]. The database's own fill comes
# with the DEF, unchanged.
fill_name = re.compile(rf"^{design}_[a-z0-9]+_fill(_\w+)?$")
copies = {}
for cell in theirs.each_cell():
    if not fill_name.match(cell.name):
        continue
    if ours.has_cell(cell.name):
        fail(f"{source} already holds a cell {cell.name}")
    if cell.child_cells():
        fail(f"fill cell {cell.name} has child cells")
    copy = ours.create_cell(cell.name)
    for index in theirs.layer_indexes():
        if not cell.shapes(index).is_empty():
            copy.shapes(ours.layer(theirs.get_info(index))).insert(cell.shapes(index))
    copies[cell.cell_index()] = copy.cell_index()
if not copies:
    fail(f"no fill cells in {release}")

placed = 0
for instance in their_top.each_inst():
    if instance.cell_index not in copies:
        continue
    array = instance.cell_inst.dup()
    array.cell_index = copies[instance.cell_index]
    our_top.insert(array)
    placed += array.size()
print(f"eco1_gds: {len(copies)} fill cells of {release}, {placed} placements")

ours.write(target)
print(f"eco1_gds: wrote {target}")
