#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# corner_spef.py : corner copy of an extracted SPEF
# -----------------------------------------------------------------------------
"""Writes a copy of a SPEF whose capacitance unit is scaled for one corner.
The kit's extraction rules hold one typical process. Sign-off reads the
same extraction at 1.12 times the capacitance for the slow corner and 0.88
times for the fast one, with resistance unchanged, and so do these copies."""
import argparse
import re
import shutil
import sys

SCALES = {"slow": 1.12, "typical": 1.0, "fast": 0.88}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("corner", choices=sorted(SCALES))
    parser.add_argument("out")
    args = parser.parse_args()
    scale = SCALES[args.corner]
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
