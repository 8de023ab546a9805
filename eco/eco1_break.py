# Copy of a GDS with one Activ shape added, for the comparison's self-test

import pya

layout = pya.Layout()
layout.read(globals()["in"])
top = layout.cell("lyssa_lpd")
box = top.bbox()
top.shapes(layout.layer(1, 0)).insert(pya.Box(box.left + 10000, box.bottom + 10000, box.left + 12000, box.bottom + 12000))
layout.write(globals()["out"])
