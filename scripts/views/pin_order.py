#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_order.py : pin order by edge from the final layout
# -----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

# Edges of the L, each with the coordinate that runs along it
EDGES = ["south", "east", "notch_south", "notch_west", "north", "west"]


def edge_of(rect, die, notch):
    x0, y0, x1, y1 = rect
    if y0 == die[1]:
        return "south"
    if x1 == die[2] and y1 <= notch[1]:
        return "east"
    if y1 == notch[1] and x0 >= notch[0]:
        return "notch_south"
    if x1 == notch[0] and y0 >= notch[1]:
        return "notch_west"
    if y1 == die[3] and x1 <= notch[0]:
        return "north"
    if x0 == die[0]:
        return "west"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="pin shapes of the final layout")
    parser.add_argument("--outline", required=True, help="die and notch boxes")
    parser.add_argument("--source", required=True, help="name of the final layout, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    boxes = {}
    for line in Path(args.outline).read_text().splitlines():
        fields = line.split("\t")
        boxes[fields[0]] = [float(value) for value in fields[1:]]
    die, notch = boxes["die"], boxes["notch"]

    rows, straps, failures = {edge: [] for edge in EDGES}, [], []
    for line in Path(args.pins).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 8:
            failures.append(f"cannot read '{line}'")
            continue
        name, direction, use, layer = fields[:4]
        rect = [float(value) for value in fields[4:]]
        if use in ("power", "ground"):
            straps.append((name, layer, rect))
            continue
        edge = edge_of(rect, die, notch)
        if edge is None:
            failures.append(f"{name} lies on no edge of the L")
            continue
        along = 0 if edge in ("south", "north", "notch_south") else 1
        width = rect[2 + along] - rect[along]
        depth = rect[3 - along] - rect[1 - along]
        centre = [(rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2]
        rows[edge].append((centre[along], name, direction, centre, layer, width, depth))
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1

    lines = [
        f"# {Path(args.out).name} : pins of sacile_t2p by edge",
        f"# Written by scripts/views/pin_order.py from {args.source}.",
        "# Each edge is listed from its lower coordinate (x on the south and north",
        "# edges, y on the west edge). x and y are the centre of the pin shape in um,",
        "# width runs along the edge and depth into the block.",
        "",
        f"{'edge':<8} {'order':>5}  {'pin':<18} {'dir':<6} {'x_um':>9} {'y_um':>9}  {'layer':<9} {'width':>6} {'depth':>6}",
    ]
    for edge in EDGES:
        for order, (_, name, direction, centre, layer, width, depth) in enumerate(sorted(rows[edge], key=lambda row: row[0]), 1):
            lines.append(f"{edge:<8} {order:>5}  {name:<18} {direction:<6} {centre[0]:>9.3f} {centre[1]:>9.3f}  "
                         f"{layer:<9} {width:>6.3f} {depth:>6.3f}")
    lines += ["", "# Supply pins: TopMetal1 straps, x of the strap's centre, its width and its extent in y.", "",
              f"{'net':<8} {'order':>5}  {'x_um':>9} {'width':>6} {'y0_um':>9} {'y1_um':>9}  {'layer':<9}"]
    for net in sorted({strap[0] for strap in straps}):
        mine = sorted((strap for strap in straps if strap[0] == net), key=lambda strap: strap[2][0])
        for order, (_, layer, rect) in enumerate(mine, 1):
            lines.append(f"{net:<8} {order:>5}  {(rect[0] + rect[2]) / 2:>9.3f} {rect[2] - rect[0]:>6.3f} "
                         f"{rect[1]:>9.3f} {rect[3]:>9.3f}  {layer:<9}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{len(rows[edge])} {edge}" for edge in EDGES if rows[edge])
    print(f"pin_order: {args.out}, {counts}, {len(straps)} supply straps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
