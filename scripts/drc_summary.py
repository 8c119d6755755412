#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_summary.py : marker counts of the kit's DRC results
# -----------------------------------------------------------------------------
"""Counts the markers of each rule in the result databases that the kit's
DRC run leaves in its run folder. Exits 1 when the folder holds no result
database or one cannot be read, and 2 when any marker is found."""
import collections
import pathlib
import sys
import xml.etree.ElementTree as ElementTree


def main():
    run_dir = pathlib.Path(sys.argv[1])
    results = sorted(run_dir.glob("**/*.lyrdb"))
    if not results:
        print(f"drc summary: no result database in {run_dir}")
        return 1
    counts = collections.Counter()
    for path in results:
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            print(f"drc summary: {path} cannot be read ({error})")
            return 1
        for item in root.iter("item"):
            category = item.findtext("category", default="?").strip("'")
            counts[category] += 1
    for rule, count in sorted(counts.items()):
        print(f"{rule:32s} {count}")
    total = sum(counts.values())
    print(f"drc summary: {total} markers in {len(results)} result databases")
    return 2 if total else 0


if __name__ == "__main__":
    sys.exit(main())
