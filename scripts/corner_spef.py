#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# corner_spef.py : corner copy of an extracted SPEF
# -----------------------------------------------------------------------------
"""Writes a copy of a SPEF whose capacitance unit is scaled for one corner.
The kit's extraction rules hold one typical process. Sign-off reads the
same extraction at each corner's capacitance scale, with resistance
unchanged, and so do these copies. The scales are the layout settings'
corner_capacitance."""
import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import flow_settings  # noqa: E402

SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("corner")
    parser.add_argument("out")
    parser.add_argument("--settings", default=str(SETTINGS))
    args = parser.parse_args()
    pairs = flow_settings.load(args.settings).get("corner_capacitance", [])
    scales = dict(zip(pairs[0::2], (float(value) for value in pairs[1::2])))
    if args.corner not in scales:
        print(f"corner_spef: no capacitance scale for corner '{args.corner}' in {args.settings}", file=sys.stderr)
        return 1
    scale = scales[args.corner]
    with open(args.spef) as source, open(args.out, "w") as target:
        for number, line in enumerate(source):
            match = re.match(r"\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$", line)
            if match:
                target.write(f"*C_UNIT {float(match.group(1)) * scale:g} {match.group(2)}\n")
                shutil.copyfileobj(source, target, 1 << 24)
                return 0
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET") or number > 200:
                break
            target.write(line)
    print(f"corner_spef: no *C_UNIT line in the header of {args.spef}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
