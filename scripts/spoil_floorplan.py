#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spoil_floorplan.py : bad copy of a placed DEF for the floorplan check
# -----------------------------------------------------------------------------
# Turns the head/tail table 90 degrees, moves one cell into the notch, moves
# one APB pin onto the notch's north edge and ties the reset of the flop that
# ends scan chain 0 to a tie cell. It also takes out every spare group of the
# region decoder_1, the mux2 of one other spare group, and the enable tie of
# the clock gate of another, and moves the input of a third group's inv_0
# onto a fourth group's tie, which a list of used cells must name. The
# floorplan check must fail on each.

import json
import re
import sys
from pathlib import Path

floorplan_path, source, target = sys.argv[1:4]
floorplan = json.loads(Path(floorplan_path).read_text())
text = Path(source).read_text()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
notch_x0, notch_y0, notch_x1, notch_y1 = (round(value * dbu) for value in floorplan["notch"])

# =============================================================================
# Spare groups
# =============================================================================
def remove_instances(text, doomed):
    """Take instances out of the components, nets and groups; a scan chain
    closes over each flop taken out."""
    start, end = text.index("\nNETS "), text.index("\nEND NETS")
    nets = re.split(r"(?<=;)\n", text[start:end])
    for name in sorted(doomed):
        scan_in = next((i for i, net in enumerate(nets) if f"( {name} SCD )" in net), None)
        scan_out = next((i for i, net in enumerate(nets) if f"( {name} Q )" in net), None)
        if scan_in is not None and scan_out is not None:
            following = [pin for pin in re.findall(r"\( \S+ \S+ \)", nets[scan_out]) if pin != f"( {name} Q )"]
            nets[scan_out] = re.sub(r" \( \S+ \S+ \)", "", nets[scan_out])
            nets[scan_in] = nets[scan_in].replace(f"( {name} SCD )", " ".join(following))
    pattern = re.compile(r" \( (" + "|".join(re.escape(name) for name in doomed) + r") \S+ \)")
    nets = [pattern.sub("", net) for net in nets]
    text = text[:start] + "\n".join(nets) + text[end:]
    components = re.compile(r"\n    - (" + "|".join(re.escape(name) for name in doomed) + r") [^;]*;")
    text, removed = components.subn("", text)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - removed} ;",
                  text, count=1, flags=re.MULTILINE)
    start, end = text.index("\nGROUPS "), text.index("\nEND GROUPS")
    members = re.compile(r"(?<=\s)(" + "|".join(re.escape(name) for name in doomed) + r")(?=\s)")
    return text[:start] + members.sub("", text[start:end]) + text[end:], removed


region = re.search(r"\n    - decoder_1 \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
gates = re.findall(r"\n    - spare_(\d+)_clock_gate \S+ \+ (?:SOURCE \w+ \+ )?PLACED \( (\d+) (\d+) \)", text)
spare_names = re.findall(r"\n    - (spare_\d+_\w+) ", text)
in_region = set()
if region:
    x0, y0, x1, y1 = (int(value) for value in region.groups())
    in_region = {index for index, x, y in gates if x0 <= int(x) < x1 and y0 <= int(y) < y1}
others = sorted(index for index, _, _ in gates if index not in in_region)
doomed = {name for name in spare_names if name.split("_")[1] in in_region}
spared = 0
if in_region and len(others) >= 2:
    doomed.add(f"spare_{others[0]}_mux2")
    text, spared = remove_instances(text, doomed)
    gate = f"spare_{others[1]}_clock_gate"
    untied = text.count(f" ( {gate} GATE )")
    text = text.replace(f" ( {gate} GATE )", "")
    spared = spared if untied == 1 else 0
    # a spare inverter rewired, as an ECO would, onto another group's tie
    if len(others) >= 4:
        moved_pin = f" ( spare_{others[2]}_inv_0 A )"
        tie_net = re.search(rf"\n    - (spare_{others[3]}_tie_\d+_net)\b", text)
        if tie_net and text.count(moved_pin) == 1:
            text = text.replace(moved_pin, "")
            text = text.replace(f"\n    - {tie_net.group(1)} ", f"\n    - {tie_net.group(1)}{moved_pin} ", 1)
        else:
            spared = 0
    else:
        spared = 0

text, turned = re.subn(r"(u_queue\.u_ht_table\.u_macro RM_\w+ \+ FIXED \( \d+ \d+ \)) N ;", r"\1 E ;", text, count=1)
text, moved = re.subn(r"(\n    - \S+ sg13g2_\w+ \+ (?:SOURCE \w+ \+ )?PLACED) \( \d+ \d+ \) (\w+) ;",
                      rf"\1 ( {(notch_x0 + notch_x1) // 2} {(notch_y0 + notch_y1) // 2} ) \2 ;", text, count=1)
text, shifted = re.subn(r"(- apb_psel \+ NET apb_psel .*?\+ (?:PLACED|FIXED)) \( \d+ (\d+) \)",
                        rf"\1 ( {(notch_x0 + notch_x1) // 2} \2 )", text, count=1, flags=re.DOTALL)
# last flop of chain 0: the driver of scan_out[0], through buffers
start, end = text.index("\nNETS "), text.index("\nEND NETS")
nets = re.split(r"(?<=;)\n", text[start:end])
pins = [re.findall(r"\( (\S+) (\S+) \)", net) for net in nets]
masters = dict(re.findall(r"\n    - (\S+) (\w+) ", text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]))
outputs = {"X", "Y", "Q"}


def driver(index):
    for inst, pin in pins[index]:
        if pin in outputs:
            return inst, pin
    return None, None


def net_of(inst, pin):
    for index, members in enumerate(pins):
        if (inst, pin) in members:
            return index
    return None


index = next((i for i, members in enumerate(pins) if ("PIN", "scan_out[0]") in members), None)
flop = None
for _ in range(32):
    if index is None:
        break
    inst, pin = driver(index)
    if inst is None:
        break
    if pin == "Q":
        flop = inst
        break
    index = net_of(inst, "A")
# a tie cell's net that no port shares, since a port counts as a reset source
ties = {inst for inst, master in masters.items() if master.startswith("sg13g2_tie")}
tie_net = next((i for i, members in enumerate(pins)
                if any(inst in ties for inst, _ in members) and not any(inst == "PIN" for inst, _ in members)), None)
tie = next((inst for inst, _ in pins[tie_net] if inst in ties), None) if tie_net is not None else None
tied = 0
if flop is not None and tie is not None:
    reset = net_of(flop, "RESET_B")
    if reset is not None and tie_net is not None:
        nets[reset] = nets[reset].replace(f" ( {flop} RESET_B )", "", 1)
        nets[tie_net] = nets[tie_net].replace(f" ( {tie} ", f" ( {flop} RESET_B ) ( {tie} ", 1)
        text = text[:start] + "\n".join(nets) + text[end:]
        tied = 1

if (turned, moved, shifted, tied) != (1, 1, 1, 1) or not spared:
    sys.exit(f"spoil_floorplan: could not change the DEF (macro {turned}, cell {moved}, pin {shifted}, reset {tied},"
             f" spare cells {spared})")
Path(target).write_text(text)
print(f"spoil_floorplan: wrote {target}, with {len(in_region)} spare groups of decoder_1 and a mux2 taken out")
