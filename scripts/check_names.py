#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_names.py : no net named like a cell instance
# -----------------------------------------------------------------------------
# A net that shares its name with an instance makes the written netlist
# declare one name twice and the SPEF's node names point at the cell, so
# the netlist readers and the parasitics of sign-off fail on it.

import sys

if len(sys.argv) != 2:
    sys.exit("usage: check_names.py DEF")

cells = set()
nets = set()
section = None
with open(sys.argv[1]) as stream:
    for line in stream:
        if line.startswith(("COMPONENTS ", "NETS ", "SPECIALNETS ")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section in ("COMPONENTS", "NETS") and line.lstrip().startswith("- "):
            name = line.split()[1]
            (cells if section == "COMPONENTS" else nets).add(name)

if not cells or not nets:
    sys.exit(f"names: no components or no nets read from {sys.argv[1]}")
shared = sorted(cells & nets)
print(f"names: {len(cells)} instances, {len(nets)} nets, {len(shared)} names shared")
for name in shared[:20]:
    print(f"  shared: {name}")
sys.exit(1 if shared else 0)
