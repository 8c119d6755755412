#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# add_base_shape.py : copy of a GDS with one Activ shape added
# -----------------------------------------------------------------------------
# Run as: python add_base_shape.py IN.gds OUT.gds [TOP]
# The 2 x 2 um Activ box stands at the middle of the top cell, so the layer
# comparison must see a change of a base layer.

import sys

import klayout.db as kdb

ACTIV = (1, 0)

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.cell(sys.argv[3]) if len(sys.argv) > 3 else layout.top_cells()[0]
if top is None:
    sys.exit(f"add_base_shape: {source} holds no cell {sys.argv[3]}")
centre = top.dbbox().center()
top.shapes(layout.layer(*ACTIV)).insert(kdb.DBox(centre.x - 1.0, centre.y - 1.0, centre.x + 1.0, centre.y + 1.0))
options = kdb.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"add_base_shape: wrote {target} with an Activ box at ({centre.x:.1f}, {centre.y:.1f}) um in {top.name}")
