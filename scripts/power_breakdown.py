#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_breakdown.py : sign-off power and cell area by unit and class
# -----------------------------------------------------------------------------
"""Reads one sign-off folder (report.json, power/instances.tsv and
activity/activity.tcl), the final netlist, the stage layouts of the flow
and the kit's LEF files, and prints tables of power and cell area by
sign-off group, unit and cell class, of clock gating, of gate enable duty,
of SRAM enables and of quiet shares. Any file, section or line that cannot
be read ends the run with exit status 1."""
import argparse
import bisect
import collections
import json
import math
import pathlib
import re
import statistics
import sys


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def need_file(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path


# =============================================================================
# Cell classes
# =============================================================================
CLASSES = [
    ("clock", "clock buffers and inverters"),
    ("gate", "clock gates"),
    ("flop", "flip-flops"),
    ("sram", "SRAMs"),
    ("setup", "setup-repair cells"),
    ("design", "slew and design-repair buffers"),
    ("hold", "hold buffers"),
    ("tree", "scan-enable and reset trees"),
    ("port", "port buffers"),
    ("tie", "tie cells"),
    ("diode", "antenna diodes"),
    ("logic", "other logic"),
]
CLASS_NAMES = dict(CLASSES)

# Prefixes that the layout steps give the cells that they insert. A rebuffer
# cell that is already in the global placement came from that step's
# timing-driven design repair; one that first shows later came from setup
# repair, which uses the same prefix.
PREFIXES = [
    ("rebuffer", None),
    ("remap", "setup"),
    ("clone", "setup"),
    ("load_slew", "design"),
    ("fanout", "design"),
    ("wire", "design"),
    ("max_cap", "design"),
    ("max_length", "design"),
    ("split", "design"),
    ("hold", "hold"),
    ("input", "port"),
    ("output", "port"),
    ("port_buffer", "port"),
    ("tree_", "tree"),
    ("local_tie", "tie"),
    ("sram_address_diode", "diode"),
    ("ANTENNA", "diode"),
    ("clkbuf", "clock"),
    ("sram_clock", "clock"),
    ("port_clock_delay", "clock"),
    ("pclk_root", "clock"),
]

# layouts in flow order, each with the step that adds cells to it
STAGES = [
    ("2_5_pdn", "synthesis and floorplan"),
    ("3_1_global_place", "global placement"),
    ("3_2_trees", "test and reset trees"),
    ("3_3_detail_place", "placement repair"),
    ("4_cts", "clock tree stage"),
    ("5_2_route", "routed repair"),
    ("5_3_eco", "last repair"),
]

CLOCK_PORTS = ("core_clk", "pclk")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
FLOP_CELL = re.compile(r"^sg13g2_(s?df|dl[hl])")
REPEATER_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)_")
GATE_CELL = re.compile(r"^sg13g2_s?lgcp_")
TIE_CELL = re.compile(r"^sg13g2_tie(hi|lo)$")
FILL_CELL = re.compile(r"^sg13g2_(fill|decap)_")
LOAD_ENABLE = re.compile(r"\$_S?DFFS?R?E_")

# A unit is quiet in a cycle when every register named here is low. The
# marker reader's state is IDLE (0) or DONE (16) exactly when bits 0 to 3
# are low, since bit 4 is set only in DONE and FAIL (17).
QUIET_REGISTERS = {
    "g_dec": [r"u_dec\.prec_cur_valid_q", r"u_dec\.prec_nxt_valid_q", r"u_dec\.pkt_cur_valid_q",
              r"u_dec\.pkt_nxt_valid_q", r"u_dec\.req_valid_q", r"u_dec\.flight_num_q\[\d\]",
              r"u_dec\.u_records\.mask_q\[\d+\]", r"u_dec\.u_records\.pick_valid_q"],
    "u_marker_reader": [r"state_q\[[0-3]\]"],
}


# =============================================================================
# Readers
# =============================================================================
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in need_file(path).open():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
            elif name and words[:2] == ["END", name]:
                name = None
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"unclosed bus in the netlist: {text[:60]}")
        text = text[1:-1]
    nets = []
    for part in text.split(","):
        part = part.strip()
        if part:
            nets.append(part.lstrip("\\").strip())
    return nets


INSTANCE = re.compile(r"^(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){},]*?)\s*\)\s*(?:,|$)", re.S)


def read_netlist(path):
    text = need_file(path).read_text()
    first = text.find(");")
    if not text.startswith("module ") or first < 0 or "endmodule" not in text:
        fail(f"{path}: no module header or no endmodule")
    body = text[first + 2:text.rindex("endmodule")]
    instances = {}
    ports = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            ports.update(word for word in statement.split()[1:] if not word.startswith("["))
            continue
        if keyword == "wire":
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: statement not understood: {statement[:80]}")
        cell, name, pin_text = match.groups()
        pins = {}
        for pin in PIN.finditer(pin_text):
            pins[pin.group(1)] = split_nets(pin.group(2))
        if pin_text.strip() and not pins:
            fail(f"{path}: pins of {name} not understood")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances, ports


def read_instance_power(path):
    power = {}
    with need_file(path).open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                values = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power value is not a number")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: a power value is not finite")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-6 * max(1e-9, abs(values[3])) + 1e-12:
                fail(f"{path}:{number}: the parts do not add up to the total")
            power[fields[0]] = (fields[1], *values)
    if not power:
        fail(f"{path}: no instance rows")
    return power


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_APPLY = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_activity(path):
    activity = {}
    trailer = []
    for number, line in enumerate(need_file(path).open(), start=1):
        line = line.strip()
        if not line:
            continue
        match = ACTIVITY.match(line)
        if match and not trailer:
            try:
                toggles, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: activity values are not numbers")
            activity[match.group(1).replace("\\", "")] = (toggles, probability)
            continue
        trailer.append(line)
        if len(trailer) > len(ACTIVITY_APPLY) or line != ACTIVITY_APPLY[len(trailer) - 1]:
            fail(f"{path}:{number}: line not understood: {line[:80]}")
    if not activity:
        fail(f"{path}: no activity section")
    if len(trailer) != len(ACTIVITY_APPLY):
        fail(f"{path}: the section that applies the activity is missing or cut short")
    return activity


def read_components(path):
    names = set()
    inside = False
    with need_file(path).open() as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    fail(f"{path}: no complete COMPONENTS section")


def read_fill(path):
    area = collections.Counter()
    inside = False
    with need_file(path).open() as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return area
            elif inside and line.lstrip().startswith("- "):
                cell = line.split()[2]
                if FILL_CELL.match(cell):
                    area[cell] += 1
    fail(f"{path}: no complete COMPONENTS section")


# =============================================================================
# Design model
# =============================================================================
class Design:
    def __init__(self, instances, ports):
        self.instances = instances
        self.ports = ports
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin)
        if not nets or len(nets) != 1:
            fail(f"{name} has no single net on pin {pin}")
        return nets[0]

    def output_nets(self, name):
        return [net for pin, nets in self.instances[name][1].items() if pin in OUTPUT_PINS for net in nets]


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def bank_of(name):
    register = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "[*]", register)


def hold_path(design, flop):
    """Cells from the flip-flop's own Q back into its D within two levels,
    each with a single load: the multiplexer of a load enable."""
    own = {design.net(flop, "Q")}
    pending = list(own)
    while pending:
        for load, _ in design.loads.get(pending.pop(), []):
            if re.match(r"^sg13g2_(buf|dlygate)_", design.cell(load)):
                own.update(design.output_nets(load))
                pending.extend(design.output_nets(load))
    path = []
    net = design.net(flop, "D")
    for _ in range(2):
        driver = design.driver.get(net)
        if driver is None or len(design.loads.get(net, [])) != 1 or FLOP_CELL.match(design.cell(driver[0])):
            return []
        path.append(driver[0])
        inputs = [n for pin, nets in design.instances[driver[0]][1].items() if pin not in OUTPUT_PINS for n in nets]
        if own.intersection(inputs):
            return path
        singles = [n for n in inputs if design.driver.get(n) and len(design.loads.get(n, [])) == 1]
        if len(singles) != 1:
            return []
        net = singles[0]
    return []


def trace_clocks(design):
    """Walks each clock from its port through repeaters and gates. Returns the
    clock cells, the gate or port that clocks each clock net, and each
    gate's parent gate."""
    clock_cells = set()
    source = {}
    parent = {}
    stray = collections.Counter()
    pending = [(port, port) for port in CLOCK_PORTS if port in design.ports]
    if not pending:
        fail("the netlist has no clock port")
    while pending:
        net, root = pending.pop()
        if net in source:
            continue
        source[net] = root
        for name, pin in design.loads.get(net, []):
            cell = design.cell(name)
            if GATE_CELL.match(cell) and pin == "CLK":
                parent[name] = root
                pending.append((design.net(name, "GCLK"), name))
            elif REPEATER_CELL.match(cell):
                clock_cells.add(name)
                for output in design.output_nets(name):
                    pending.append((output, root))
            elif not (FLOP_CELL.match(cell) and pin == "CLK") and not cell.startswith("RM_"):
                stray[cell] += 1
    return clock_cells, source, parent, stray


def first_stages(flow_dir):
    first = {}
    for stage, _ in STAGES:
        for name in read_components(flow_dir / f"{stage}.def"):
            first.setdefault(name, stage)
    return first


def prefix_of(name):
    for prefix, kind in PREFIXES:
        if name.startswith(prefix):
            return prefix, kind
    return None, None


def classify(design, clock_cells, first_stage):
    classes = {}
    prefixes = {}
    for name, (cell, _) in design.instances.items():
        prefix, kind = prefix_of(name) if "." not in name else (None, None)
        prefixes[name] = prefix
        if cell.startswith("RM_"):
            kind = "sram"
        elif FLOP_CELL.match(cell):
            kind = "flop"
        elif GATE_CELL.match(cell):
            kind = "gate"
        elif name in clock_cells:
            kind = "clock"
        elif TIE_CELL.match(cell):
            kind = "tie"
        elif prefix == "rebuffer":
            kind = "design" if first_stage.get(name) == "3_1_global_place" else "setup"
        elif kind == "clock":
            kind = "logic"
        elif kind is None:
            kind = "logic"
        classes[name] = kind
    return classes, prefixes


def assign_units(design):
    """Gives each cell without hierarchy the unit of the cells that it drives,
    or '(shared)' when these lie in more than one unit."""
    units = {}
    memo = {}
    sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))

    def reach(name, depth=0):
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        found = set()
        for net in design.output_nets(name):
            if net in design.ports:
                found.add("(ports)")
            for load, _ in design.loads.get(net, []):
                unit = unit_of(load)
                if unit:
                    found.add(unit)
                elif depth < 400:
                    found |= reach(load, depth + 1)
            if len(found) > 1:
                break
        memo[name] = frozenset(found)
        return memo[name]

    for name in design.instances:
        unit = unit_of(name)
        if unit is None:
            reached = reach(name)
            unit = next(iter(reached)) if len(reached) == 1 else "(shared)"
        units[name] = unit
    return units


# =============================================================================
# Tables
# =============================================================================
def table(out, title, header, rows, widths=None):
    out.append("")
    out.append(title)
    widths = widths or [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out.append(rule)
    out.append("  ".join(str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                         for i, (cell, width) in enumerate(zip(header, widths))))
    out.append(rule)
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                             for i, (cell, width) in enumerate(zip(row, widths))))
    out.append(rule)


def mw(value):
    return f"{value:.2f}"


def fit_line(points):
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    if spread == 0:
        fail("gated flip-flops all have one clock duty, no slope can be fitted")
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread
    return mean_y - slope * mean_x, slope


def groups_section(out, report_path):
    report = json.loads(need_file(report_path).read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{report_path}: no figures")
    rows = []
    for key, label in [("power_mw", "total"), ("clock_power_mw", "clock"),
                       ("sequential_power_mw", "sequential"), ("combinational_power_mw", "combinational"),
                       ("macro_power_mw", "macro"), ("pad_power_mw", "pad"), ("internal_power_mw", "internal"),
                       ("switching_power_mw", "switching"), ("leakage_power_mw", "leakage")]:
        if key not in figures:
            fail(f"{report_path}: figure {key} is missing")
        value = figures[key]
        rows.append([label, f"{value:.3f}", f"{100 * value / figures['power_mw']:.1f}"])
    table(out, f"Power by sign-off group, {report.get('name', '?')} (mW)", ["group", "mW", "%"], rows)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--signoff", required=True, type=pathlib.Path,
                        help="sign-off folder with report.json, power/ and activity/")
    parser.add_argument("--flow", type=pathlib.Path, help="flow folder with 6_final.v and the stage layouts")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell sizes (repeat)")
    parser.add_argument("--groups-only", action="store_true", help="print the sign-off groups alone")
    parser.add_argument("--gates", type=pathlib.Path, help="write one line a clock gate to this file")
    parser.add_argument("--top-banks", type=int, default=25)
    args = parser.parse_args()

    out = []
    figures = groups_section(out, args.signoff / "report.json")
    if args.groups_only:
        print("\n".join(out))
        return 0
    if not args.flow or not args.lef:
        fail("--flow and --lef are needed for the full breakdown")

    power = read_instance_power(args.signoff / "power" / "instances.tsv")
    activity = read_activity(args.signoff / "activity" / "activity.tcl")
    sizes = read_lef_sizes(args.lef)
    instances, ports = read_netlist(args.flow / "6_final.v")
    design = Design(instances, ports)
    first_stage = first_stages(args.flow)
    fill = read_fill(args.flow / "6_final.def")
    frequency = activity.get("core_clk", (0.0, 0.0))[0] / 2
    if frequency <= 0:
        fail("core_clk has no activity")

    # netlist against the power table
    missing = [name for name in instances if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, such as {missing[0]}")
    extra = [name for name, row in power.items() if name not in instances
             and not FILL_CELL.match(row[0]) and row[0] != "sg13g2_antennanp"]
    if extra:
        fail(f"{len(extra)} power rows name no netlist instance, such as {extra[0]}")
    unsized = sorted({cell for cell, _ in instances.values() if cell not in sizes})
    if unsized:
        fail(f"no LEF size for {', '.join(unsized[:5])}")
    unstaged = [name for name in instances if name not in first_stage]
    if unstaged:
        fail(f"{len(unstaged)} instances are in no stage layout, such as {unstaged[0]}")

    clock_cells, clock_source, gate_parent, stray = trace_clocks(design)
    classes, prefixes = classify(design, clock_cells, first_stage)
    units = assign_units(design)
    total_power = sum(row[4] for row in power.values())

    def watts(name):
        return power[name][4]

    def area(name):
        return sizes[design.cell(name)]

    def pin_activity(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            fail(f"no activity for pin {key}")
        return activity[key]

    out.append("")
    out.append(f"Clock {frequency / 1e6:.1f} MHz from core_clk's toggle rate. "
               f"Instances {len(instances)}, power rows {len(power)}, activity entries {len(activity)}.")
    out.append(f"Sum of the power rows {total_power:.3f} mW against sign-off's {figures['power_mw']:.3f} mW.")
    if abs(total_power - figures["power_mw"]) > 0.005 * figures["power_mw"]:
        fail("the power rows do not add up to sign-off's total")

    # -------------------------------------------------------------------------
    # power and area by class
    # -------------------------------------------------------------------------
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit_class = collections.defaultdict(lambda: collections.defaultdict(lambda: [0.0, 0.0]))
    for name in instances:
        kind = classes[name]
        row = by_class[kind]
        row[0] += 1
        row[1] += power[name][1]
        row[2] += power[name][2]
        row[3] += watts(name)
        row[4] += area(name)
        cell_row = by_unit_class[units[name]][kind]
        cell_row[0] += watts(name)
        cell_row[1] += area(name)
    rows = []
    for kind, label in CLASSES:
        count, internal, switching, total, cell_area = by_class[kind]
        rows.append([label, count, mw(internal), mw(switching), mw(total), f"{100 * total / total_power:.1f}",
                     f"{cell_area:,.0f}"])
    rows.append(["all cells", len(instances), mw(sum(r[1] for r in by_class.values())),
                 mw(sum(r[2] for r in by_class.values())), mw(total_power), "100.0",
                 f"{sum(r[4] for r in by_class.values()):,.0f}"])
    table(out, "Power and area by cell class", ["class", "cells", "internal", "switching", "total mW", "%",
                                                "area um2"], rows)
    fill_area = sum(count * sizes[cell] for cell, count in fill.items())
    std_area = sum(r[4] for k, r in by_class.items() if k != "sram")
    out.append(f"Standard-cell area {std_area:,.0f} um2 without fill (sign-off's cell_area_um2 "
               f"{figures.get('cell_area_um2', float('nan')):,.0f}); fill cells {sum(fill.values())} "
               f"of {fill_area:,.0f} um2 are left out.")
    group_check = [("clock", by_class["clock"][3] + by_class["gate"][3], figures["clock_power_mw"]),
                   ("sequential", by_class["flop"][3], figures["sequential_power_mw"]),
                   ("macro", by_class["sram"][3], figures["macro_power_mw"])]
    out.append("Classes against sign-off's groups: " + ", ".join(
        f"{label} {mine:.2f} against {theirs:.2f} mW" for label, mine, theirs in group_check) + ".")
    if stray:
        out.append("Clock nets also reach: " + ", ".join(f"{cell} x{count}" for cell, count in stray.most_common()))

    unit_order = sorted(by_unit_class, key=lambda unit: -sum(v[0] for v in by_unit_class[unit].values()))
    header = ["unit"] + [kind for kind, _ in CLASSES] + ["total"]
    rows = []
    for unit in unit_order:
        cells = by_unit_class[unit]
        rows.append([unit] + [mw(cells[kind][0]) if kind in cells else "-" for kind, _ in CLASSES]
                    + [mw(sum(v[0] for v in cells.values()))])
    table(out, "Power by unit and class (mW). Cells outside the hierarchy count to the unit that they drive.",
          header, rows)
    rows = []
    for unit in sorted(by_unit_class, key=lambda unit: -sum(v[1] for v in by_unit_class[unit].values())):
        cells = by_unit_class[unit]
        rows.append([unit] + [f"{cells[kind][1]:,.0f}" if kind in cells else "-" for kind, _ in CLASSES]
                    + [f"{sum(v[1] for v in cells.values()):,.0f}"])
    table(out, "Cell area by unit and class (um2)", header, rows)

    # -------------------------------------------------------------------------
    # cells that the layout steps inserted
    # -------------------------------------------------------------------------
    inserted = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in instances:
        if prefixes[name] is None:
            continue
        key = (prefixes[name], first_stage[name], classes[name])
        inserted[key][0] += 1
        inserted[key][1] += area(name)
        inserted[key][2] += watts(name)
    stage_order = {stage: index for index, (stage, _) in enumerate(STAGES)}
    stage_label = dict(STAGES)
    rows = [[prefix, stage_label[stage], kind, count, f"{cell_area:,.0f}", mw(total)]
            for (prefix, stage, kind), (count, cell_area, total)
            in sorted(inserted.items(), key=lambda item: (stage_order[item[0][1]], item[0][0]))]
    table(out, "Inserted cells by name prefix and the stage whose layout first holds them",
          ["prefix", "first stage", "class", "cells", "area um2", "mW"], rows)

    # -------------------------------------------------------------------------
    # clock gating of the flip-flops
    # -------------------------------------------------------------------------
    gates = [name for name in instances if classes[name] == "gate"]
    behind = collections.defaultdict(list)
    flops = [name for name in instances if classes[name] == "flop"]
    unclocked = []
    for name in flops:
        source = clock_source.get(design.net(name, "CLK"))
        if source is None:
            unclocked.append(name)
            continue
        behind[source].append(name)
    if unclocked:
        out.append("")
        out.append(f"{len(unclocked)} flip-flops are not on a traced clock, such as {unclocked[0]}.")

    # leaf buffer power shared out over the pins that each clock cell drives
    leaf_share = collections.Counter()
    for name in clock_cells:
        sinks = [load for net in design.output_nets(name) for load, _ in design.loads.get(net, [])
                 if classes[load] in ("flop", "gate", "sram")]
        for sink in sinks:
            leaf_share[sink] += watts(name) / len(sinks)

    duty = {}
    for name in flops:
        toggles = pin_activity(name, "CLK")[0]
        duty[name] = toggles / (2 * frequency)
    gated = {name for source, names in behind.items() if source not in CLOCK_PORTS for name in names}
    fit = fit_line([(duty[name], watts(name) * 1e3) for name in gated])

    per_unit = collections.defaultdict(lambda: collections.Counter())
    for name in flops:
        unit = units[name]
        counts = per_unit[unit]
        counts["flops"] += 1
        if name in gated:
            counts["gated"] += 1
            counts["gated_mw"] += watts(name)
        elif LOAD_ENABLE.search(name):
            counts["dffe"] += 1
            counts["dffe_mw"] += watts(name)
            counts["dffe_leaf_mw"] += leaf_share[name]
        else:
            counts["plain"] += 1
            counts["plain_mw"] += watts(name)
    rows = []
    totals = collections.Counter()
    for unit in sorted(per_unit, key=lambda unit: -per_unit[unit]["dffe_mw"]):
        counts = per_unit[unit]
        totals.update(counts)
        rows.append([unit, counts["flops"], counts["gated"], f"{100 * counts['gated'] / counts['flops']:.0f}",
                     mw(counts["gated_mw"]), counts["dffe"], mw(counts["dffe_mw"]), mw(counts["dffe_leaf_mw"]),
                     counts["plain"], mw(counts["plain_mw"])])
    rows.append(["all", totals["flops"], totals["gated"], f"{100 * totals['gated'] / totals['flops']:.0f}",
                 mw(totals["gated_mw"]), totals["dffe"], mw(totals["dffe_mw"]), mw(totals["dffe_leaf_mw"]),
                 totals["plain"], mw(totals["plain_mw"])])
    table(out, "Flip-flops behind a clock gate, and free ones with and without a load enable "
          "(leaf mW is the share of the clock cells that drive the free DFFE flip-flops)",
          ["unit", "flops", "gated", "%", "gated mW", "free DFFE", "mW", "leaf mW", "free plain", "mW"], rows)
    for label, kind in [("gated", "gated"), ("free DFFE", "dffe"), ("free plain", "plain")]:
        if totals[kind]:
            out.append(f"Mean {label} flip-flop {1e3 * totals[kind + '_mw'] / totals[kind]:.2f} uW.")
    out.append(f"Fit over gated flip-flops: power = {fit[0]:.3f} + {fit[1]:.3f} x clock duty (uW), "
               f"so {fit[0] + fit[1]:.2f} uW at duty 1.")

    banks = collections.defaultdict(lambda: collections.Counter())
    for name in flops:
        if name in gated or not LOAD_ENABLE.search(name):
            continue
        bank = banks[bank_of(name)]
        bank["bits"] += 1
        bank["mw"] += watts(name)
        bank["leaf_mw"] += leaf_share[name]
        bank["duty"] = max(bank["duty"], pin_activity(name, "Q")[0] / frequency)
        mux = hold_path(design, name)
        bank["mux_bits"] += 1 if mux else 0
        bank["mux_area"] += sum(area(cell) for cell in mux)
    rows = []
    for bank, counts in sorted(banks.items(), key=lambda item: -item[1]["mw"])[:args.top_banks]:
        rows.append([bank[:64], counts["bits"], mw(counts["mw"]), f"{1e3 * counts['mw'] / counts['bits']:.2f}",
                     mw(counts["leaf_mw"]), f"{100 * counts['duty']:.1f}"])
    table(out, f"Largest banks of free DFFE flip-flops (bit indexes folded), {len(banks)} banks in all. "
          "Duty is the floor of the load rate from the busiest bit's Q toggles.",
          ["bank", "bits", "mW", "uW/bit", "leaf mW", "duty %"], rows)
    all_banks = collections.Counter()
    for counts in banks.values():
        all_banks.update(counts)
    out.append(f"All free DFFE banks: {all_banks['bits']} bits, {all_banks['mw']:.2f} mW in the flip-flops, "
               f"{all_banks['leaf_mw']:.2f} mW in the clock cells that drive them directly. "
               f"In {all_banks['mux_bits']} of them a hold path from Q to D was found, "
               f"{all_banks['mux_area']:,.0f} um2 of enable multiplexers.")

    plain = collections.defaultdict(lambda: collections.Counter())
    for name in flops:
        if name in gated or LOAD_ENABLE.search(name):
            continue
        bank = plain[bank_of(name)]
        bank["bits"] += 1
        bank["mw"] += watts(name)
        bank["toggles"] += pin_activity(name, "Q")[0] / frequency
    rows = [[bank[:64], counts["bits"], mw(counts["mw"]), f"{100 * counts['toggles'] / counts['bits']:.1f}"]
            for bank, counts in sorted(plain.items(), key=lambda item: -item[1]["mw"])[:12]]
    table(out, "Largest banks of free flip-flops without a load enable (mean Q toggles per 100 cycles)",
          ["bank", "bits", "mW", "Q toggles"], rows)
    by_duty = collections.Counter()
    for counts in banks.values():
        step = "under 5 %" if counts["duty"] < 0.05 else "5 to 25 %" if counts["duty"] < 0.25 else "25 % or more"
        by_duty[(step, "bits")] += counts["bits"]
        by_duty[(step, "mw")] += counts["mw"]
        by_duty[(step, "leaf")] += counts["leaf_mw"]
        by_duty[(step, "saving")] += (counts["mw"] - counts["bits"] * (fit[0] + fit[1] * counts["duty"]) / 1e3
                                      + counts["leaf_mw"] * (1 - counts["duty"]))
    rows = [[step, by_duty[(step, "bits")], mw(by_duty[(step, "mw")]), mw(by_duty[(step, "leaf")]),
             mw(by_duty[(step, "saving")])] for step in ("under 5 %", "5 to 25 %", "25 % or more")]
    table(out, "Free DFFE banks by the floor of their load rate, with the saving if gated at that rate "
          "(flip-flop power less the fit at the duty, plus the leaf share not clocked)",
          ["load rate", "bits", "flop mW", "leaf mW", "saving mW"], rows)

    # -------------------------------------------------------------------------
    # enable duty of the clock gates
    # -------------------------------------------------------------------------
    gate_rows = []
    gate_units = collections.defaultdict(list)
    for name in gates:
        enable = pin_activity(name, "GATE")[1]
        flops_behind = behind.get(name, [])
        buffers_behind = [cell for cell in clock_cells if clock_source.get(design.net(cell, "A")) == name]
        flop_mw = sum(watts(flop) for flop in flops_behind)
        buffer_mw = sum(watts(cell) for cell in buffers_behind)
        gate_rows.append((name, units[name], enable, len(flops_behind), flop_mw, buffer_mw, watts(name),
                          gate_parent.get(name)))
        gate_units[units[name]].append(gate_rows[-1])
    if args.gates:
        with args.gates.open("w") as listing:
            listing.write("gate\tunit\tenable_duty\tflops\tflop_mw\tbuffer_mw\tgate_mw\tclocked_from\n")
            for row in sorted(gate_rows):
                listing.write("\t".join([row[0], row[1], f"{row[2]:.5f}", str(row[3]), f"{row[4]:.4f}",
                                         f"{row[5]:.4f}", f"{row[6]:.4f}", row[7]]) + "\n")
    rows = []
    for unit in sorted(gate_units, key=lambda unit: -len(gate_units[unit])):
        duties = sorted(row[2] for row in gate_units[unit])
        rows.append([unit, len(duties), f"{100 * statistics.mean(duties):.1f}", f"{100 * duties[0]:.1f}",
                     f"{100 * statistics.median(duties):.1f}",
                     f"{100 * duties[min(len(duties) - 1, int(0.9 * len(duties)))]:.1f}",
                     f"{100 * duties[-1]:.1f}", sum(1 for d in duties if d < 0.01),
                     sum(1 for d in duties if 0.01 <= d < 0.1), sum(1 for d in duties if 0.1 <= d < 0.5),
                     sum(1 for d in duties if d >= 0.5),
                     sum(row[3] for row in gate_units[unit]), mw(sum(row[4] for row in gate_units[unit])),
                     mw(sum(row[5] for row in gate_units[unit])), mw(sum(row[6] for row in gate_units[unit]))])
    table(out, "Enable duty of the clock gates on the workload (static probability of GATE, %)",
          ["unit", "gates", "mean", "min", "median", "p90", "max", "<1", "1-10", "10-50", ">=50",
           "flops", "flop mW", "buf mW", "gate mW"], rows)
    nested = sum(1 for row in gate_rows if row[7] not in CLOCK_PORTS)
    out.append(f"{len(gates)} gates, {nested} of them behind another gate; "
               f"{sum(1 for row in gate_rows if row[3] == 0)} gates clock no flip-flop directly.")

    # -------------------------------------------------------------------------
    # SRAM enables against captured read data
    # -------------------------------------------------------------------------
    rows = []
    for name in sorted(name for name in instances if classes[name] == "sram"):
        pins = instances[name][1]
        for port in ("A", "B"):
            if f"{port}_MEN" not in pins:
                continue
            enable = pin_activity(name, f"{port}_MEN")
            write = pin_activity(name, f"{port}_WEN")[1]
            read = pin_activity(name, f"{port}_REN")[1]
            enabled = 1000 * enable[1]
            reads_high = enabled if read > 0 else 0.0
            reads_low = max(0.0, enabled - 1000 * write) if read > 0 else 0.0
            capture = sorted({load for net in pins.get(f"{port}_DOUT", [])
                              for load, pin in design.loads.get(net, []) if classes[load] == "flop"})
            if capture:
                captured = 1000 * statistics.mean(duty[flop] for flop in capture)
                gate = {clock_source.get(design.net(flop, "CLK")) for flop in capture}
                gate_text = "free" if gate <= set(CLOCK_PORTS) else f"{len(gate)} gates"
            else:
                captured, gate_text = None, "-"
            rows.append([f"{name.replace('.u_macro', '')} {port}", design.cell(name).replace("RM_IHPSG13_", "")
                         .replace("_c2_bm_bist", ""), mw(watts(name)) if port == "A" else "",
                         f"{enabled:.1f}", f"{enable[0] / frequency * 1000:.1f}", f"{1000 * write:.1f}",
                         "tie 1" if read == 1 and pin_activity(name, f"{port}_REN")[0] == 0
                         else "tie 0" if read == 0 else f"{1000 * read:.1f}",
                         f"{reads_low:.1f}-{reads_high:.1f}", len(capture), gate_text,
                         "-" if captured is None else f"{captured:.1f}"])
    table(out, "SRAM ports per 1,000 cycles: enabled (MEN high), MEN toggles, WEN and REN high, reads, "
          "and clock pulses of the registers that capture the read data",
          ["port", "macro", "mW", "enabled", "MEN tog", "WEN", "REN", "reads", "capture", "clock", "captured"],
          rows)

    # -------------------------------------------------------------------------
    # quiet share of units
    # -------------------------------------------------------------------------
    rows = []
    for unit in sorted({units[name] for name in flops}):
        patterns = QUIET_REGISTERS.get(re.sub(r"\[\d+\]$", "", unit))
        if not patterns:
            continue
        highs = []
        for name in flops:
            if units[name] != unit:
                continue
            local = name[len(unit) + 1:].split("$", 1)[0]
            if any(re.fullmatch(pattern, local) for pattern in patterns):
                highs.append((pin_activity(name, "Q")[1], local))
        if len(highs) < len(patterns):
            fail(f"{unit}: {len(highs)} quiet registers found for {len(patterns)} names")
        busiest = max(highs)
        unit_flops = [name for name in flops if units[name] == unit]
        clock_mw = sum(watts(name) for name in unit_flops) + sum(leaf_share[name] for name in unit_flops)
        rows.append([unit, len(highs), busiest[1], f"{100 * (1 - busiest[0]):.1f}",
                     f"{100 * max(0.0, 1 - sum(h for h, _ in highs)):.1f}", mw(clock_mw)])
    table(out, "Quiet share of units (%): the most a coarse gate could be closed is one less the highest "
          "probability of its busy registers, the least is one less their sum",
          ["unit", "registers", "busiest register", "at most", "at least", "flop+leaf mW"], rows)
    busy = []
    for index in range(8):
        key = f"u_apb_regs.u_core.dec_busy_q[{index}]$_DFF_PN0_.Q"
        if key in activity:
            busy.append(f"decoder {index} {100 * activity[key][1]:.1f} %")
    if busy:
        out.append("Busy counters' sampled busy flags (dec_busy_q): " + ", ".join(busy) + ".")

    print("\n".join(out))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BreakdownError as error:
        print(f"power breakdown: FAIL: {error}")
        sys.exit(1)
