#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# abstract_lef.py : LEF abstract of the L with a free notch
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

SUPPLY_LAYER = "TopMetal1"
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


class AbstractError(Exception):
    pass


def read_outline(path):
    boxes = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("die", "notch"):
            raise AbstractError(f"{path}: cannot read '{line}'")
        boxes[fields[0]] = [float(value) for value in fields[1:]]
    if set(boxes) != {"die", "notch"}:
        raise AbstractError(f"{path} lacks the die or the notch")
    return boxes["die"], boxes["notch"]


# Least spacing of each routing layer: a plain SPACING rule, or the first
# entry of its spacing table.
def read_spacing(tech_lef):
    spacing = {}
    layer = None
    routing = False
    table = False
    for line in Path(tech_lef).read_text().splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, routing, table = words[1], False, False
        elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
            layer = None
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and layer not in spacing:
            if words[0] == "SPACING" and len(words) >= 3 and words[2] == ";":
                spacing[layer] = float(words[1])
            elif words[0] == "SPACINGTABLE":
                table = True
            elif table and words[0] == "WIDTH" and len(words) >= 3:
                spacing[layer] = float(words[2])
    return spacing


# Header lines, and each PIN block as its lines
def read_raw(path):
    header, pins, macro = [], [], None
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["PIN"] and macro:
            block = [line]
            while not (lines[index].split()[:2] == ["END", words[1]]):
                index += 1
                if index >= len(lines):
                    raise AbstractError(f"{path}: pin {words[1]} is not closed")
                block.append(lines[index])
            pins.append((words[1], block))
        elif macro is None and words and words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
            header.append(line)
        index += 1
    if macro is None or not pins:
        raise AbstractError(f"{path} holds no macro with pins")
    return macro, header, pins


# A supply pin keeps its TopMetal1 shapes only: those are the block's supply
# pins, where the chip's grid lands.
def supply_pin(name, block):
    kept, rects, layer, in_port = [], [], None, False
    for line in block:
        words = line.split()
        if words[:1] == ["PORT"]:
            in_port = True
            continue
        if in_port and words[:1] == ["END"]:
            in_port = False
            continue
        if in_port:
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer == SUPPLY_LAYER:
                    rects.append([float(value) for value in words[1:5]])
            else:
                raise AbstractError(f"supply pin {name}: cannot read '{line.strip()}'")
            continue
        kept.append(line)
    if not rects:
        raise AbstractError(f"supply pin {name} has no {SUPPLY_LAYER} shape")
    port = ["    PORT", f"      LAYER {SUPPLY_LAYER} ;"]
    port += [f"        RECT  {r[0]:g} {r[1]:g} {r[2]:g} {r[3]:g} ;" for r in rects]
    port.append("    END")
    return kept[:-1] + port + kept[-1:], rects


def pin_rects(block):
    rects, layer = [], None
    for line in block:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, [float(value) for value in words[1:5]]))
    return rects


def box(rect, dbu=1000):
    return kdb.Box(*[round(value * dbu) for value in rect])


def rect_lines(region, dbu=1000):
    lines = []
    for polygon in region.merged().decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids).each():
        shape = polygon.bbox()
        lines.append(f"      RECT  {shape.left / dbu:g} {shape.bottom / dbu:g} {shape.right / dbu:g} {shape.top / dbu:g} ;")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="abstract that the layout tool wrote")
    parser.add_argument("--outline", required=True, help="die and notch boxes")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        die, notch = read_outline(args.outline)
        spacing = read_spacing(args.tech_lef)
        missing = [layer for layer in OBSTRUCTED if layer not in spacing]
        if missing:
            raise AbstractError(f"no spacing rule for {', '.join(missing)} in {args.tech_lef}")
        macro, header, pins = read_raw(args.raw)

        blocks, supplies, signals = [], kdb.Region(), {}
        for name, block in pins:
            text = "\n".join(block)
            if "USE POWER" in text or "USE GROUND" in text:
                block, rects = supply_pin(name, block)
                for rect in rects:
                    supplies.insert(box(rect))
            else:
                for layer, rect in pin_rects(block):
                    signals.setdefault(layer, kdb.Region()).insert(box(rect))
            blocks.append(block)
    except AbstractError as error:
        print(f"FAIL: {error}")
        return 1

    # The L, and the L less a band of each layer's spacing along the notch,
    # so that the key store can abut the notch's edges on every layer.
    outline = kdb.Region(box(die)) - kdb.Region(box(notch))
    obstructions = []
    for layer in OBSTRUCTED:
        clear = round(spacing[layer] * 1000)
        region = kdb.Region(box(die)) - kdb.Region(box(notch).enlarged(clear, clear))
        # keep each pin reachable from outside on its own layer
        if layer in signals:
            region -= signals[layer].sized(clear)
        if layer == SUPPLY_LAYER:
            region -= supplies.sized(clear)
        obstructions.append(f"    LAYER {layer} ;")
        obstructions += rect_lines(region)

    name = Path(args.out).name
    lines = [f"# {name} : abstract of the final layout, written by scripts/views/abstract_lef.py"]
    lines += header
    lines += ["", f"MACRO {macro}", "  CLASS BLOCK ;", f"  FOREIGN {macro} 0 0 ;", "  ORIGIN 0 0 ;",
              f"  SIZE {die[2] - die[0]:g} BY {die[3] - die[1]:g} ;"]
    for block in blocks:
        lines += block
    lines += ["  OBS", "    LAYER OVERLAP ;"] + rect_lines(outline) + obstructions + ["  END", f"END {macro}", "", "END LIBRARY"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"abstract_lef: {args.out}, {len(blocks)} pins, obstructions on {' '.join(OBSTRUCTED)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
