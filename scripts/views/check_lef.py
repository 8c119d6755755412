#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_lef.py : LEF abstract against the final layout's DEF
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import sys
from pathlib import Path

import klayout.db as kdb

# Pin edges of the specification (section 8.2), by port name
EDGES = [
    (["m_axi_*", "core_clk", "core_rst_n"], "south"),
    (["desc_*"], "west"),
    (["apb_*", "pclk", "presetn", "scan_*", "test_mode"], "north"),
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
OBSTRUCTED = SIGNAL_LAYERS
SUPPLY_LAYER = "TopMetal1"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class CheckError(Exception):
    pass


# =============================================================================
# DEF: die, layer blockages and pins
# =============================================================================
def transform(rect, origin, orientation):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turned = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orientation]
    points = [turned(x, y) for x, y in corners]
    xs = [point[0] + origin[0] for point in points]
    ys = [point[1] + origin[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def pin_statement(words, where):
    name = words[1]
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            raise CheckError(f"{where}: pin {name}: cannot read '{word}'")
        key = words[index + 1]
        if key == "NET":
            index += 3
        elif key == "SPECIAL" or key == "PORT":
            index += 2
        elif key == "DIRECTION":
            pin["direction"] = words[index + 2]
            index += 3
        elif key == "USE":
            pin["use"] = words[index + 2]
            index += 3
        elif key == "LAYER":
            layer = words[index + 2]
            numbers = words[index + 3:index + 11]
            if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                raise CheckError(f"{where}: pin {name}: cannot read its {layer} shape")
            pending.append((layer, (int(numbers[1]), int(numbers[2]), int(numbers[5]), int(numbers[6]))))
            index += 11
        elif key in ("PLACED", "FIXED", "COVER"):
            numbers = words[index + 2:index + 7]
            if numbers[0] != "(" or numbers[3] != ")" or numbers[4] not in ORIENTATIONS:
                raise CheckError(f"{where}: pin {name}: cannot read its placement")
            origin = (int(numbers[1]), int(numbers[2]))
            pin["shapes"] += [(layer, transform(rect, origin, numbers[4])) for layer, rect in pending]
            pending = []
            index += 7
        else:
            raise CheckError(f"{where}: pin {name}: '+ {key}' is not read by this check")
    if pending:
        raise CheckError(f"{where}: pin {name} has shapes without a placement")
    return pin


def read_def(path):
    if not Path(path).exists():
        raise CheckError(f"{path} is missing")
    dbu, die, blockages, pins = None, None, [], {}
    section = None
    statement = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"
            if section is None:
                if words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    if len(words) != 10:
                        raise CheckError(f"{where}: the die is not one rectangle")
                    die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
                elif words[0] in ("PINS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "PINS":
                pin = pin_statement(statement[:-1], where)
                pins[pin["name"]] = pin
            elif statement[1] == "LAYER":
                if statement[3] != "RECT":
                    raise CheckError(f"{where}: cannot read blockage '{' '.join(statement)}'")
                values = [int(statement[index]) for index in (5, 6, 9, 10)]
                blockages.append((statement[2], tuple(values)))
            statement = []
    if dbu is None or die is None or not pins:
        raise CheckError(f"{path} gives no units, die or pins")
    return dbu, die, blockages, pins


def find_notch(die, blockages, layers):
    seen = {}
    for layer, rect in blockages:
        seen.setdefault(rect, set()).add(layer)
    found = []
    for rect, on in seen.items():
        at_corner = (rect[0] == die[0] or rect[2] == die[2]) and (rect[1] == die[1] or rect[3] == die[3])
        if at_corner and set(layers) <= on:
            found.append(rect)
    if len(found) != 1:
        raise CheckError(f"{len(found)} blockages on every routing layer at a corner of the die, not one")
    return found[0]


# =============================================================================
# LEF abstract
# =============================================================================
def read_lef(path, dbu):
    if not Path(path).exists():
        raise CheckError(f"{path} is missing")
    macro = {"size": None, "pins": {}, "obs": {}}
    pin, layer, place = None, None, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "CLASS", "FOREIGN", "ORIGIN",
                    "SYMMETRY", "SHAPE") or head.startswith("ANTENNA") or words[:2] == ["END", "UNITS"]:
            if head == "DATABASE" and int(float(words[2])) != dbu:
                raise CheckError(f"{where}: database units {words[2]}, the DEF has {dbu}")
            continue
        if head == "MACRO":
            macro["name"] = words[1]
        elif head == "SIZE":
            macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif head == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            place = pin["shapes"]
        elif head == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif head == "USE" and pin:
            pin["use"] = words[1]
        elif head == "PORT":
            layer = None
        elif head == "OBS":
            pin, layer = None, None
            place = None
        elif head == "LAYER":
            layer = words[1]
            if place is None:
                macro["obs"].setdefault(layer, [])
        elif head == "RECT":
            if layer is None:
                raise CheckError(f"{where}: a shape without a layer")
            rect = tuple(round(float(value) * dbu) for value in words[1:5])
            if place is not None:
                place.append((layer, rect))
            else:
                macro["obs"][layer].append(rect)
        elif head == "END":
            if len(words) == 1 or words[1] in ("LIBRARY",):
                continue
            if pin and words[1] == pin["name"]:
                pin, place = None, None
        else:
            raise CheckError(f"{where}: cannot read '{line.strip()}'")
    if macro["size"] is None or not macro["pins"]:
        raise CheckError(f"{path} gives no size or no pins")
    return macro


# =============================================================================
# Checks
# =============================================================================
def region(rects):
    result = kdb.Region()
    for rect in rects:
        result.insert(kdb.Box(*rect))
    return result.merged()


def expected_edge(name):
    for patterns, edge in EDGES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return edge
    return None


def edge_of(rect, die, notch):
    x0, y0, x1, y1 = rect
    if y0 == die[1]:
        return "south"
    if x1 == die[2] and y1 <= notch[1]:
        return "east"
    if y1 == notch[1] and x0 >= notch[0]:
        return "notch south"
    if x1 == notch[0] and y0 >= notch[1]:
        return "notch west"
    if y1 == die[3] and x1 <= notch[0]:
        return "north"
    if x0 == die[0]:
        return "west"
    return None


def check(lef_path, def_path):
    dbu, die, blockages, def_pins = read_def(def_path)
    lef = read_lef(lef_path, dbu)
    failures = []

    # outline: the box, and the specification's notch
    width, height = die[2] - die[0], die[3] - die[1]
    if lef["size"] != (width, height):
        failures.append(f"SIZE {lef['size']} against the die {width} x {height}")
    notch = find_notch(die, blockages, SIGNAL_LAYERS + ["TopMetal2"])
    if notch != (die[2] - width // 3, die[3] - height // 2, die[2], die[3]):
        failures.append(f"notch {notch} is not one third of the width by half the height at the northeast corner")
    box = kdb.Region(kdb.Box(*die))
    notch_box = kdb.Region(kdb.Box(*notch))
    outline = box - notch_box
    overlap = region(lef["obs"].get("OVERLAP", []))
    if (overlap ^ outline).area() != 0:
        failures.append(f"the OVERLAP shapes ({overlap.area() / dbu ** 2:.0f} um2) are not the L "
                        f"({outline.area() / dbu ** 2:.0f} um2)")

    # notch free: nothing but the OVERLAP outline inside it or on its edges
    for layer, rects in lef["obs"].items():
        if layer == "OVERLAP":
            continue
        shapes = region(rects)
        if not shapes.interacting(notch_box).is_empty():
            failures.append(f"obstruction on {layer} in the notch or on its edges")
        if not (shapes - box).is_empty():
            failures.append(f"obstruction on {layer} outside the die")
    missing = [layer for layer in OBSTRUCTED if not lef["obs"].get(layer)]
    if missing:
        failures.append(f"no obstruction on {', '.join(missing)}")
    above = [layer for layer in lef["obs"] if layer not in OBSTRUCTED + ["OVERLAP"]]
    if above:
        failures.append(f"obstructions on {', '.join(above)}, which the chip uses")

    # pins: the layout's, with their layers and shapes, on their edges
    for name in sorted(set(def_pins) | set(lef["pins"])):
        if name not in lef["pins"]:
            failures.append(f"pin {name} of the layout is not in the LEF")
            continue
        if name not in def_pins:
            failures.append(f"pin {name} of the LEF is not in the layout")
            continue
        mine, theirs = lef["pins"][name], def_pins[name]
        if mine["use"] != theirs["use"] or mine["direction"] != theirs["direction"]:
            failures.append(f"pin {name}: {mine['direction']} {mine['use']} in the LEF, "
                            f"{theirs['direction']} {theirs['use']} in the layout")
        if sorted(mine["shapes"]) != sorted(theirs["shapes"]):
            failures.append(f"pin {name}: shapes or layers differ from the layout's")
        for layer, rect in mine["shapes"]:
            if not region([rect]).interacting(notch_box).is_empty():
                failures.append(f"pin {name} on {layer} in the notch or on its edges")
        if mine["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, _ in mine["shapes"]}
            if layers != {SUPPLY_LAYER}:
                failures.append(f"supply pin {name} on {', '.join(sorted(layers))}, not on {SUPPLY_LAYER} alone")
            continue
        for layer, rect in mine["shapes"]:
            if layer not in SIGNAL_LAYERS:
                failures.append(f"pin {name} on {layer}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
            edge, wanted = edge_of(rect, die, notch), expected_edge(name)
            if wanted is None:
                failures.append(f"pin {name} belongs to no interface of the specification")
            elif edge != wanted:
                failures.append(f"pin {name} is on the {edge or 'inside'} edge, not the {wanted}")
    for supply in ("VDD", "VSS"):
        if supply not in lef["pins"]:
            failures.append(f"no supply pin {supply}")
    return failures, lef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout")
    args = parser.parse_args()

    try:
        failures, lef = check(args.lef, args.def_file)
    except (CheckError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        print("lef check: FAIL, the check could not run")
        return 1
    for failure in failures:
        print(f"FAIL: {failure}")
    pins = len(lef["pins"])
    layers = " ".join(layer for layer in lef["obs"] if layer != "OVERLAP")
    if failures:
        print(f"lef check: FAIL, {len(failures)} misses")
        return 1
    print(f"lef check: PASS, outline and notch, {pins} pins on their edges and layers, obstructions on {layers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
