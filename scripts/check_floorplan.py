# -----------------------------------------------------------------------------
# check_floorplan.py : placed design against the floorplan and scan targets
# -----------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/check_floorplan.py SETTINGS FLOORPLAN_JSON MACROS_JSON LEF.. DEF
#         [--final] [--used CELLS_TSV]

import json
import re
import sys
from pathlib import Path

import numpy
import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import flow_settings  # noqa: E402

settings_path, floorplan_path, macros_path = sys.argv[1:4]
options = sys.argv[4:]
# --used FILE lists the spare cells that a metal-only ECO uses, one a line:
# group, instance, master and role, separated by tabs
used_path = None
if "--used" in options:
    at = options.index("--used")
    used_path = options[at + 1] if at + 1 < len(options) else ""
    del options[at:at + 2]
lefs = [path for path in options if path.endswith(".lef")]
defs = [path for path in options if path.endswith(".def")]
# A final layout holds the tree, repair and antenna cells, so its utilization
# and region densities are reported and not held to the placed design's
# bounds, which apply before the tree.
final = "--final" in options
failures = []
kinds = {}


def fail(message, kind=None):
    """Print a failure; of one kind only the first five are printed."""
    failures.append(message)
    kinds[kind] = kinds.get(kind, 0) + 1
    if kind is None or kinds[kind] <= 5:
        print(f"FAIL: {message}")
    elif kinds[kind] == 6:
        print(f"FAIL: ... more of the kind '{kind}' are counted, not printed")


def note(message):
    print(f"  {message}")


if len(defs) != 1 or not lefs:
    print("floorplan check: FAIL (give the LEF files and one DEF)")
    sys.exit(1)
settings = flow_settings.load(settings_path)
floorplan = json.loads(Path(floorplan_path).read_text())
plan = json.loads(Path(macros_path).read_text())

db = odb.dbDatabase.create()
for lef in lefs:
    odb.read_lef(db, lef)
odb.read_def(db.getTech(), defs[0])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def box_of(rect):
    return [um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax())]


side = floorplan["side"]
width, height = floorplan["die"][2], floorplan["die"][3]
notch = floorplan["notch"]
keepout = floorplan["keepout"]
core = box_of(block.getCoreArea())
die = box_of(block.getDieArea())
l_core = (core[2] - core[0]) * (core[3] - core[1]) - overlap(core, keepout)

# =============================================================================
# Settings
# =============================================================================
print("settings")
expected = {"start_utilization": 0.62, "signal_layers": "Metal1-TopMetal1", "region_density_max": 0.60}
for name, value in expected.items():
    if settings.get(name) != value:
        fail(f"setting {name} is {settings.get(name)}, the target is {value}")
if settings["place_density"] > settings["region_density_max"]:
    fail(f"place_density {settings['place_density']} is over the region density target")
if settings["channel_min"] < 90.0:
    fail(f"channel_min {settings['channel_min']} um is under 90 um")
if abs(die[2] - width) > 0.01 or abs(die[3] - height) > 0.01 or abs(width / height - 1.5) > 1e-6:
    fail(f"die {die[2]:.2f} x {die[3]:.2f} um is not the 3:2 outline {width:.2f} x {height:.2f} um")
if abs(notch[2] - notch[0] - width / 3) > 0.01 or abs(notch[3] - notch[1] - height / 2) > 0.01 or notch[2:] != [width, height]:
    fail(f"notch {notch} is not a third of the width by half the height at the northeast corner")

# =============================================================================
# Utilization over the L
# =============================================================================
print("utilization")
cell_area = 0.0
macro_area = 0.0
std_cells = []
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macro_area += area
        macros.append(inst)
    elif not master.isFiller() and not master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        cell_area += area
        std_cells.append(inst)
    if not inst.isPlaced():
        fail(f"{inst.getName()} is not placed")
start = floorplan["start_utilization"]
placed = (cell_area + macro_area) / l_core
note(f"L core {l_core / 1e6:.3f} mm2, cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2")
note(f"starting utilization {start * 100:.1f}%, placed utilization {placed * 100:.1f}% (over the L)")
# The plan sizes the L from the placed cell area after scan, so the target
# is held to the placed design; the netlist's figure is only a first guess.
target = settings["start_utilization"]
if final:
    note("final layout: the utilization bound of the placed design is not judged")
elif placed > target + 1e-6 or placed < target - 0.03:
    # A known miss passes only while the pending list carries it with the
    # figure read here, so that a change of area shows up as a failure.
    figure = f"{placed * 100:.1f} %"
    pending = Path(__file__).resolve().parent.parent / "signoff" / "pending"
    rows = pending.read_text().splitlines() if pending.exists() else []
    listed = [row for row in rows if row.split(maxsplit=1)[:1] == ["floorplan-utilization"]]
    if listed and figure in listed[0]:
        note(f"placed utilization {figure} is over {target * 100:.0f}%, a miss listed as floorplan-utilization in signoff/pending")
    else:
        fail(f"placed utilization {placed * 100:.1f}% is not within 3 points under {target * 100:.0f}%"
             f" (no floorplan-utilization row in signoff/pending gives {figure})")

# =============================================================================
# Notch keep-out
# =============================================================================
print("notch")
inside = [inst.getName() for inst in block.getInsts() if overlap(box_of(inst.getBBox()), notch) > 0]
for name in inside[:5]:
    fail(f"instance {name} lies in the notch")
found = {"wire": 0, "strap": 0}


def wire_shapes(wire):
    """Boxes of a routed net's segments and vias."""
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            boxes.append(shape.shape.getBox())
    return boxes


for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if overlap(box_of(shape), notch) > 0:
                found["strap"] += 1
    wire = net.getWire()
    if wire is None:
        continue
    # Some builds return the bounding box as an unreadable optional; the
    # net's shapes are then all looked at.
    bound = wire.getBBox()
    if hasattr(bound, "xMin") and overlap(box_of(bound), notch) == 0:
        continue
    for rect in wire_shapes(wire):
        if overlap(box_of(rect), notch) > 0:
            found["wire"] += 1
for kind, count in found.items():
    if count:
        fail(f"{count} {kind} shapes in the notch")
blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
           if overlap(box_of(obstruction.getBBox()), notch) >= 0.999 * (notch[2] - notch[0]) * (notch[3] - notch[1])}
for layer in settings["all_layers"]:
    if layer not in blocked:
        fail(f"no routing obstruction covers the notch on {layer}")
if not any(overlap(box_of(blockage.getBBox()), notch) >= 0.999 * (notch[2] - notch[0]) * (notch[3] - notch[1])
           for blockage in block.getBlockages()):
    fail("no placement blockage covers the notch")

# =============================================================================
# Pins
# =============================================================================
print("pins")
SIDES = [
    (("m_axi_", "core_clk", "core_rst_n"), "south"),
    (("desc_",), "west"),
    (("apb_", "pclk", "presetn", "scan_", "test_mode"), "north"),
]
tolerance = 1.0
for supply in ("VDD", "VSS"):
    bterm = block.findBTerm(supply)
    if bterm is None or not bterm.getBPins():
        fail(f"the block has no {supply} pin")
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {pin_box.getTechLayer().getName() for pin in bterm.getBPins() for pin_box in pin.getBoxes()}
        if layers != {"TopMetal1"}:
            fail(f"supply pin {name} is on {sorted(layers)}, not TopMetal1 alone")
        continue
    boxes = [box_of(pin_box) for pin in bterm.getBPins() for pin_box in pin.getBoxes()]
    if not boxes:
        fail(f"pin {name} is not placed")
        continue
    x = (boxes[0][0] + boxes[0][2]) / 2
    y = (boxes[0][1] + boxes[0][3]) / 2
    edge = ("south" if y <= tolerance else "north" if y >= height - tolerance
            else "west" if x <= tolerance else "east" if x >= width - tolerance else "inside")
    on_notch = (edge == "north" and x >= notch[0] - tolerance) or (edge == "east" and y >= notch[1] - tolerance) \
        or (notch[0] - tolerance <= x <= notch[2] and notch[1] - tolerance <= y <= notch[3])
    if on_notch:
        fail(f"pin {name} is on a notch edge at ({x:.1f}, {y:.1f})")
    wanted = next((side_name for prefixes, side_name in SIDES if name.startswith(prefixes)), None)
    if wanted is None:
        fail(f"pin {name} belongs to no interface")
    elif edge != wanted:
        fail(f"pin {name} is on the {edge} edge, not the {wanted}")
    if name == "core_clk" and abs(x / width - settings["core_clk_position"]) > 0.02:
        fail(f"core_clk enters at {x / width:.3f} of the width, not {settings['core_clk_position']}")

# =============================================================================
# Macros
# =============================================================================
print("macros")
ALLOWED = {"R0": "south", "MX": "north", "MY": "south", "R180": "north"}
macro_boxes = {inst.getName(): box_of(inst.getBBox()) for inst in macros}
if len(macros) != 13:
    fail(f"{len(macros)} macros, the floorplan places 13")
for inst in macros:
    name = inst.getName()
    orient = inst.getOrient()
    box = macro_boxes[name]
    if orient not in ALLOWED:
        fail(f"macro {name} has orientation {orient}")
        continue
    # the pin edge must face a channel of channel_min or more
    if ALLOWED[orient] == "south":
        limit = core[1]
        for other, other_box in macro_boxes.items():
            if other != name and other_box[3] <= box[1] and min(box[2], other_box[2]) > max(box[0], other_box[0]):
                limit = max(limit, other_box[3])
        space = box[1] - limit
    else:
        limit = keepout[1] if box[2] > keepout[0] and box[3] <= keepout[1] else core[3]
        for other, other_box in macro_boxes.items():
            if other != name and other_box[1] >= box[3] and min(box[2], other_box[2]) > max(box[0], other_box[0]):
                limit = min(limit, other_box[1])
        space = limit - box[3]
    if space < settings["channel_min"] - 0.01:
        fail(f"macro {name} faces {space:.1f} um of channel, under {settings['channel_min']:.0f} um")
    if overlap(box, keepout) > 0:
        fail(f"macro {name} lies in the notch's keep-out")
    if box[0] < core[0] - 0.01 or box[1] < core[1] - 0.01 or box[2] > core[2] + 0.01 or box[3] > core[3] + 0.01:
        fail(f"macro {name} lies outside the core")
    note(f"{name:36s} {orient:4s} ({box[0]:7.1f}, {box[1]:7.1f}) channel {space:6.1f} um")

regions = floorplan["regions"]
for name, box in macro_boxes.items():
    plain = name.replace("\\", "")
    if plain.startswith("u_index_table") and overlap(box, regions["southeast_arm"]) < 0.999 * (box[2] - box[0]) * (box[3] - box[1]):
        fail(f"index table macro {name} is not in the southeast arm")
    if plain.startswith(("u_queue.u_seg", "u_merge.u_rob")) and overlap(box, regions["northwest_east"]) <= 0:
        fail(f"macro {name} is not in the northwest arm's east part")
    if plain.startswith("u_queue.u_ht") and (box[3] < core[3] - settings["row_height"] or overlap(box, regions["northwest_west"]) <= 0):
        fail(f"head/tail table {name} is not at the north edge of the northwest arm's west part")

# =============================================================================
# Routing layers
# =============================================================================
print("layers")
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer() if not shape.isVia() else None
            if layer is not None and layer.getName() == "TopMetal2":
                fail(f"net {net.getName()} has a TopMetal2 shape")
                break

# =============================================================================
# Region density
# =============================================================================
print("density")
blocked_boxes = [[box[0] - settings["macro_halo"], box[1] - settings["macro_halo"],
                  box[2] + settings["macro_halo"], box[3] + settings["macro_halo"]] for box in macro_boxes.values()]
checked = dict(regions)
for region in block.getRegions():
    for region_box in region.getBoundaries():
        checked[region.getName()] = box_of(region_box)
for name, box in sorted(checked.items()):
    box = [max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3])]
    free = (box[2] - box[0]) * (box[3] - box[1]) - overlap(box, keepout) - sum(overlap(box, other) for other in blocked_boxes)
    used = 0.0
    for inst in std_cells:
        cell = box_of(inst.getBBox())
        used += overlap(cell, box)
    density = used / free if free > 0 else 1.0
    note(f"{name:18s} {density * 100:5.1f}% of {free / 1e6:.3f} mm2")
    if not final and density > settings["region_density_max"] + 1e-6:
        fail(f"region {name} is {density * 100:.1f}% full, over {settings['region_density_max'] * 100:.0f}%")

# =============================================================================
# Scan
# =============================================================================
print("scan")
PASSING = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")


def reached(net, depth=0):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    inputs, ports = [], []
    ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD":
            inputs.append(inst)
        elif inst.getMaster().getName().startswith(PASSING) and depth < 16:
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    more_inputs, more_ports = reached(output.getNet(), depth + 1)
                    inputs += more_inputs
                    ports += more_ports
    return inputs, ports


def buffer_tree(net, inverted=False, depth=0):
    """Ids of the nets that carry a net's value through buffers and inverter pairs."""
    found = set() if inverted else {net.getId()}
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.isOutputSignal() or not master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
            continue
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None and depth < 200:
                found |= buffer_tree(output.getNet(), inverted != master.startswith("sg13g2_inv_"), depth + 1)
    return found


scan_en = buffer_tree(block.findBTerm("scan_en").getNet())
flops = []
for inst in std_cells:
    master = inst.getMaster().getName()
    if master.startswith("sg13g2_dfrbp"):
        fail(f"flop {inst.getName()} is not a scan flop", "plain flop")
    if master.startswith("sg13g2_sdf"):
        flops.append(inst)
        if inst.findITerm("SCE").getNet() is None or inst.findITerm("SCE").getNet().getId() not in scan_en:
            fail(f"scan flop {inst.getName()} has its scan enable off scan_en", "scan enable")
    if master == "sg13g2_slgcp_1" and (inst.findITerm("SCE").getNet() is None
                                       or inst.findITerm("SCE").getNet().getId() not in scan_en):
        fail(f"clock gate {inst.getName()} has its test enable off scan_en", "test enable")

clock_of = {}


def clock_root(net, depth=0):
    """The input port that clocks a net, through buffers, inverters and clock gates."""
    if net is None or depth > 64:
        return None
    if net.getId() in clock_of:
        return clock_of[net.getId()]
    root = None
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if ports:
        root = ports[0]
    for iterm in net.getITerms():
        if root is None and iterm.isOutputSignal():
            inst = iterm.getInst()
            for pin in ("CLK", "A"):
                source = inst.findITerm(pin)
                if source is not None and source.getNet() is not None:
                    root = clock_root(source.getNet(), depth + 1)
                    break
    clock_of[net.getId()] = root
    return root


def first_stage(inst, clock):
    """A flop whose data comes from another clock, a port or a tie cell, through buffers and inverters."""
    net = inst.findITerm("D").getNet()
    for _ in range(256):
        if net is None or net.getBTerms():
            return True
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return True
        master = drivers[0].getMaster().getName()
        if master.startswith("sg13g2_tie"):
            return True
        if master.startswith("sg13g2_sdf"):
            return clock_root(drivers[0].findITerm("CLK").getNet()) != clock
        if not master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            return False
        net = drivers[0].findITerm("A").getNet()
    return False


def has_reset(inst):
    """A flop whose RESET_B comes from a port or logic, through buffers and inverters, not from a tie cell."""
    net = inst.findITerm("RESET_B").getNet()
    for _ in range(256):
        if net is None:
            return False
        if net.getBTerms():
            return True
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return False
        master = drivers[0].getMaster().getName()
        if master.startswith("sg13g2_tie"):
            return False
        if not master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            return True
        net = drivers[0].findITerm("A").getNet()
    return False


on_chain = set()
chain_of = {}
lengths = []
for chain in range(16):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    wanted = "pclk" if chain == 15 else "core_clk"
    length = 0
    last = None
    while net is not None:
        following, ports = reached(net)
        if f"scan_out[{chain}]" in ports and not following:
            break
        if len(following) != 1:
            fail(f"chain {chain} breaks after {length} flops ({len(following)} scan inputs follow)")
            break
        inst = following[0]
        if inst.getName() in on_chain:
            fail(f"chain {chain} loops at {inst.getName()}")
            break
        on_chain.add(inst.getName())
        chain_of[inst.getName()] = (chain, length)
        length += 1
        last = inst
        clock = clock_root(inst.findITerm("CLK").getNet())
        if clock != wanted:
            fail(f"chain {chain} holds {inst.getName()}, clocked by {clock}, not {wanted}", "chain clock")
        net = inst.findITerm("Q").getNet()
    else:
        fail(f"chain {chain} ends without reaching scan_out[{chain}]")
    lengths.append(length)
    if last is not None and first_stage(last, wanted):
        fail(f"chain {chain} ends on {last.getName()}, a synchronizer's first stage")
    if last is not None and not has_reset(last):
        fail(f"chain {chain} ends on {last.getName()}, a flop without reset")
note(f"chain lengths {lengths}")
if len(on_chain) != len(flops):
    fail(f"{len(flops) - len(on_chain)} of {len(flops)} scan flops are on no chain")
core_lengths = [length for length in lengths[:15] if length]
if not core_lengths or max(core_lengths) > 1.1 * min(core_lengths):
    fail(f"chains 0 to 14 are not balanced within 10%: {lengths[:15]}")

# =============================================================================
# Spare cells
# =============================================================================
print("spares")
SPARE_GATES = {"nand2_0": "sg13g2_nand2_1", "nand2_1": "sg13g2_nand2_1", "nor2_0": "sg13g2_nor2_1",
               "nor2_1": "sg13g2_nor2_1", "inv_0": "sg13g2_inv_1", "inv_1": "sg13g2_inv_1",
               "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1", "mux2": "sg13g2_mux2_1", "buf": "sg13g2_buf_4"}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")


def driver_of(net):
    """The instance that drives a net, or None."""
    if net is None:
        return None
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if drivers else None


def source_of(net, depth=0):
    """The first driver behind a net that is no buffer or inverter, with the parity on the way."""
    parity = 0
    for _ in range(256):
        driver = driver_of(net)
        if net is None or net.getBTerms() or driver is None:
            return (net.getName() if net is not None else None), parity
        master = driver.getMaster().getName()
        if not master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            return net.getName(), parity
        parity ^= master.startswith("sg13g2_inv_")
        net = driver.findITerm("A").getNet()
    return None, parity


def loads_of(net):
    return [] if net is None else [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()] + \
        [bterm for bterm in net.getBTerms()]


# The core reset is the one that most flops take, as the flow chooses it.
reset_roots = {}
for inst in flops:
    root = source_of(inst.findITerm("RESET_B").getNet())
    reset_roots[root] = reset_roots.get(root, 0) + 1
core_reset = max(reset_roots, key=reset_roots.get) if reset_roots else None

spare_groups = {}
for inst in std_cells:
    match = SPARE_NAME.match(inst.getName())
    if match:
        spare_groups.setdefault(int(match.group(1)), {})[match.group(2)] = inst
logic_cells = [inst for inst in std_cells if not inst.getName().startswith("spare_")]


def spare_fail(index, message):
    fail(f"spare group {index}: {message}", "spare group")


def tied_low(iterm, prefix):
    """An input on one of its group's own tie-low cells."""
    driver = driver_of(iterm.getNet())
    return driver is not None and driver.getName().startswith(prefix) and driver.getMaster().getName() == "sg13g2_tielo"


# =============================================================================
# Spare cells in use
# =============================================================================
# A spare cell is in use once a metal-only ECO has moved one of its pins off
# its release 2.1 nets: its group's ties, gated clock and flop output, and
# the clock, scan enable, reset and scan input that the flow gave its flop
# and clock gate. A group's own net that reaches a cell of another group or
# of the logic, other than the next scan input of the chain, is in use too.
SHARED_PINS = {("clock_gate", "CLK"), ("clock_gate", "SCE"), ("flop", "SCE"), ("flop", "RESET_B"), ("flop", "SCD")}
PASSING_CELLS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")


def own_net(name, prefix):
    return name is not None and re.fullmatch(re.escape(prefix) + r"(tie_\d+_net|gated_clock|flop_q)", name) is not None


def foreign_loads(net, prefix, depth=0):
    """Pins outside the group that a group's own net reaches through buffers."""
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isOutputSignal() or inst.getName().startswith(prefix):
            continue
        if inst.getMaster().getName().startswith(PASSING_CELLS) and depth < 64:
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found += foreign_loads(output.getNet(), prefix, depth + 1)
        else:
            found.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    return found + [bterm.getName() for bterm in net.getBTerms()]


def cells_in_use(index, cells):
    """Roles of a group's cells that an ECO uses, each with the first pin that shows it."""
    prefix = f"spare_{index:03d}_"
    in_use = {}
    for role, inst in cells.items():
        for iterm in inst.getITerms():
            net = iterm.getNet()
            pin = iterm.getMTerm().getName()
            if iterm.getSigType() in ("POWER", "GROUND") or net is None or (role, pin) in SHARED_PINS:
                continue
            name, parity = (net.getName(), 0) if iterm.isOutputSignal() else source_of(net)
            if not own_net(name, prefix) or parity:
                in_use[role] = f"{pin} on {net.getName()}"
                break
            if not iterm.isOutputSignal():
                continue
            # the flop's output goes on to the next scan input of its chain
            loads = foreign_loads(net, prefix)
            scan_next = [load for load in loads if load.endswith("/SCD")]
            if role == "flop" and scan_next:
                loads.remove(scan_next[0])
            if loads:
                in_use[role] = f"{pin} reaches {loads[0]}"
                break
    return in_use


def read_used(path):
    """Cells of the ECO's list, by group index; a line it cannot read fails the check."""
    listed = {}
    if not path or not Path(path).is_file():
        fail(f"the list of used spare cells {path or '(none given)'} is missing")
        return listed
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        group = re.fullmatch(r"(?:spare_)?(\d+)", fields[0].strip()) if fields else None
        if len(fields) != 4 or group is None or not all(field.strip() for field in fields):
            fail(f"{path}:{number}: not '<group>\\t<instance>\\t<master>\\t<role>': {line.strip()[:80]}", "used list")
            continue
        index = int(group.group(1))
        instance, master, role = (field.strip() for field in fields[1:])
        match = SPARE_NAME.match(instance)
        inst = block.findInst(instance)
        if match is None or int(match.group(1)) != index:
            fail(f"{path}:{number}: {instance} is not a cell of spare group {index}", "used list")
        elif inst is None:
            fail(f"{path}:{number}: the layout holds no {instance}", "used list")
        elif inst.getMaster().getName() != master:
            fail(f"{path}:{number}: {instance} is {inst.getMaster().getName()}, not {master}", "used list")
        else:
            listed.setdefault(index, {})[match.group(2)] = role
    return listed


used = {index: cells_in_use(index, cells) for index, cells in spare_groups.items()}
used = {index: roles for index, roles in used.items() if roles}
if used_path is not None:
    listed = read_used(used_path)
    note(f"{sum(len(roles) for roles in listed.values())} spare cells of {len(listed)} groups listed as used in {used_path}")
    for index, roles in sorted(used.items()):
        for role in sorted(set(roles) - set(listed.get(index, {}))):
            spare_fail(index, f"{role} is in use ({roles[role]}), but the list of used cells leaves it out")
    for index, roles in sorted(listed.items()):
        for role in sorted(set(roles) - set(used.get(index, {}))):
            note(f"spare group {index}: {role} is listed as used, but its pins are as in release 2.1")
        used.setdefault(index, {}).update({role: "listed" for role in roles if role not in used[index]})
note(f"{len(used)} spare groups in use, {sum(len(roles) for roles in used.values())} cells")
for index, roles in sorted(used.items()):
    note(f"  spare group {index:3d}: {', '.join(f'{role} ({how})' for role, how in sorted(roles.items()))}")

centres = {}
for index, cells in sorted(spare_groups.items()):
    prefix = f"spare_{index:03d}_"
    in_use = used.get(index, {})
    boxes = [box_of(inst.getBBox()) for inst in cells.values()]
    centres[index] = (sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes),
                      sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes))
    ties = [role for role in cells if re.fullmatch(r"tie_\d+", role)]
    for role in sorted(set(cells) - set(SPARE_GATES) - {"flop", "clock_gate"} - set(ties)):
        spare_fail(index, f"holds {prefix}{role}, which is no spare cell")
    for role in sorted(set(SPARE_GATES) - set(cells)) + [role for role in ("flop", "clock_gate") if role not in cells]:
        spare_fail(index, f"lacks its {role}")
    if not ties:
        spare_fail(index, "has no tie cell")
    for role, master in SPARE_GATES.items():
        inst = cells.get(role)
        if inst is None:
            continue
        if inst.getMaster().getName() != master:
            spare_fail(index, f"{role} is {inst.getMaster().getName()}, not {master}")
        if role in in_use:
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getMTerm().getName()
            if iterm.isOutputSignal():
                if loads_of(iterm.getNet()):
                    spare_fail(index, f"output {role}/{pin} drives a load")
            elif not tied_low(iterm, prefix):
                spare_fail(index, f"input {role}/{pin} is not on a tie cell of the group")

    gate = cells.get("clock_gate")
    flop = cells.get("flop")
    if gate is not None:
        if not gate.getMaster().getName().startswith("sg13g2_slgcp_"):
            spare_fail(index, f"clock gate is {gate.getMaster().getName()}")
        elif "clock_gate" not in in_use and (
                flop is None or gate.findITerm("GATE").getNet() is None or flop.findITerm("Q").getNet() is None
                or source_of(gate.findITerm("GATE").getNet()) != (flop.findITerm("Q").getNet().getName(), 0)):
            spare_fail(index, "clock gate enable GATE is not on its flop's output")
        elif gate.findITerm("SCE").getNet() is None or gate.findITerm("SCE").getNet().getId() not in scan_en:
            spare_fail(index, "clock gate test enable SCE is off scan_en")
        elif clock_root(gate.findITerm("CLK").getNet()) != "core_clk":
            spare_fail(index, "clock gate CLK is not on core_clk")
    if flop is not None and gate is not None:
        gated = gate.findITerm("GCLK").getNet()
        position = chain_of.get(flop.getName())
        if not flop.getMaster().getName().startswith("sg13g2_sdfrbp"):
            spare_fail(index, f"flop is {flop.getMaster().getName()}, not a scan flop with reset")
        elif gated is None or source_of(flop.findITerm("CLK").getNet()) != (gated.getName(), 0):
            spare_fail(index, "flop CLK is not on its clock gate's GCLK")
        elif "flop" not in in_use and not tied_low(flop.findITerm("D"), prefix):
            spare_fail(index, "flop D is not on a tie cell of the group")
        elif source_of(flop.findITerm("RESET_B").getNet()) != core_reset:
            spare_fail(index, "flop RESET_B is not on the core reset")
        elif position is None:
            spare_fail(index, "flop is on no scan chain")
        elif position[0] > 14 or position[1] == 0 or position[1] == lengths[position[0]] - 1:
            spare_fail(index, f"flop is flop {position[1]} of chain {position[0]} of {lengths[position[0]]}")

# one group for each square of spare_pitch of free rows, numbered from 0
free = l_core - sum(overlap(box, core) - overlap(box, keepout) for box in blocked_boxes)
wanted = round(free / settings["spare_pitch"] ** 2)
missing = sorted(set(range(wanted)) - set(spare_groups))
note(f"{len(spare_groups)} spare groups, {sum(len(cells) for cells in spare_groups.values())} cells; "
     f"{free / 1e6:.3f} mm2 of free rows call for {wanted}")
note(f"{len(used)} spare groups used, {len(spare_groups) - len(used)} unused")
if len(spare_groups) != wanted or missing:
    fail(f"{len(spare_groups)} spare groups, the free rows call for {wanted}"
         + (f" (groups {missing[:8]} are missing)" if missing else ""))

# groups by area of the floorplan and by placement region
areas = dict(regions)
placement_regions = {}
for region in block.getRegions():
    for region_box in region.getBoundaries():
        areas[region.getName()] = box_of(region_box)
        placement_regions[region.getName()] = box_of(region_box)
members = {group.getName(): {inst.getName() for inst in group.getInsts()} for group in block.getGroups()}
for name, box in sorted(areas.items()):
    inside = [index for index, (x, y) in centres.items() if box[0] <= x < box[2] and box[1] <= y < box[3]]
    in_region = sum(1 for index in inside if index in used)
    note(f"{name:18s} {len(inside):4d} spare groups, {in_region:3d} used, {len(inside) - in_region:4d} unused")
    if name not in placement_regions:
        continue
    for index in inside:
        outside = [inst.getName() for inst in spare_groups[index].values() if inst.getName() not in members.get(name, set())]
        if outside:
            spare_fail(index, f"stands in region {name}, but {len(outside)} of its cells are not in its group")

# reach from every logic cell to the nearest group centre
if centres and logic_cells:
    points = numpy.array([[(box[0] + box[2]) / 2, (box[1] + box[3]) / 2]
                          for box in (box_of(inst.getBBox()) for inst in logic_cells)])
    targets = numpy.array(list(centres.values()))
    nearest = numpy.concatenate([numpy.sqrt(((chunk[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
                                 for chunk in numpy.array_split(points, max(1, len(points) // 4096))])
    far = int(nearest.argmax())
    note(f"logic cells to the nearest spare group centre: mean {nearest.mean():.0f} um, "
         f"largest {nearest[far]:.0f} um ({logic_cells[far].getName()})")
    within = float((nearest <= settings["spare_reach"]).mean())
    note(f"{within * 100:.1f}% of logic cells lie within {settings['spare_reach']:.0f} um of a spare group")
    if within < settings["spare_reach_share"]:
        fail(f"{within * 100:.1f}% of logic cells lie within {settings['spare_reach']:.0f} um of a spare group,"
             f" under {settings['spare_reach_share'] * 100:.0f}%")
    # The last repair adds buffers after the groups stand, where their wires
    # need them, so the farthest cell is held on the placed layout alone.
    beyond = int((nearest > settings["spare_reach_max"]).sum())
    if beyond and not final:
        fail(f"{beyond} logic cells lie over {settings['spare_reach_max']:.0f} um from a spare group, "
             f"up to {nearest[far]:.0f} um ({logic_cells[far].getName()})")
    elif beyond:
        note(f"final layout: {beyond} logic cells lie over {settings['spare_reach_max']:.0f} um from a spare group, "
             f"up to {nearest[far]:.0f} um ({logic_cells[far].getName()}); the placed layout is judged")
elif not centres:
    fail("the layout holds no spare group")

print(f"floorplan check: {'FAIL (' + str(len(failures)) + ')' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
