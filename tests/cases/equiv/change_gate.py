#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# change_gate.py : netlist copy with one gate swapped
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True, help="the instance name starts with this unit path")
    parser.add_argument("--from", dest="from_cell", required=True, help="library cell of the gate to change")
    parser.add_argument("--to", dest="to_cell", required=True, help="library cell with the same pins")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    instance = re.compile(r"^(\s*)" + re.escape(args.from_cell) + r"(\s+\\?" + re.escape(args.prefix) + r"\S*\s*\()",
                          re.MULTILINE)
    found = instance.search(text)
    if not found:
        print(f"FAIL: no {args.from_cell} under {args.prefix} in {args.netlist}")
        return 1

    # the first such gate in file order, so that each run changes the same one
    name = found.group(2).strip(" (")
    changed = text[:found.start()] + found.group(1) + args.to_cell + found.group(2) + text[found.end():]
    Path(args.copy).write_text(changed)
    print(f"change_gate: {name} changed from {args.from_cell} to {args.to_cell} in {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
