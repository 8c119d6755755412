#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spoil_floorplan.py : bad copy of a placed DEF for the floorplan check
# -----------------------------------------------------------------------------
# Turns the head/tail table 90 degrees, moves one cell into the notch and one
# APB pin onto the notch's north edge. The floorplan check must fail on it.

import json
import re
import sys
from pathlib import Path

floorplan_path, source, target = sys.argv[1:4]
floorplan = json.loads(Path(floorplan_path).read_text())
text = Path(source).read_text()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
notch_x0, notch_y0, notch_x1, notch_y1 = (round(value * dbu) for value in floorplan["notch"])

text, turned = re.subn(r"(u_queue\.u_ht_table\.u_macro RM_\w+ \+ FIXED \( \d+ \d+ \)) N ;", r"\1 E ;", text, count=1)
text, moved = re.subn(r"(\n    - \S+ sg13g2_\w+ \+ (?:SOURCE \w+ \+ )?PLACED) \( \d+ \d+ \) (\w+) ;",
                      rf"\1 ( {(notch_x0 + notch_x1) // 2} {(notch_y0 + notch_y1) // 2} ) \2 ;", text, count=1)
text, shifted = re.subn(r"(- apb_psel \+ NET apb_psel .*?\+ PLACED) \( \d+ (\d+) \)",
                        rf"\1 ( {(notch_x0 + notch_x1) // 2} \2 )", text, count=1, flags=re.DOTALL)
if (turned, moved, shifted) != (1, 1, 1):
    sys.exit(f"spoil_floorplan: could not change the DEF (macro {turned}, cell {moved}, pin {shifted})")
Path(target).write_text(text)
print(f"spoil_floorplan: wrote {target}")
