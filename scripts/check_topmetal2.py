#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_topmetal2.py : TopMetal2 shapes and the TM2.bR spacing rule
# -----------------------------------------------------------------------------
# The block draws no TopMetal2, because the chip's power grid owns it. Every
# datatype of the layer counts (drawing, pin, label, text, filler and the
# rest of the kit's layer map). Where shapes are found, the kit's TM2.bR rule
# is measured as well: 5 um between two TopMetal2 lines where one of them is
# wider than 5 um and they run side by side for more than 50 um, outside IND.

import argparse
import sys

import klayout.db as kdb

TOPMETAL2 = 134
DRAWING = 0
INDUCTOR = (27, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the file holds several")
    parser.add_argument("--allow-shapes", action="store_true",
                        help="TopMetal2 may be drawn (a chip top); only TM2.bR is judged")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"TopMetal2 check: FAIL (cannot read {args.gds}: {error})")
        return 1
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"TopMetal2 check: FAIL (no cell {args.top} in {args.gds})")
            return 1
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"TopMetal2 check: FAIL ({len(tops)} top cells in {args.gds}; name one with --top)")
            return 1
        top = tops[0]
    dbu = layout.dbu
    failures = []

    # shapes on any datatype, through the whole hierarchy
    found = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer != TOPMETAL2:
            continue
        count = 0
        where = None
        shapes = top.begin_shapes_rec(layer_index)
        while not shapes.at_end():
            count += 1
            if where is None:
                box = shapes.shape().bbox().transformed(shapes.trans())
                where = (box.left * dbu, box.bottom * dbu, shapes.cell().name)
            shapes.next()
        if count:
            found[info.datatype] = (count, where)
    print(f"TopMetal2 check: {args.gds}, top cell {top.name}, database unit {dbu} um")
    for datatype, (count, where) in sorted(found.items()):
        print(f"  {TOPMETAL2}/{datatype}: {count} shapes, first at ({where[0]:.3f}, {where[1]:.3f}) um in {where[2]}")
        if not args.allow_shapes:
            failures.append(f"{count} TopMetal2 shapes on {TOPMETAL2}/{datatype}")
    if not found:
        print("  no TopMetal2 shape")

    # TM2.bR
    drawn_layer = layout.find_layer(TOPMETAL2, DRAWING)
    if drawn_layer is not None and DRAWING in found:
        drawn = kdb.Region(top.begin_shapes_rec(drawn_layer)).merged()
        inductor_layer = layout.find_layer(*INDUCTOR)
        if inductor_layer is not None:
            drawn -= kdb.Region(top.begin_shapes_rec(inductor_layer))
        half = int(round(WIDE_UM / 2 / dbu))
        wide = drawn.sized(-half).sized(half)
        # Shielding is off: the wide part of a line lies on the line itself
        # and would otherwise hide every pair. Each pair is then found from
        # both sides, so pairs are counted by their box.
        pairs = drawn.separation_check(wide, int(round(SPACE_UM / dbu)), False, kdb.Metrics.Projection,
                                       None, int(round(RUN_UM / dbu)) + 1, None, False)
        boxes = {}
        for pair in pairs.each():
            boxes.setdefault(pair.bbox(), pair.distance())
        print(f"  TM2.bR: {wide.count()} parts wider than {WIDE_UM} um, {len(boxes)} pairs under {SPACE_UM} um "
              f"over a run of more than {RUN_UM} um")
        for box, distance in sorted(boxes.items(), key=lambda item: (item[0].left, item[0].bottom))[:5]:
            print(f"  TM2.bR at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                  f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um, {distance * dbu:.3f} um apart")
        if len(boxes) > 5:
            print("  ... more TM2.bR pairs are counted, not printed")
        if boxes:
            failures.append(f"{len(boxes)} TM2.bR violations")

    for message in failures:
        print(f"FAIL: {message}")
    print(f"TopMetal2 check: {'FAIL (' + str(len(failures)) + ')' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
