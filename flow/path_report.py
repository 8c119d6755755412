#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# path_report.py : late paths of a stage by unit and cause
# -----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

BUFFERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
# logic cells a stage may hold at 0.25 to 0.35 ns each, and the register
# distance from which a path counts as one between places
LEVELS = 15
SPAN = 1000.0
DECODER = re.compile(r"^g_dec\\?\[(\d+)\\?\]\.u_dec\.")
BIT = re.compile(r"\\?\[\d+\\?\]")


def unit_of(name):
    """Unit of an instance or pin name: its first level, decoders by number."""
    match = DECODER.match(name)
    if match:
        return f"u_dec_{match.group(1)}"
    if "/" not in name and "." not in name:
        return "(port)"
    head = name.split("/")[0]
    return head.split(".")[0] if "." in head else "(top level)"


def register_of(name):
    """Register or port of a pin, bits and decoder number dropped."""
    name = name.split("/")[0]
    name = re.sub(r"\$_.*$", "", name)
    name = DECODER.sub("g_dec[*].u_dec.", name)
    return BIT.sub("[*]", name)


def read_tsv(path):
    if not path.exists():
        sys.exit(f"path_report: {path} is missing")
    with path.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def analyse(points):
    """Time split of one path: logic cells, buffers, wires, and its reach."""
    result = {"logic": 0.0, "buffer": 0.0, "wire": 0.0, "levels": 0, "buffers": 0,
              "macro": points[0]["cell"].startswith("RM_"), "reach": 0.0, "span": 0.0}
    previous = None
    for point in points:
        if previous is not None:
            delta = float(point["arrival"]) - float(previous["arrival"])
            same = point["pin"].rsplit("/", 1)[0] == previous["pin"].rsplit("/", 1)[0]
            if not same:
                result["wire"] += delta
                if point["x"] and previous["x"]:
                    result["reach"] += abs(float(point["x"]) - float(previous["x"])) + \
                        abs(float(point["y"]) - float(previous["y"]))
            elif point["cell"].startswith(BUFFERS):
                result["buffer"] += delta
                result["buffers"] += 1
            else:
                result["logic"] += delta
                result["levels"] += 1
        previous = point
    placed = [point for point in points if point["x"]]
    if len(placed) >= 2:
        result["span"] = abs(float(placed[0]["x"]) - float(placed[-1]["x"])) + \
            abs(float(placed[0]["y"]) - float(placed[-1]["y"]))
    return result


def cause(kind, split):
    """The first reason that explains a miss, in the order a fix would take."""
    if kind == "recovery":
        return "reset distribution (fanout and distance)"
    if split["macro"] and split["levels"] <= 3:
        return "macro read" + (" and distance to the capture register" if split["span"] > 200 else "")
    if split["levels"] > LEVELS:
        return f"RTL logic depth ({split['levels']} cells, the plan allows {LEVELS})"
    if split["span"] >= SPAN:
        return f"placement distance ({split['span']:.0f} um between the registers)"
    if split["buffer"] + split["wire"] > split["logic"]:
        return f"fanout and wire inside the unit (reach {split['reach']:.0f} um)"
    return f"RTL logic delay ({split['levels']} cells of {split['logic']:.2f} ns)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of the stage's .tsv files")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.reports)
    groups = read_tsv(folder / f"{args.stage}_groups.tsv")
    endpoints = read_tsv(folder / f"{args.stage}_endpoints.tsv")
    rows = read_tsv(folder / f"{args.stage}_paths.tsv")
    paths = defaultdict(list)
    for row in rows:
        paths[int(row["path"])].append(row)

    lines = [args.title, "=" * len(args.title), ""]

    # slack by group
    worst = defaultdict(lambda: float("inf"))
    for row in groups:
        worst[row["group"]] = min(worst[row["group"]], float(row["slack"]))
    total = defaultdict(float)
    count = defaultdict(int)
    for row in endpoints:
        slack = float(row["slack"])
        if slack < 0:
            total[row["group"]] += slack
            count[row["group"]] += 1
    lines += ["1. Slack by group", "", f"{'Group':<12} {'WNS (ns)':>9} {'TNS (ns)':>11} {'Failing':>8}",
              f"{'-' * 12} {'-' * 9} {'-' * 11} {'-' * 8}"]
    for group in sorted(set(worst) | set(total)):
        shown = f"{worst[group]:9.3f}" if worst[group] != float("inf") else f"{'':9}"
        lines.append(f"{group:<12} {shown} {total[group]:11.2f} {count[group]:8d}")
    lines += ["", "Recovery is the release of the asynchronous resets; crossing is the",
              "bound on paths between core_clk and pclk.", ""]

    # slack by unit of the endpoint
    units = defaultdict(lambda: {"data": [0.0, 0.0, 0], "recovery": [0.0, 0.0, 0]})
    for row in endpoints:
        slack = float(row["slack"])
        if slack >= 0:
            continue
        entry = units[unit_of(row["endpoint"])]["recovery" if row["group"] == "recovery" else "data"]
        entry[0] = min(entry[0], slack)
        entry[1] += slack
        entry[2] += 1
    lines += ["2. Failing endpoints by unit", "",
              f"{'Unit':<18} {'Data WNS':>9} {'Data TNS':>10} {'Ends':>6} {'Reset WNS':>10} {'Reset TNS':>10} {'Ends':>6}",
              f"{'-' * 18} {'-' * 9} {'-' * 10} {'-' * 6} {'-' * 10} {'-' * 10} {'-' * 6}"]
    for unit in sorted(units, key=lambda name: units[name]["data"][0]):
        data = units[unit]["data"]
        reset = units[unit]["recovery"]
        lines.append(f"{unit:<18} {data[0]:9.3f} {data[1]:10.2f} {data[2]:6d} {reset[0]:10.3f} {reset[1]:10.2f} {reset[2]:6d}")
    lines.append("")

    # worst path of each start and end register pair
    families = {}
    members = defaultdict(int)
    for row in endpoints:
        key = (row["group"], register_of(row["startpoint"]), register_of(row["endpoint"]))
        members[key] += 1
    for number in sorted(paths):
        points = paths[number]
        start, end = points[0]["pin"], points[-1]["pin"]
        match = [row for row in endpoints if row["endpoint"] == end and row["startpoint"] == start]
        group = match[0]["group"] if match else "?"
        key = (group, register_of(start), register_of(end))
        if key not in families:
            families[key] = (number, points)
    chosen = sorted(families.items(), key=lambda item: float(item[1][1][0]["slack"]))[:args.top]

    lines += [f"3. Worst {len(chosen)} paths, one for each start and end register", "",
              "Each path is the worst of its family: the same start and end registers,",
              "bits and decoders taken together (Ends counts the failing endpoints).",
              "Logic is the delay of cells that are not buffers or inverters, Buffers",
              "that of buffers and inverters, Wire the interconnect delay; Span is the",
              "Manhattan distance from start to end register, Reach that along the path.", ""]
    for rank, (key, (number, points)) in enumerate(chosen, 1):
        group, start, end = key
        slack = float(points[0]["slack"])
        arrival = float(points[-1]["arrival"])
        budget = arrival + slack
        split = analyse(points)
        start_unit = unit_of(points[0]["pin"])
        end_unit = unit_of(points[-1]["pin"])
        lines += [f"3.{rank} {group}, slack {slack:.3f} ns, {members[key]} failing ends",
                  f"    start     {points[0]['pin']} ({start_unit}, {points[0]['cell']})",
                  f"    end       {points[-1]['pin']} ({end_unit}, {points[-1]['cell']})",
                  f"    arrival   {arrival:.3f} ns against {budget:.3f} ns",
                  f"    logic     {split['logic']:.3f} ns in {split['levels']} cells",
                  f"    buffers   {split['buffer']:.3f} ns in {split['buffers']} cells",
                  f"    wire      {split['wire']:.3f} ns",
                  f"    span      {split['span']:.0f} um, reach {split['reach']:.0f} um",
                  f"    cause     {cause(group, split)}", ""]
    tally = defaultdict(lambda: [0, 0])
    for key, (number, points) in chosen:
        reason = cause(key[0], analyse(points)).split(" (")[0]
        tally[reason][0] += 1
        tally[reason][1] += members[key]
    lines += ["4. Causes of the paths above", "",
              f"{'Cause':<48} {'Paths':>6} {'Ends':>6}", f"{'-' * 48} {'-' * 6} {'-' * 6}"]
    for reason, (paths_count, ends) in sorted(tally.items(), key=lambda item: -item[1][0]):
        lines.append(f"{reason:<48} {paths_count:6d} {ends:6d}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))


if __name__ == "__main__":
    main()
