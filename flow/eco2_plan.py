#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco2_plan.py : ECO 2 edits resolved on the release 2.1 layout
# -----------------------------------------------------------------------------

import argparse
import random
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_LO", "L_HI"}
REPEATERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
SAMPLES = 4096


def fail(message):
    sys.exit(f"eco2: FAIL {message}")


# =============================================================================
# Layout netlist, places and cell functions
# =============================================================================
def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", body, re.S):
            if pin.group(2).startswith("{"):
                continue
            pins[pin.group(1)] = pin.group(2).lstrip("\\").strip()
        cells[name] = (master, pins)
    if len(cells) < 1000:
        fail(f"{path} holds {len(cells)} cells")
    driver = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, driver, loads


def read_places(path):
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) if inside else None
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    if not places:
        fail(f"no placed cells in {path}")
    return places


def read_functions(path):
    text = open(path).read()
    functions = {}
    starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
            expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"([A-Za-z_]\w*)", r'v["\1"]', expression)
            functions[(start.group(1), pin.group(1))] = compile(expression, start.group(1), "eval")
    return functions


class Layout:
    def __init__(self, args):
        self.cells, self.driver, self.loads = read_netlist(args.netlist)
        self.places = read_places(args.def_file)
        self.functions = read_functions(args.liberty)
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            if master.startswith("sg13g2_sdf") and "Q" in pins:
                self.registers[name.split("$")[0]] = pins["Q"]

    def master(self, name):
        return self.cells[name][0]

    def sequential(self, name):
        master = self.master(name)
        return master.startswith(("sg13g2_sdf", "sg13g2_slgcp", "RM_", "sg13g2_tie"))

    def place(self, name):
        if name not in self.places:
            fail(f"{name} has no place in the layout")
        return self.places[name]

    def net_place(self, net):
        ends = [self.driver[net][0]] if net in self.driver else []
        ends += [name for name, _ in self.loads.get(net, [])]
        return [self.place(name) for name in ends if name in self.places]

    def register(self, name):
        if name not in self.registers:
            fail(f"no register {name} in the layout")
        return self.registers[name]

    # copies of a signal through the layout's buffers and inverters, with parity
    def copies(self, net):
        found = {net: 0}
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in self.loads.get(current, []):
                master, pins = self.cells[name]
                if master.startswith(REPEATERS) and pin == "A":
                    output = pins.get("X", pins.get("Y"))
                    if output and output not in found:
                        found[output] = found[current] ^ master.startswith("sg13g2_inv_")
                        stack.append(output)
        return found

    def source(self, net):
        parity = 0
        while net in self.driver:
            name, _ = self.driver[net]
            master, pins = self.cells[name]
            if not master.startswith(REPEATERS):
                break
            parity ^= master.startswith("sg13g2_inv_")
            net = pins["A"]
        return net, parity

    # registers that a net reaches through logic in one cycle
    def reach(self, net, limit=50000):
        registers = set()
        seen = set()
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                if self.sequential(name):
                    registers.add(name.split("$")[0])
                else:
                    pins = self.cells[name][1]
                    stack.extend(net for key, net in pins.items() if key in OUTPUT_PINS)
        return registers

    # combinational cone of some nets, in evaluation order, and its leaves
    def cone(self, roots):
        order = []
        leaves = set()
        seen = set()
        stack = [(root, False) for root in roots]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or self.sequential(driver[0]):
                leaves.add(net)
                continue
            stack.append((net, True))
            for pin, input_net in self.cells[driver[0]][1].items():
                if pin not in OUTPUT_PINS:
                    stack.append((input_net, False))
        return order, leaves

    def evaluate(self, order, values):
        full = (1 << SAMPLES) - 1
        values = dict(values)
        for net in order:
            if net in values:
                continue
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            inputs = {key: values[value] for key, value in pins.items() if key not in OUTPUT_PINS}
            if (master, pin) not in self.functions:
                fail(f"no function for {master} pin {pin}")
            values[net] = eval(self.functions[(master, pin)], {}, {"v": inputs}) & full
        return values


# =============================================================================
# Register file signals by function
# =============================================================================
# The register file's core half is simulated from random register values,
# with the request address set to chosen values, and each role is the set of
# nets whose function equals the role's expression in every sample.
CORE = "u_apb_regs.u_core."
PORT = "u_apb_regs.u_port."


def register_file_roles(layout):
    roots = []
    for name, (master, pins) in layout.cells.items():
        if name.startswith(CORE) and master.startswith("sg13g2_sdf"):
            roots.append(pins["D"])
        if name.startswith(CORE) and master.startswith("sg13g2_slgcp"):
            roots.append(pins["GATE"])
    order, leaves = layout.cone(roots)
    full = (1 << SAMPLES) - 1
    address_nets = [layout.register(f"{PORT}req_addr[{bit}]") for bit in range(12)]
    strobe_nets = [layout.register(f"{PORT}req_strb[{bit}]") for bit in range(4)]

    def sample(seed, address):
        generator = random.Random(seed)
        values = {}
        for leaf in sorted(leaves):
            values[leaf] = generator.getrandbits(SAMPLES)
        for bit, net in enumerate(strobe_nets):
            values[net] = sum(1 << index for index in range(SAMPLES) if generator.random() < 0.8)
        for bit, net in enumerate(address_nets):
            if address is None:
                values[net] = sum(1 << index for index in range(SAMPLES) if (index >> bit) & 1)
            else:
                values[net] = full if (address >> bit) & 1 else 0
        return values

    def signals(values):
        def register(name):
            return values[layout.register(name)]
        address = [values[net] for net in address_nets]
        strobe_bits = [values[net] for net in strobe_nets]
        strobe = register(f"{CORE}u_alive_sync.stage[1]") & (register(f"{CORE}u_req_sync.stage[2]") ^ register(f"{CORE}ack_toggle"))
        write = register(f"{PORT}req_write")
        full_strobe = strobe_bits[0] & strobe_bits[1] & strobe_bits[2] & strobe_bits[3]

        def zero(bits):
            result = full
            for bit in bits:
                result &= ~address[bit]
            return result & full
        return {
            "addr_low_zero": zero([11, 10, 9, 8, 3, 2, 1, 0]),
            "addr_4_not_6_n": ~(address[4] & ~address[6]) & full,
            "addr_5": address[5],
            "addr_5_n": ~address[5] & full,
            "addr_7": address[7],
            "strobe": strobe,
            "write": write,
        }, {
            "error_write_n": ~(write & ~full_strobe) & full,
        }

    roles = {}
    # every address, for the roles that hold at all of them
    first = layout.evaluate(order, sample(1, None))
    second = layout.evaluate(order, sample(2, None))
    exact_first, _ = signals(first)
    exact_second, _ = signals(second)
    # address 0x030 alone, for the roles that serve only under the read select
    at_mask = layout.evaluate(order, sample(3, 0x030))
    _, restricted = signals(at_mask)
    for role in exact_first:
        roles[role] = [net for net in order + sorted(leaves)
                       if first.get(net) == exact_first[role] and second.get(net) == exact_second[role]]
    for role in restricted:
        roles[role] = [net for net in order if at_mask.get(net) == restricted[role]]
    for bit in range(4):
        source = layout.register(f"{PORT}req_wdata[{bit}]")
        roles[f"wdata_{bit}"] = [net for net, parity in layout.copies(source).items() if parity == 0]
    for role, nets in roles.items():
        if not nets:
            fail(f"no net has the function of {role}")
    return roles


# =============================================================================
# Queried pins
# =============================================================================
def queried_pins(layout):
    pins = {}
    owners = {}
    # response registers of the read data and the error
    for bit in range(4):
        name = next((cell for cell in layout.cells if cell.split("$")[0] == f"{CORE}resp_rdata[{bit}]"), None)
        if name is None:
            fail(f"no register {CORE}resp_rdata[{bit}]")
        pins[f"rdata_{bit}"] = [(name, "D", 0)]
        owners[f"rdata_{bit}"] = (name, "D")
    name = next((cell for cell in layout.cells if cell.split("$")[0] == f"{CORE}resp_slverr"), None)
    if name is None:
        fail(f"no register {CORE}resp_slverr")
    inverter, _ = layout.driver[layout.cells[name][1]["D"]]
    if not layout.master(inverter).startswith("sg13g2_inv_"):
        fail(f"the error register's input is driven by {layout.master(inverter)}, not an inverter")
    pins["slverr_inverter"] = [(inverter, "A", 0)]
    owners["slverr_inverter"] = (inverter, "A")

    # Each decoder's prec_ready reaches the dispatcher through a tree of
    # buffers and inverters. The request gate is the one load of that tree
    # whose cone reaches the round-robin pointer and that no other load of
    # the tree shares; offer_q's hold and taken_q's load take the others.
    for decoder in range(4):
        taken = next(cell for cell in layout.cells if cell.split("$")[0] == f"u_dispatcher.taken_q[{decoder}]")
        offer = layout.register(f"u_dispatcher.offer_q[{decoder}]")
        gate, _ = layout.driver[layout.cells[taken][1]["D"]]
        ready = [net for pin, net in layout.cells[gate][1].items()
                 if pin not in OUTPUT_PINS and layout.source(net)[0] != offer]
        if len(ready) != 1:
            fail(f"taken_q[{decoder}]'s gate has {len(ready)} inputs besides offer_q")
        source, _ = layout.source(ready[0])
        found = []
        for net, parity in layout.copies(source).items():
            for name, pin in layout.loads.get(net, []):
                if layout.master(name).startswith(REPEATERS) or not name.startswith("u_dispatcher."):
                    continue
                outputs = [value for key, value in layout.cells[name][1].items() if key in OUTPUT_PINS]
                reached = layout.reach(outputs[0])
                if any(register.startswith("u_dispatcher.assign_after_q[") for register in reached):
                    found.append((name, pin, parity))
        if len(found) != 1:
            fail(f"decoder {decoder}'s prec_ready has {len(found)} request gates: {found}")
        gate, pin, parity = found[0]
        master = layout.master(gate)
        if not re.match(r"sg13g2_(nand|nor|inv|a\d+oi|o\d+ai)", master):
            fail(f"request gate {gate} is a {master}, not an inverting gate")
        output = next(net for key, net in layout.cells[gate][1].items() if key in OUTPUT_PINS)
        # The cut stands on the gate's output, so that the trees of
        # prec_ready, which reach up to Metal5, keep their wires.
        pins[f"request_{decoder}"] = [(name, load_pin, parity ^ 1) for name, load_pin in layout.loads[output]]
        owners[f"request_{decoder}"] = (gate, next(key for key in layout.cells[gate][1] if key in OUTPUT_PINS))
    return pins, owners


# =============================================================================
# Plan
# =============================================================================
def read_plan(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}:{number}: {len(fields)} fields")
            rows.append((number, *fields))
    return rows


def read_net_layers(path):
    layers = {}
    inside = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1).replace("\\", "")
            for layer in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)", line):
                layers.setdefault(net, set()).add(layer.group(1))
            for via in re.finditer(r"\)\s+((?:Top)?Via\d)", line):
                layers.setdefault(net, set()).add(via.group(1))
    if not layers:
        fail(f"no routed nets in {path}")
    return layers


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def nearest(layout, nets, cell):
    here = layout.place(cell)
    best = None
    for net in nets:
        places = layout.net_place(net)
        if not places:
            continue
        span = min(distance(here, place) for place in places)
        if best is None or span < best[0]:
            best = (span, net)
    if best is None:
        fail(f"no placed copy for {cell}")
    return best[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--held-layers", required=True, help="layers that no touched net may use")
    args = parser.parse_args()

    layout = Layout(args)
    roles = register_file_roles(layout)
    pins, owners = queried_pins(layout)
    plan = read_plan(args.plan)
    held = set(args.held_layers.split())
    wired = read_net_layers(args.def_file)

    # Signals are taken only from nets whose wires keep off the held layers,
    # since a touched net is routed again in full.
    for role in roles:
        roles[role] = [net for net in roles[role] if not wired.get(net, set()) & held]
        if not roles[role]:
            fail(f"every net with the function of {role} has wire on {' '.join(sorted(held))}")

    edits = []
    report = []
    new_nets = {}
    for number, cell, pin, net in plan:
        targets = [(cell, pin)]
        if cell.startswith("@"):
            role = cell[1:]
            if role not in pins:
                fail(f"line {number}: no queried pin {role}")
            targets = [(name, load_pin) for name, load_pin, _ in pins[role]]
        for cell, pin in targets:
            if cell not in layout.cells:
                fail(f"line {number}: no cell {cell}")
            if not cell.startswith("spare_") and not net.startswith("eco2_"):
                fail(f"line {number}: {cell} is not a spare cell")
            old = layout.cells[cell][1].get(pin, "-")
            if net == "tie":
                if not re.fullmatch("_".join(cell.split("_")[:2]) + r"_tie_\d+_net", old):
                    fail(f"line {number}: {cell}.{pin} is on {old}, not its group's tie")
                continue
            if net.startswith("="):
                role = net[1:]
                if role not in roles:
                    fail(f"line {number}: no signal {role}")
                new = nearest(layout, roles[role], cell)
            elif net.startswith("^"):
                role = net[1:]
                if role not in owners:
                    fail(f"line {number}: no queried pin {role}")
                owner, owner_pin = owners[role]
                new = layout.cells[owner][1][owner_pin]
            else:
                new = net
            if pin in OUTPUT_PINS:
                new_nets[new] = (cell, pin)
            edits.append((cell, pin, old, new))
            report.append(f"{cell:24s} {pin:5s} {old:32s} -> {new}")

    # every new net has one driver and at least one load
    for net, (cell, pin) in new_nets.items():
        if not any(new == net and edit_pin not in OUTPUT_PINS for _, edit_pin, _, new in edits):
            fail(f"new net {net} has no load")
    for cell, pin, old, new in edits:
        if new.startswith("eco2_") and pin not in OUTPUT_PINS and new not in new_nets:
            fail(f"new net {new} has no driver")

    # no touched net of release 2.1 may have wire on a held layer
    for cell, pin, old, new in edits:
        for net in (old, new):
            if net in wired and wired[net] & held:
                fail(f"{net} is touched and has wire on {' '.join(sorted(wired[net] & held))}")

    # The mask enters each request as its polarity needs: a net that carries
    # the request inverted is forced high by the mask, a true one low.
    for decoder in range(4):
        _, _, parity = pins[f"request_{decoder}"][0]
        mux = next(edit[0] for edit in edits if edit[1] == "X" and edit[3] == f"eco2_request_{decoder}")
        high = any(edit[0] == mux and edit[1] == "A1" and edit[3].startswith("eco2_mask_") for edit in edits)
        if high != bool(parity):
            fail(f"decoder {decoder}'s request is {'inverted' if parity else 'true'}, the plan forces it {'high' if high else 'low'}")
        gate = owners[f"request_{decoder}"][0]
        report.append(f"request {decoder}: {gate} ({layout.master(gate)}) gives the request "
                      f"{'inverted' if parity else 'true'} to {len(pins[f'request_{decoder}'])} loads")

    # wire spans of every changed net, from its driver to each load
    drivers = {}
    for cell, pin, old, new in edits:
        if pin in OUTPUT_PINS:
            drivers[new] = cell
    spans = []
    for cell, pin, old, new in edits:
        if pin in OUTPUT_PINS:
            continue
        source = drivers.get(new) or (layout.driver[new][0] if new in layout.driver else None)
        if source is None:
            continue
        span = distance(layout.place(source), layout.place(cell))
        if new in layout.driver and new not in drivers:
            span = min(distance(layout.place(cell), place) for place in layout.net_place(new))
        spans.append((new, cell, pin, span))
    report.append("")
    report.append("spans, driver or nearest existing pin to each new load (um)")
    for net, cell, pin, span in spans:
        report.append(f"  {net:32s} {cell:28s} {pin:5s} {span:7.0f}")

    with open(args.edits, "w") as handle:
        for cell, pin, old, new in edits:
            handle.write(f"{cell}\t{pin}\t{old}\t{new}\n")
    with open(args.cells, "w") as handle:
        used = sorted({cell for cell, *_ in edits if cell.startswith("spare_")})
        for cell in used:
            group = "_".join(cell.split("_")[:2])
            role = cell.split("_", 2)[2]
            handle.write(f"{group}\t{cell}\t{layout.master(cell)}\t{role}\n")
    nets = set()
    for cell, pin, old, new in edits:
        for net in (old, new):
            if net != "-":
                nets.add(net)
    with open(args.nets, "w") as handle:
        handle.write("\n".join(sorted(nets)) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    groups = {cell.split("_")[1] for cell, *_ in edits if cell.startswith("spare_")}
    print(f"eco2: {len(edits)} pin edits, {len(used)} spare cells from {len(groups)} groups, "
          f"{len(new_nets)} new nets, {len(nets)} nets routed again")


if __name__ == "__main__":
    main()
