#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_abstract.py : abstract and pin order against a base release
# -----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path


class CompareError(Exception):
    pass


# =============================================================================
# LEF abstract
# =============================================================================
def read_lef(path):
    if not Path(path).exists():
        raise CompareError(f"{path} is missing")
    macro = {"size": None, "outline": [], "obs": {}, "pins": {}}
    pin, layer, place = None, None, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "CLASS", "FOREIGN", "ORIGIN",
                    "MACRO", "SYMMETRY") or words[:2] == ["END", "UNITS"]:
            continue
        if head == "SIZE":
            macro["size"] = (words[1], words[3])
        elif head == "PIN":
            pin = {"direction": None, "use": None, "shapes": [], "antenna": []}
            macro["pins"][words[1]] = pin
            place = pin["shapes"]
        elif head in ("DIRECTION", "USE") and pin:
            pin[head.lower()] = words[1]
        elif head.startswith("ANTENNA") and pin:
            if head == "ANTENNAMODEL":
                pin["antenna"].append((head, words[1], ""))
            elif len(words) == 5 and words[2] == "LAYER":
                pin["antenna"].append((head, words[1], words[3]))
            else:
                raise CompareError(f"{where}: cannot read '{line.strip()}'")
        elif head == "PORT":
            layer = None
        elif head == "OBS":
            pin, layer, place = None, None, None
        elif head == "LAYER":
            layer = words[1]
        elif head == "RECT":
            if layer is None:
                raise CompareError(f"{where}: a shape without a layer")
            rect = (layer, tuple(round(float(value) * 1000) for value in words[1:5]))
            if place is not None:
                place.append(rect)
            elif layer == "OVERLAP":
                macro["outline"].append(rect[1])
            else:
                macro["obs"].setdefault(layer, []).append(rect[1])
        elif head == "END":
            if pin and len(words) > 1 and words[1] in macro["pins"] and macro["pins"][words[1]] is pin:
                pin, place = None, None
        else:
            raise CompareError(f"{where}: cannot read '{line.strip()}'")
    if macro["size"] is None or not macro["pins"] or not macro["outline"]:
        raise CompareError(f"{path} gives no size, pins or outline")
    return macro


# =============================================================================
# Pin order file
# =============================================================================
def read_pins(path):
    if not Path(path).exists():
        raise CompareError(f"{path} is missing")
    edges, straps = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or line.startswith("#") or words[0] in ("edge", "net"):
            continue
        where = f"{path}:{number}"
        if len(words) == 9:
            edge, order, name, direction, x, y, layer, width, depth = words
            edges.setdefault(edge, []).append((int(order), name, direction, x, y, layer, width, depth))
        elif len(words) == 7 and words[0] in ("VDD", "VSS"):
            net, order, x, width, y0, y1, layer = words
            straps.setdefault(net, []).append((int(order), x, width, y0, y1, layer))
        else:
            raise CompareError(f"{where}: cannot read '{line}'")
    if not edges:
        raise CompareError(f"{path} lists no pin")
    return edges, straps


def um(rect):
    return " ".join(f"{value / 1000:g}" for value in rect)


# =============================================================================
# Comparison
# =============================================================================
def compare(base_lef, lef, base_pins, pins):
    failures, notes = [], []

    if base_lef["size"] != lef["size"]:
        failures.append(f"outline: SIZE {' BY '.join(lef['size'])}, base {' BY '.join(base_lef['size'])}")
    if sorted(base_lef["outline"]) != sorted(lef["outline"]):
        failures.append(f"outline: OVERLAP {'; '.join(um(r) for r in sorted(lef['outline']))}, "
                        f"base {'; '.join(um(r) for r in sorted(base_lef['outline']))}")

    for name in sorted(set(base_lef["pins"]) | set(lef["pins"])):
        if name not in lef["pins"]:
            failures.append(f"pin {name}: only in the base")
            continue
        if name not in base_lef["pins"]:
            failures.append(f"pin {name}: not in the base")
            continue
        mine, theirs = lef["pins"][name], base_lef["pins"][name]
        if (mine["direction"], mine["use"]) != (theirs["direction"], theirs["use"]):
            failures.append(f"pin {name}: {mine['direction']} {mine['use']}, base {theirs['direction']} {theirs['use']}")
        if sorted(mine["shapes"]) != sorted(theirs["shapes"]):
            layers, base_layers = {s[0] for s in mine["shapes"]}, {s[0] for s in theirs["shapes"]}
            if layers != base_layers:
                failures.append(f"pin {name}: layers {' '.join(sorted(layers))}, base {' '.join(sorted(base_layers))}")
            added = sorted(set(mine["shapes"]) - set(theirs["shapes"]))
            removed = sorted(set(theirs["shapes"]) - set(mine["shapes"]))
            for layer, rect in added[:4]:
                failures.append(f"pin {name}: shape {layer} {um(rect)} not in the base")
            for layer, rect in removed[:4]:
                failures.append(f"pin {name}: base shape {layer} {um(rect)} missing")
            if len(added) + len(removed) > 8:
                failures.append(f"pin {name}: {len(added)} shapes added and {len(removed)} removed in all")
        antenna, base_antenna = dict(), dict()
        for key, value, layer in mine["antenna"]:
            antenna[(key, layer)] = value
        for key, value, layer in theirs["antenna"]:
            base_antenna[(key, layer)] = value
        for key in sorted(set(antenna) | set(base_antenna)):
            if antenna.get(key) != base_antenna.get(key):
                label = f"{key[0]}{', ' + key[1] if key[1] else ''}"
                notes.append(f"pin {name}: {label} {antenna.get(key, '-')}, base {base_antenna.get(key, '-')}")

    for layer in sorted(set(base_lef["obs"]) | set(lef["obs"])):
        mine, theirs = set(lef["obs"].get(layer, [])), set(base_lef["obs"].get(layer, []))
        if mine != theirs:
            notes.append(f"obstruction {layer}: {len(mine - theirs)} shapes not in the base, {len(theirs - mine)} missing")

    (base_edges, base_straps), (edges, straps) = base_pins, pins
    for edge in sorted(set(base_edges) | set(edges)):
        mine, theirs = sorted(edges.get(edge, [])), sorted(base_edges.get(edge, []))
        order, base_order = [row[1] for row in mine], [row[1] for row in theirs]
        if order != base_order:
            first = next((index for index, pair in enumerate(zip(order, base_order)) if pair[0] != pair[1]),
                         min(len(order), len(base_order)))
            failures.append(f"pin order, {edge} edge: {len(order)} pins, base {len(base_order)}, first difference at "
                            f"{first + 1} ({order[first] if first < len(order) else '-'}, "
                            f"base {base_order[first] if first < len(base_order) else '-'})")
        base_rows = {row[1]: row for row in theirs}
        for row in mine:
            base = base_rows.get(row[1])
            if base and row[2:] != base[2:]:
                failures.append(f"pin order file, {row[1]}: {' '.join(row[2:])}, base {' '.join(base[2:])}")
    for net in sorted(set(base_straps) | set(straps)):
        if sorted(straps.get(net, [])) != sorted(base_straps.get(net, [])):
            failures.append(f"pin order file, {net} straps: {len(straps.get(net, []))}, base "
                            f"{len(base_straps.get(net, []))}, or their places differ")
    return failures, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--base-pins", required=True)
    args = parser.parse_args()

    try:
        base_lef, lef = read_lef(args.base_lef), read_lef(args.lef)
        base_pins, pins = read_pins(args.base_pins), read_pins(args.pins)
        failures, notes = compare(base_lef, lef, base_pins, pins)
    except (CompareError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        print("views compare: FAIL, the comparison could not run")
        return 1

    count = sum(len(edge) for edge in pins[0].values())
    print(f"compared {args.lef} and {args.pins}")
    print(f"    with {args.base_lef} and {args.base_pins}")
    for note in notes:
        print(f"differs: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    summary = f"{len(lef['pins'])} pins, {count} in the order file, antenna and obstruction differences: {len(notes)}"
    if failures:
        print(f"views compare: FAIL, {len(failures)} differences in the outline, pin shapes or pin order; {summary}")
        return 1
    print(f"views compare: PASS, outline, pin shapes and pin order equal; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
