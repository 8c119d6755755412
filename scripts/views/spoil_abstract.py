#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spoil_abstract.py : bad copies of the abstract and pin order
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def pin_block(lines, name):
    start = lines.index(f"  PIN {name}")
    end = lines.index(f"  END {name}", start)
    return start, end


def moved(lines, name, step):
    start, end = pin_block(lines, name)
    out = list(lines)
    for index in range(start, end):
        words = out[index].split()
        if words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            out[index] = f"        RECT  {x0:g} {y0 + step:g} {x1:g} {y1 + step:g} ;"
    return out


def relayered(lines, name, layer):
    start, end = pin_block(lines, name)
    out = list(lines)
    for index in range(start, end):
        out[index] = re.sub(r"LAYER \w+ ;", f"LAYER {layer} ;", out[index])
    return out


def antenna(lines, name):
    start, end = pin_block(lines, name)
    out = list(lines)
    for index in range(start, end):
        if out[index].split()[:1] == ["ANTENNAGATEAREA"]:
            out[index] = re.sub(r"ANTENNAGATEAREA [0-9.]+", "ANTENNAGATEAREA 9.999999", out[index])
            return out
    raise SystemExit(f"FAIL: pin {name} has no ANTENNAGATEAREA")


def widened(lines, step):
    out = list(lines)
    for index, line in enumerate(out):
        words = line.split()
        if words[:1] == ["SIZE"]:
            out[index] = f"  SIZE {float(words[1]) + step:g} BY {words[3]} ;"
            return out
    raise SystemExit("FAIL: the abstract has no SIZE")


def swapped(lines, edge):
    rows = [index for index, line in enumerate(lines) if line.split()[:1] == [edge]]
    if len(rows) < 3:
        raise SystemExit(f"FAIL: fewer than three pins on the {edge} edge")
    out = list(lines)
    first, second = rows[1], rows[2]
    name_first, name_second = out[first].split()[2], out[second].split()[2]
    for index, name in ((first, name_second), (second, name_first)):
        words = out[index].split()
        words[2] = name
        out[index] = " ".join(words)
    return out, name_first, name_second


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lef = Path(args.lef).read_text().splitlines()
    pins = Path(args.pins).read_text().splitlines()

    # desc_valid one track along the west edge, then on Metal2
    (out / "moved_pin.lef").write_text("\n".join(moved(lef, "desc_valid", 0.48)) + "\n")
    (out / "pin_layer.lef").write_text("\n".join(relayered(lef, "desc_valid", "Metal2")) + "\n")
    (out / "outline.lef").write_text("\n".join(widened(lef, 0.48)) + "\n")
    (out / "antenna.lef").write_text("\n".join(antenna(lef, "apb_paddr[9]")) + "\n")
    order, first, second = swapped(pins, "south")
    (out / "swapped_pins.txt").write_text("\n".join(order) + "\n")
    print(f"spoil_abstract: desc_valid moved and on Metal2, the box widened, apb_paddr[9] antenna changed, "
          f"{first} and {second} swapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
