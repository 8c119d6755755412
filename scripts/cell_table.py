#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_table.py : cells, registers and area per unit of a netlist
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.MULTILINE)
GENERATE = re.compile(r"^g_(\w+)\[(\d+)\]$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def unit_of(name):
    parts = re.split(r"[./]", name.lstrip("\\"))
    if len(parts) < 2:
        return "(top level)"
    first = parts[0]
    match = GENERATE.match(first)
    if match and len(parts) > 2:
        # generate loops: g_dec[3].u_dec is u_dec_3
        return f"{parts[1]}_{match.group(2)}"
    return first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = Path(args.netlist).read_text()
    units = {}
    unknown = set()
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        if cell not in sizes:
            unknown.add(cell)
            continue
        entry = units.setdefault(unit_of(name), {"cells": 0, "registers": 0, "area": 0.0, "macros": 0})
        if cell.startswith("RM_IHPSG13_"):
            entry["macros"] += 1
            continue
        entry["cells"] += 1
        entry["area"] += sizes[cell]
        if re.match(r"sg13g2_s?df", cell):
            entry["registers"] += 1
    if unknown:
        print(f"cell_table: cells without a LEF size: {' '.join(sorted(unknown))}", file=sys.stderr)
        return 1
    if not units:
        print("cell_table: no cell found", file=sys.stderr)
        return 1

    rows = sorted(units.items(), key=lambda item: (item[0] == "(top level)", item[0]))
    total = {key: sum(entry[key] for _, entry in rows) for key in ("cells", "registers", "area", "macros")}
    lines = [
        f"{'Unit':<26} {'Cells':>8} {'Registers':>10} {'Area (um2)':>12} {'Macros':>7}",
        f"{'-' * 26} {'-' * 8} {'-' * 10} {'-' * 12} {'-' * 7}",
    ]
    for unit, entry in rows:
        lines.append(f"{unit:<26} {entry['cells']:>8} {entry['registers']:>10} {entry['area']:>12.0f} {entry['macros']:>7}")
    lines.append(f"{'total':<26} {total['cells']:>8} {total['registers']:>10} {total['area']:>12.0f} {total['macros']:>7}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
