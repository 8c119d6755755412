#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scale_spef.py : corner SPEF from the nominal extraction
# -----------------------------------------------------------------------------

import argparse
import re
import sys

UNIT = re.compile(r"^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scale", type=float, required=True, help="factor on every capacitance")
    parser.add_argument("nominal")
    parser.add_argument("out")
    args = parser.parse_args()

    # Only the *C_UNIT line changes, so resistances and the netlist stay
    # exactly those of the nominal file.
    found = 0
    with open(args.nominal) as source, open(args.out, "w") as target:
        for line in source:
            if found == 0 and line.startswith("*C_UNIT"):
                match = UNIT.match(line)
                if not match:
                    print(f"FAIL: cannot read '{line.strip()}' in {args.nominal}")
                    return 1
                value = float(match.group(1)) * args.scale
                line = f"*C_UNIT {value:g} {match.group(2)}\n"
                found = 1
            elif found == 0 and line.startswith("*NAME_MAP"):
                break
            target.write(line)
    if not found:
        print(f"FAIL: {args.nominal} has no *C_UNIT line in its header")
        return 1
    print(f"spef: {args.out}, capacitance x {args.scale:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
