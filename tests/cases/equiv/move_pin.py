#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# move_pin.py : netlist copy with one cell pin on another net
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--net", required=True, help="a net that the netlist holds")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    cell = re.compile(r"^[ \t]*\w+\s+\\?" + re.escape(args.instance) + r"\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    found = list(cell.finditer(text))
    if len(found) != 1:
        print(f"FAIL: {len(found)} cells {args.instance} in {args.netlist}, not one")
        return 1
    if not re.search(r"[(\s]" + re.escape(args.net) + r"[\s)]", text):
        print(f"FAIL: {args.netlist} holds no net {args.net}")
        return 1

    body = found[0].group(1)
    pin = re.compile(r"\.(" + re.escape(args.pin) + r")\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
    old = pin.search(body)
    if not old:
        print(f"FAIL: {args.instance} has no pin {args.pin}")
        return 1
    if old.group(2) == args.net:
        print(f"FAIL: {args.instance}/{args.pin} is on {args.net} already")
        return 1
    body = body[:old.start()] + f".{args.pin}({args.net})" + body[old.end():]
    changed = text[:found[0].start(1)] + body + text[found[0].end(1):]
    Path(args.copy).write_text(changed)
    print(f"move_pin: {args.instance}/{args.pin} moved from {old.group(2)} to {args.net} in {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
