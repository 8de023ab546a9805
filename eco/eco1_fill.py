# Metal fill of release 1.0's GDS near the ECO's routes, as rectangles for the router

import sys

import pya


def fail(message):
    print(f"eco1_fill: {message}", file=sys.stderr)
    sys.exit(1)


# Arguments
gds = globals().get("gds")
window = globals().get("window")
out = globals().get("out")
if not gds or not window or not out:
    fail("usage: klayout -zz -r eco1_fill.py -rd gds=FINAL.gds -rd window='X0 Y0 X1 Y1' -rd out=FILL.txt (um)")

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
x0, y0, x1, y1 = (float(value) for value in window.split())
area = pya.Box(int(round(x0 / dbu)), int(round(y0 / dbu)), int(round(x1 / dbu)), int(round(y1 / dbu)))

# Fill squares and bars of both kinds: the database's (written with the DEF) and the rows' (flow/fill_metal.py)
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
count = 0
with open(out, "w") as handle:
    for name, number in metals.items():
        index = layout.find_layer(number, 22)
        if index is None:
            continue
        shapes = pya.Region(top.begin_shapes_rec_overlapping(index, area))
        for polygon in shapes.each():
            box = polygon.bbox()
            if not polygon.is_box():
                fail(f"{name} fill shape at {box} is not a rectangle")
            handle.write(f"{name} {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}\n")
            count += 1
print(f"eco1_fill: {count} fill shapes within {window} um")
