# -----------------------------------------------------------------------------
# place_macros.py : SRAM placement by table and region
# -----------------------------------------------------------------------------
# Run as: openroad -python -exit flow/place_macros.py SETTINGS FLOORPLAN_JSON OUT_TCL OUT_JSON LEF.. DEF

import json
import math
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flow_settings  # noqa: E402

settings_path, floorplan_path, out_tcl, out_json = sys.argv[1:5]
lefs = [path for path in sys.argv[5:] if path.endswith(".lef")]
defs = [path for path in sys.argv[5:] if path.endswith(".def")]
settings = flow_settings.load(settings_path)
floorplan = json.loads(Path(floorplan_path).read_text())


def fail(message):
    print(f"place_macros: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Design
# =============================================================================
db = odb.dbDatabase.create()
for lef in lefs:
    odb.read_lef(db, lef)
odb.read_def(db.getTech(), defs[0])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

core = block.getCoreArea()
core_x0, core_y0 = core.xMin() / dbu, core.yMin() / dbu
core_x1, core_y1 = core.xMax() / dbu, core.yMax() / dbu
keepout_x0, keepout_y0 = floorplan["keepout"][0], floorplan["keepout"][1]
row_height = settings["row_height"]
site_width = settings["site_width"]
halo = settings["macro_halo"]
gap = settings["macro_gap"]


def plain(name):
    return name.replace("\\", "").replace(".", "/")


macros = {plain(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().isBlock()}

TABLES = {
    "index": [f"u_index_table/u_bank_{bank}/u_macro" for bank in range(4)],
    "segment": [f"u_queue/u_seg_bank_{bank}/u_macro" for bank in range(4)],
    "reorder": [f"u_merge/u_rob_bank_{bank}_{half}/u_macro" for bank in range(2) for half in ("lo", "hi")],
    "head_tail": ["u_queue/u_ht_table/u_macro"],
}
expected = {name for names in TABLES.values() for name in names}
missing = sorted(expected - set(macros))
unknown = sorted(set(macros) - expected)
if missing or unknown:
    fail(f"macros missing: {missing or 'none'}; macros the floorplan does not place: {unknown or 'none'}")


# =============================================================================
# Channels
# =============================================================================
# A facing pair shares one channel. Its width carries every signal net of
# the pair's pins on the horizontal layers, with a floor for the capture
# registers. Constant nets end at a tie cell beside the pin and are left out.
def signal_nets(names):
    nets = set()
    for name in names:
        for iterm in macros[name].getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            if drivers and drivers[0].getInst().getMaster().getName().startswith("sg13g2_tie"):
                continue
            nets.add(net.getName())
    return nets


def channel(names):
    count = len(signal_nets(names))
    tracks = settings["channel_layers"] * settings["channel_fill"] / settings["channel_pitch"]
    width = max(settings["channel_min"], count / tracks)
    return math.ceil(width / row_height) * row_height, count


def size(name):
    master = macros[name].getMaster()
    return master.getWidth() / dbu, master.getHeight() / dbu


def snap_x(x, down=True):
    steps = (x - core_x0) / site_width
    return core_x0 + (math.floor(steps) if down else math.ceil(steps)) * site_width


def snap_y(y, down=True):
    steps = (y - core_y0) / row_height
    return core_y0 + (math.floor(steps + 1e-9) if down else math.ceil(steps - 1e-9)) * row_height


placed = {}
channels = {}


def put(name, x, y, orient):
    placed[name] = {"x": round(x, 3), "y": round(y, 3), "orient": orient,
                    "width": size(name)[0], "height": size(name)[1]}


# =============================================================================
# Index table: southeast arm, two facing pairs against the east edge
# =============================================================================
width, height = size(TABLES["index"][0])
# place_macro may shift a macro by part of a site to put its pins on tracks,
# so macros flush with an edge keep one site of room.
x = snap_x(core_x1 - width - site_width)
lower_pair = TABLES["index"][0:2]
upper_pair = TABLES["index"][2:4]
lower_channel, lower_nets = channel(lower_pair)
upper_channel, upper_nets = channel(upper_pair)
put(lower_pair[0], x, core_y0, "MX")
put(lower_pair[1], x, snap_y(core_y0 + height + lower_channel, down=False), "R0")
upper_top = snap_y(keepout_y0 - height)
put(upper_pair[1], x, upper_top, "R0")
put(upper_pair[0], x, snap_y(upper_top - upper_channel - height), "MX")
channels["index_low"] = {"width": lower_channel, "nets": lower_nets}
channels["index_high"] = {"width": upper_channel, "nets": upper_nets}
between = placed[upper_pair[0]]["y"] - (placed[lower_pair[1]]["y"] + height)
if between < gap:
    fail(f"index table pairs overlap the southeast arm: {between:.1f} um between them")

# =============================================================================
# Segment store and reorder buffer: northwest arm, east part
# =============================================================================
# Rows of two stand flush with the north edge and the notch's keep-out, pin
# edges facing their channel, which opens west.
seg_width, seg_height = size(TABLES["segment"][0])
seg_channel, seg_nets = channel(TABLES["segment"])
east_x = snap_x(keepout_x0 - seg_width - site_width)
west_x = snap_x(east_x - gap - seg_width)
top_y = snap_y(core_y1 - seg_height)
low_y = snap_y(top_y - seg_channel - seg_height)
put(TABLES["segment"][0], west_x, top_y, "R0")
put(TABLES["segment"][1], east_x, top_y, "R0")
put(TABLES["segment"][2], west_x, low_y, "MX")
put(TABLES["segment"][3], east_x, low_y, "MX")
channels["segment"] = {"width": seg_channel, "nets": seg_nets}

# The lower row stands on the decoders, whose records run north to the merge
# in the reorder buffer's channel. The two macros of each row stand a chimney
# apart, a routing channel with no cells, so that those nets and the ones on
# to the segment store need not cross the macros on TopMetal1 alone. The
# rows also stand reorder_east_gap off the notch, where nets run north along
# its edge (7 tracks of overflow there in run r23).
rob_width, rob_height = size(TABLES["reorder"][0])
rob_channel, rob_nets = channel(TABLES["reorder"])
rob_east_x = snap_x(keepout_x0 - rob_width - site_width - settings["reorder_east_gap"])
rob_chimney_x = snap_x(rob_east_x - settings["reorder_chimney"] - rob_width)
rob_top_y = snap_y(low_y - gap - rob_height)
rob_low_y = snap_y(rob_top_y - rob_channel - rob_height)
put(TABLES["reorder"][0], rob_east_x, rob_top_y, "R0")
put(TABLES["reorder"][1], rob_chimney_x, rob_top_y, "R0")
put(TABLES["reorder"][2], rob_east_x, rob_low_y, "MX")
put(TABLES["reorder"][3], rob_chimney_x, rob_low_y, "MX")
channels["reorder"] = {"width": rob_channel, "nets": rob_nets}
chimneys = [[rob_chimney_x + rob_width, y - halo, rob_east_x, y + rob_height + halo] for y in (rob_low_y, rob_top_y)]
chimneys += [[rob_east_x + rob_width, y - halo, keepout_x0, y + rob_height + halo] for y in (rob_low_y, rob_top_y)]
# A row that reaches into the southwest corner walls off the decoder regions
# below it, so the stack must fit the arm, halo included.
arm_floor = floorplan["side"]
if rob_low_y - halo < arm_floor:
    fail(f"the reorder buffer's halo reaches {arm_floor - rob_low_y + halo:.1f} um below the northwest arm")

# =============================================================================
# Head/tail table: north edge of the northwest arm's west part
# =============================================================================
ht_name = TABLES["head_tail"][0]
ht_width, ht_height = size(ht_name)
ht_x = snap_x(west_x - 2 * halo - ht_width)
if ht_x < core_x0:
    fail("the head/tail table does not fit west of the segment store")
put(ht_name, ht_x, snap_y(core_y1 - ht_height), "R0")

# =============================================================================
# Output
# =============================================================================
lines = ["# generated by flow/place_macros.py from the floorplan and flow/settings.tcl"]
for name, spot in sorted(placed.items()):
    inst_name = macros[name].getName()
    lines.append(f"place_macro -macro_name {{{inst_name}}} -location {{{spot['x']:.3f} {spot['y']:.3f}}} "
                 f"-orientation {spot['orient']}")
lines.append("")
lines.append("# halos: no standard cell within macro_halo of a macro")
for name, spot in sorted(placed.items()):
    box = [spot["x"] - halo, spot["y"] - halo, spot["x"] + spot["width"] + halo, spot["y"] + spot["height"] + halo]
    box = [round(value * dbu) for value in box]
    lines.append(f"odb::dbBlockage_create $block {box[0]} {box[1]} {box[2]} {box[3]}")
lines.append("")
lines.append("# the reorder buffer's chimney and the strip along the notch: routing only")
for chimney in chimneys:
    box = [round(value * dbu) for value in chimney]
    lines.append(f"odb::dbBlockage_create $block {box[0]} {box[1]} {box[2]} {box[3]}")
Path(out_tcl).write_text("\n".join(lines) + "\n")
Path(out_json).write_text(json.dumps({"macros": placed, "channels": channels}, indent=2) + "\n")
for label, entry in channels.items():
    print(f"place_macros: channel {label}: {entry['nets']} nets, {entry['width']:.2f} um")
