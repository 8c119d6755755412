#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_release_shapes.py : netlist SRAMs against the new memory release
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

MACRO = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?\(", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the build-time copy of the kit views")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    shapes_file = Path(args.kit) / "shapes.txt"
    if not shapes_file.is_file():
        print(f"FAIL: {shapes_file} is missing; run the technology set-up first")
        return 1
    released = set(shapes_file.read_text().split())
    if not released:
        print(f"FAIL: {shapes_file} lists no shape")
        return 1

    failures = 0
    for netlist in args.netlists:
        path = Path(netlist)
        if not path.is_file() or path.stat().st_size == 0:
            print(f"FAIL: netlist {netlist} is missing or empty")
            failures += 1
            continue
        text = path.read_text()
        if not re.search(r"^\s*module\s", text, re.MULTILINE):
            print(f"FAIL: {netlist} holds no module")
            failures += 1
            continue
        instances = MACRO.findall(text)
        counts = {}
        for shape, name in instances:
            counts[shape] = counts.get(shape, 0) + 1
            if shape not in released:
                print(f"FAIL: {netlist}: {name.strip()} is a {shape}, which the release does not hold")
                failures += 1
        summary = ", ".join(f"{count} x {shape}" for shape, count in sorted(counts.items())) or "no SRAM"
        print(f"{netlist}: {summary}")

    if failures:
        print(f"release shapes: FAIL ({failures})")
        return 1
    print("release shapes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
