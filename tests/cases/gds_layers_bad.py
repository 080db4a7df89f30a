#!/usr/bin/env python3
"""A copy of a level's GDS with one standard cell or one wire moved.

usage: gds_layers_bad.py cell|wire IN.gds OUT.gds

cell moves the first logic cell placed in the top cell ten sites east, so
its diffusion, poly and contacts differ from the base and the layer compare
must fail. wire moves one Metal2 shape of the top cell by one track, which
changes that mask alone and must pass.
"""

import sys

import klayout.db as db

SITE_NM = 480
TRACK_NM = 420
METAL2 = (10, 0)

what, source, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
if what == "cell":
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("sg13g2_") and not any(word in name for word in ("fill", "decap", "tap", "antenna")):
            break
    else:
        sys.exit(f"gds_layers_bad: no standard cell placed in {top.name}")
    before = inst.cell_inst.trans
    inst.transform(db.Trans(10 * SITE_NM, 0))
    print(f"gds_layers_bad: moved {name} from {before} to {inst.cell_inst.trans} in {top.name}")
elif what == "wire":
    shapes = top.shapes(layout.layer(*METAL2))
    shape = next(iter(shapes.each()), None)
    if shape is None:
        sys.exit(f"gds_layers_bad: no Metal2 shape in {top.name}")
    before = str(shape)
    shape.transform(db.Trans(0, TRACK_NM))
    print(f"gds_layers_bad: moved Metal2 {before} to {shape} in {top.name}")
else:
    sys.exit(f"gds_layers_bad: cell or wire, not {what}")
layout.write(target)
