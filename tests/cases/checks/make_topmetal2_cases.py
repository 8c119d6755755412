#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_topmetal2_cases.py : small layouts for the TopMetal2 check
# -----------------------------------------------------------------------------
# Run as: python make_topmetal2_cases.py OUT_DIR

import sys
from pathlib import Path

import klayout.db as kdb

METAL1 = (8, 0)
TOPMETAL1 = (126, 0)
TOPMETAL2 = (134, 0)
TOPMETAL2_TEXT = (134, 25)


def write(path, shapes, texts=()):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    for (layer, datatype), (left, bottom, right, top_edge) in shapes:
        index = layout.layer(layer, datatype)
        top.shapes(index).insert(kdb.DBox(left, bottom, right, top_edge))
    for (layer, datatype), text, x, y in texts:
        top.shapes(layout.layer(layer, datatype)).insert(kdb.DText(text, x, y))
    layout.write(str(path))


out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

# no TopMetal2
write(out / "clean.gds", [(METAL1, (0, 0, 100, 1)), (TOPMETAL1, (0, 10, 100, 20))])

# a narrow TopMetal2 strap and a TopMetal2 label
write(out / "present.gds", [(TOPMETAL1, (0, 10, 100, 20)), (TOPMETAL2, (0, 30, 100, 32))],
      [(TOPMETAL2_TEXT, "VDD", 5, 31)])

# two 10 um lines 3 um apart over 100 um: TM2.bR
write(out / "close.gds", [(TOPMETAL2, (0, 0, 100, 10)), (TOPMETAL2, (0, 13, 100, 23))])

# allowed: 6 um apart over 100 um, 3 um apart over 40 um, and two 4 um lines 3 um apart
write(out / "spaced.gds", [(TOPMETAL2, (0, 0, 100, 10)), (TOPMETAL2, (0, 16, 100, 26)),
                           (TOPMETAL2, (200, 0, 240, 10)), (TOPMETAL2, (200, 13, 240, 23)),
                           (TOPMETAL2, (300, 0, 400, 4)), (TOPMETAL2, (300, 7, 400, 11))])
print(f"make_topmetal2_cases: wrote clean, present, close and spaced in {out}")
