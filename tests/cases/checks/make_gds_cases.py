#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_gds_cases.py : small GDS pairs for the layer comparison
# -----------------------------------------------------------------------------
# Run as: python make_gds_cases.py OUT_DIR
# base.gds places a cell with Activ and Metal1 twice and routes Metal2 in the
# top cell. wired.gds adds a Metal2 wire and a Via1 in the top cell, moved.gds
# moves one placement by 1 um, and redrawn.gds adds a GatPoly box to the cell.

import sys
from pathlib import Path

import klayout.db as kdb

ACTIV = (1, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
GATPOLY = (5, 0)


def write(path, wire=False, shift=0.0, gate=False):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("cell")
    cell.shapes(layout.layer(*ACTIV)).insert(kdb.DBox(0, 0, 2, 1))
    cell.shapes(layout.layer(*METAL1)).insert(kdb.DBox(0.5, 0, 0.7, 3))
    if gate:
        cell.shapes(layout.layer(*GATPOLY)).insert(kdb.DBox(1, -0.5, 1.2, 1.5))
    top = layout.create_cell("top")
    top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(0, 0)))
    top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(10 + shift, 0)))
    top.shapes(layout.layer(*METAL2)).insert(kdb.DBox(0, 2, 12, 2.2))
    if wire:
        top.shapes(layout.layer(*METAL2)).insert(kdb.DBox(0.5, 2.5, 12, 2.7))
        top.shapes(layout.layer(*VIA1)).insert(kdb.DBox(0.5, 2.5, 0.7, 2.7))
    layout.write(str(path))


out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
write(out / "base.gds")
write(out / "wired.gds", wire=True)
write(out / "moved.gds", shift=1.0)
write(out / "redrawn.gds", gate=True)
print(f"make_gds_cases: wrote base, wired, moved and redrawn in {out}")
