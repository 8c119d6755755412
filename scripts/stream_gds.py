#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stream_gds.py : final layout from the routed DEF and cell GDS
# -----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as kdb


# The reader takes relative paths from the DEF's folder, so all are made absolute.
def load_options(args):
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.dbu = 0.001

    # Every placed cell and macro takes its drawn layout, never its abstract
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]

    config.produce_net_names = True
    config.produce_inst_names = True
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_fills = True
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF to GDS layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell and macro layouts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.def_file, load_options(args))
    if not layout.has_cell(args.top):
        print(f"FAIL: {args.def_file} gives no cell {args.top}")
        return 1

    # Keep only the top's tree, and refuse a cell without drawn layout
    result = kdb.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    # The memories' GDS hold a few empty leaf cells of their own, so only
    # the cells that the DEF places are judged.
    failures = []
    placed = set(top.each_child_cell())
    for index in placed:
        cell = result.cell(index)
        if cell.is_empty():
            failures.append(f"cell {cell.name} is empty: no GDS holds it")
    for cell in result.each_cell():
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            failures.append(f"cell {cell.name} is placed nowhere")

    instances = sum(1 for _ in top.each_inst())
    if instances == 0:
        failures.append("the top cell places no instance")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1

    # No time stamps in the library and structure headers, so that the same
    # DEF and cell layouts give the same file, byte for byte
    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    result.write(args.out, save)
    print(f"stream: {args.out} with {instances} instances of {result.cells() - 1} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
