#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_gds_layers.py : layer-by-layer XOR of two GDS files
# -----------------------------------------------------------------------------
# The wiring layers are those that the kit's stream map gives to a metal or a
# via (Metal1-5, Via1-4, TopVia1-2, TopMetal1-2), with every datatype of their
# GDS numbers. Every other layer is a base layer, which a metal-only change
# must leave as it is.
#
# Placements of unchanged cells that both files share are set aside, and
# the flattened layouts are compared only around what remains, which takes
# seconds on a metal-only change. With --flat, or where the database units
# differ, the whole die is flattened and XORed in tiles.

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb

WIRING = re.compile(r"^(Metal|Via|TopVia|TopMetal)\d+$")
WIRING_COUNT = 13


def fail(message):
    print(f"FAIL: {message}")
    print("gds compare: FAIL")
    sys.exit(1)


# =============================================================================
# Kit layer tables
# =============================================================================
def read_map(path):
    """GDS layer numbers of the wiring layers, by name, from the stream map."""
    numbers = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            fail(f"{path}: unparsed line '{line.strip()}'")
        name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
        if WIRING.match(name):
            numbers.setdefault(name, set()).add(int(fields[2]))
    if len(numbers) != WIRING_COUNT or any(len(found) != 1 for found in numbers.values()):
        fail(f"{path} gives {len(numbers)} metal and via layers with one GDS number each, not {WIRING_COUNT}: "
             f"{sorted(numbers)}")
    return {name: found.pop() for name, found in numbers.items()}


def read_names(path):
    """Names of every layer and datatype, from the kit's layer properties."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        name = properties.findtext("name") or ""
        match = re.match(r"^(\d+)/(\d+)", source.strip())
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    if not names:
        fail(f"{path} names no layer")
    return names


# =============================================================================
# Layouts
# =============================================================================
def load(path, top_name):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} holds no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} holds {len(tops)} top cells; name one with --top")
        top = tops[0]
    return layout, top


def used_layers(layout, top):
    """Layers with a shape or a text anywhere under the top cell."""
    found = {}
    for index in layout.layer_indexes():
        if not top.bbox_per_layer(index).empty() or not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = index
    return found


def texts_flat(layout, top, index):
    """Number of texts under the top cell, counted through the hierarchy."""
    counts = {}
    for cell in layout.each_cell():
        shapes = cell.shapes(index)
        counts[cell.cell_index()] = 0 if shapes.is_empty() else sum(1 for _ in shapes.each(kdb.Shapes.STexts))
    placed = {top.cell_index(): 1}
    total = 0
    for cell_index in layout.each_cell_top_down():
        times = placed.get(cell_index, 0)
        if not times:
            continue
        total += times * counts[cell_index]
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            placed[child] = placed.get(child, 0) + times * instance.size()
    return total


def top_text_count(layout, top, index):
    return sum(1 for _ in top.shapes(index).each(kdb.Shapes.STexts))


def top_texts(top, index):
    return sorted((shape.text_string, shape.text_pos.x, shape.text_pos.y)
                  for shape in top.shapes(index).each(kdb.Shapes.STexts))


# =============================================================================
# XOR
# =============================================================================
def xor_layers(old, new, layers, tile_um, threads):
    """Merged XOR region of each layer, in the old file's database unit."""
    processor = kdb.TilingProcessor()
    processor.dbu = old[0].dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    scale = kdb.ICplxTrans(new[0].dbu / old[0].dbu)
    results = {}
    lines = []
    for number, key in enumerate(layers):
        old_index = old[0].layer(*key)
        new_index = new[0].layer(*key)
        processor.input(f"a{number}", old[0], old[1].cell_index(), old_index)
        processor.input(f"b{number}", new[0], new[1].cell_index(), new_index, scale)
        results[key] = kdb.Region()
        processor.output(f"x{number}", results[key])
        lines.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(lines))
    processor.execute("layer XOR")
    return {key: region.merged() for key, region in results.items()}


def changed_cells(old, new):
    """Names of the cells below the top cells that differ between the files or are in one only."""
    # a layer that one file lacks is taken as an empty one
    for layout, other in ((old[0], new[0]), (new[0], old[0])):
        for index in other.layer_indexes():
            info = other.get_info(index)
            layout.layer(info.layer, info.datatype)
    flags = kdb.LayoutDiff.Silent | kdb.LayoutDiff.DontSummarizeMissingLayers | kdb.LayoutDiff.NoLayerNames
    names = {layout.cell(index).name for layout, top in (old, new) for index in top.each_child_cell()}
    return {name for name in names if not old[0].cell(name) or not new[0].cell(name)
            or not kdb.LayoutDiff().compare(old[0].cell(name), new[0].cell(name), flags)}


def placements(top, changed):
    """The top cell's placements by cell name and transformation, those of changed cells apart."""
    layout = top.layout()
    found = {}
    for instance in top.each_inst():
        array = instance.cell_inst
        name = layout.cell(array.cell_index).name
        key = "" if name in changed else f"{name} {array.cplx_trans} {array.a} {array.b} {array.na} {array.nb}"
        found.setdefault(key, []).append(array)
    return found


def unmatched(layout, own, other):
    """A new cell holding the placements of one file that the other lacks."""
    cell = layout.create_cell("compare_gds_layers_unmatched")
    for key, arrays in own.items():
        surplus = len(arrays) - (len(other.get(key, [])) if key else 0)
        for array in arrays[:max(0, surplus)]:
            cell.insert(array)
    return cell


def xor_windows(old, new, layers, changed):
    """Merged XOR of each layer, flattened where the two files may differ."""
    # Placements of an unchanged cell that both files hold draw the same
    # shapes in both, so the XOR lies within the rest: the top cells' own
    # shapes and their other placements. Around that, both dies are
    # flattened and compared in full.
    old_placements = placements(old[1], changed)
    new_placements = placements(new[1], changed)
    old_rest = unmatched(old[0], old_placements, new_placements)
    new_rest = unmatched(new[0], new_placements, old_placements)
    print(f"  {sum(1 for _ in old_rest.each_inst())} and {sum(1 for _ in new_rest.each_inst())} placements "
          f"unmatched, {len(changed)} cells changed")
    results = {}
    for key in layers:
        old_index = old[0].layer(*key)
        new_index = new[0].layer(*key)
        rest = ((kdb.Region(old[1].shapes(old_index)) + kdb.Region(old_rest.begin_shapes_rec(old_index)))
                ^ (kdb.Region(new[1].shapes(new_index)) + kdb.Region(new_rest.begin_shapes_rec(new_index))))
        if rest.is_empty():
            results[key] = rest
            continue
        window = kdb.Region([polygon.bbox() for polygon in rest.each()]).merged()
        flat_old = kdb.Region(kdb.RecursiveShapeIterator(old[0], old[1], old_index, window, True))
        flat_new = kdb.Region(kdb.RecursiveShapeIterator(new[0], new[1], new_index, window, True))
        results[key] = ((flat_old ^ flat_new) & window).merged()
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", help="top cell of both files; the single top cell if left out")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF to GDS stream map")
    parser.add_argument("--names", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--changed", help="layer names that must be exactly the changed set, e.g. 'Metal2 Via1'")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tile", type=float, default=250.0, help="tile size in um")
    parser.add_argument("--flat", action="store_true", help="XOR the flattened die in tiles in every case")
    args = parser.parse_args()
    started = time.monotonic()

    for path in (args.map, args.names):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    wiring_numbers = read_map(args.map)
    names = read_names(args.names)
    wiring = {number: name for name, number in wiring_numbers.items()}

    # The two tables must agree on every wiring number, or the rule is void.
    for (layer, datatype), name in sorted(names.items()):
        if layer in wiring and name.split(".")[0] != wiring[layer]:
            fail(f"{layer}/{datatype} is {name} in {args.names}, but {wiring[layer]} in {args.map}")

    expected = None
    if args.changed is not None:
        expected = set(args.changed.split())
        known = {name.split(".")[0] for name in names.values()}
        unknown = sorted(expected - known)
        if unknown:
            fail(f"the expected changed layers {unknown} are not in {args.names}")

    old = load(args.old, args.top)
    new = load(args.new, args.top)
    print(f"gds compare: {args.old} against {args.new}, top cell {old[1].name}, "
          f"{args.threads} threads, {args.tile:.0f} um tiles")
    if old[0].dbu != new[0].dbu:
        print(f"  database units differ: {old[0].dbu} and {new[0].dbu} um; the new file is scaled")
    old_layers = used_layers(*old)
    new_layers = used_layers(*new)
    layers = sorted(set(old_layers) | set(new_layers))
    loaded = time.monotonic()

    reason = "--flat given" if args.flat else None
    if old[0].dbu != new[0].dbu:
        reason = "the database units differ"
    if reason:
        print(f"  flat XOR in tiles: {reason}")
        regions = xor_layers(old, new, layers, args.tile, args.threads)
    else:
        regions = xor_windows(old, new, layers, changed_cells(old, new))
    dbu = old[0].dbu

    # =========================================================================
    # Report
    # =========================================================================
    print(f"{'layer':22s} {'gds':>7s}  {'kind':6s}  {'result':8s}  {'XOR um2':>12s}  {'polygons':>8s}  texts")
    changed = set()
    base_changed = []
    for key in layers:
        layer, datatype = key
        kind = "wiring" if layer in wiring else "base"
        name = names.get(key, f"{layer}/{datatype} (not in the kit's layer table)")
        family = names[key].split(".")[0] if key in names else f"{layer}/{datatype}"
        region = regions[key]
        area = region.area() * dbu * dbu
        polygons = region.count()

        # texts of the cells below count only where those cells may differ
        texts = ""
        old_index, new_index = old_layers.get(key), new_layers.get(key)
        counted = texts_flat if reason else top_text_count
        old_count = counted(old[0], old[1], old_index) if old_index is not None else 0
        new_count = counted(new[0], new[1], new_index) if new_index is not None else 0
        moved = 0
        if old_count or new_count:
            old_own = top_texts(old[1], old_index) if old_index is not None else []
            new_own = top_texts(new[1], new_index) if new_index is not None else []
            moved = len(set(old_own) ^ set(new_own))
            texts = f"{old_count} / {new_count}{'' if reason else ' in the top cell'}, {moved} of the top cell's own differ"

        differs = polygons > 0 or moved > 0 or old_count != new_count
        print(f"{name:22s} {layer:>3d}/{datatype:<3d}  {kind:6s}  {'changed' if differs else 'equal':8s}  "
              f"{area:12.3f}  {polygons:8d}  {texts}")
        if differs:
            changed.add(family)
            if kind == "base":
                base_changed.append(name)

    print(f"changed layers: {' '.join(sorted(changed)) if changed else 'none'}")
    print(f"time: {loaded - started:.0f} s to load, {time.monotonic() - loaded:.0f} s to compare")

    failures = []
    if base_changed:
        failures.append(f"base layers changed: {', '.join(base_changed)}")
    if expected is not None and changed != expected:
        failures.append(f"the changed layers are not the expected set {' '.join(sorted(expected)) or 'none'}: "
                        f"{' '.join(sorted(changed - expected)) or 'none'} beyond it, "
                        f"{' '.join(sorted(expected - changed)) or 'none'} unchanged")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"gds compare: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
