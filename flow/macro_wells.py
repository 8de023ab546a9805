# Row clearance above and below each macro, from the NWell of its layout and of the standard cells
#
# klayout -zz -r flow/macro_wells.py -rd rules=DECK_JSON -rd cells=STDCELL_GDS -rd macros="GDS ..."
# prints one line per macro and edge, "clearance MASTER EDGE UM", and then "clearance max UM".

import json
import klayout.db as db

NWELL = (31, 0)
BOUNDARY = (189, 4)


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def region(layout, cell, layer):
    return db.Region(cell.begin_shapes_rec(layout.layer(*layer))).merged()


# A cell's NWell reaches past its row edge in one direction or the other, since rows alternate
def cell_overhang(layout):
    worst = 0
    for cell in layout.each_cell():
        if not cell.name.startswith("sg13g2_"):
            continue
        boundary = region(layout, cell, BOUNDARY).bbox()
        wells = region(layout, cell, NWELL).bbox()
        if boundary.empty() or wells.empty():
            continue
        worst = max(worst, wells.top - boundary.top, boundary.bottom - wells.bottom)
    if worst <= 0:
        raise SystemExit("macro_wells: no standard cell has NWell beyond its outline")
    return worst * layout.dbu


deck = json.load(open(rules))  # noqa: F821 (set by -rd)
spacing = float(deck["drc_rules"]["NW_b1"])
overhang = cell_overhang(load(cells))  # noqa: F821

# An edge needs the NWell spacing where the macro's own NWell lies within that spacing of the edge. The
# clearance then counts from the macro's outline to the row edge: the spacing, what the macro's NWell reaches
# beyond its outline, and what a cell's NWell reaches beyond its row.
largest = 0.0
for path in macros.split():  # noqa: F821
    layout = load(path)
    top = layout.top_cell()
    dbu = layout.dbu
    boundary = region(layout, top, BOUNDARY).bbox()
    wells = region(layout, top, NWELL)
    if boundary.empty() or wells.is_empty():
        raise SystemExit(f"macro_wells: {top.name} has no outline or no NWell")
    reach = int(round(spacing / dbu))
    edges = {
        "top": db.Box(boundary.left, boundary.top - reach, boundary.right, boundary.top + reach),
        "bottom": db.Box(boundary.left, boundary.bottom - reach, boundary.right, boundary.bottom + reach),
    }
    for edge, band in edges.items():
        near = wells & db.Region(band)
        if near.is_empty():
            clearance = 0.0
        else:
            box = near.bbox()
            beyond = box.top - boundary.top if edge == "top" else boundary.bottom - box.bottom
            inside = boundary.top - box.top if edge == "top" else box.bottom - boundary.bottom
            clearance = spacing - max(inside, 0) * dbu + max(beyond, 0) * dbu + overhang
        largest = max(largest, clearance)
        print(f"clearance {top.name} {edge} {clearance:.3f}")
print(f"clearance max {largest:.3f}")
