#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spoil_views.py : bad copies of the views for their checks
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def pin_block(lines, name):
    start = lines.index(f"  PIN {name}")
    end = lines.index(f"  END {name}", start)
    return start, end


def spoil_lef(lef, out):
    lines = Path(lef).read_text().splitlines()

    # apb_irq moved from the north edge onto the notch's west edge
    moved = list(lines)
    start, end = pin_block(moved, "apb_irq")
    for index in range(start, end):
        if moved[index].strip().startswith("RECT"):
            moved[index] = "        RECT  2478.96 1800 2479.68 1800.2 ;"
    (out / "pin_on_notch.lef").write_text("\n".join(moved) + "\n")

    # a Metal3 obstruction that touches the notch's west edge
    touching = list(lines)
    at = touching.index("    LAYER Metal3 ;", touching.index("  OBS"))
    touching.insert(at + 1, "      RECT  2400 1300 2479.68 1400 ;")
    (out / "obs_on_notch.lef").write_text("\n".join(touching) + "\n")

    # desc_valid on TopMetal2
    layered = list(lines)
    start, end = pin_block(layered, "desc_valid")
    for index in range(start, end):
        layered[index] = re.sub(r"LAYER \w+ ;", "LAYER TopMetal2 ;", layered[index])
    (out / "pin_layer.lef").write_text("\n".join(layered) + "\n")

    # a statement that the check does not read
    unread = list(lines)
    unread.insert(unread.index("  CLASS BLOCK ;") + 1, "  PROPERTY keepout 1 ;")
    (out / "unread.lef").write_text("\n".join(unread) + "\n")


# 0.1 ns more setup at desc_ready
def spoil_liberty(liberty, out):
    text = Path(liberty).read_text()
    start = text.index('pin("desc_ready")')
    end = text.index("    pin(", start + 1)
    block = text[start:end]
    timing = block.index("timing_type : setup_rising")
    head, tail = block[:timing], block[timing:]
    group_end = tail.index("      timing()") if "      timing()" in tail else len(tail)

    def later(match):
        values = [f"{float(value) + 0.1:.5f}" for value in match.group(1).split(",")]
        return '"' + ",".join(values) + '"'

    changed = re.sub(r'"([-0-9.,]+)"', later, tail[:group_end])
    (out / "setup_later.lib").write_text(text[:start] + head + changed + tail[group_end:] + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    spoil_lef(args.lef, out)
    spoil_liberty(args.liberty, out)
    print(f"spoil_views: bad copies in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
