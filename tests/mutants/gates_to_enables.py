#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gates_to_enables.py : gated flip-flops of a flat netlist as enables
# -----------------------------------------------------------------------------

import argparse
import json
import sys

GATE_CELL = "sg13g2_slgcp_1"

# flip-flop type and the type that adds a clock enable to it
ENABLED = {
    "$dff": "$dffe",
    "$adff": "$adffe",
    "$aldff": "$aldffe",
    "$sdff": "$sdffe",
    "$dffsr": "$dffsre",
}
WITH_ENABLE = set(ENABLED.values())


class GateError(Exception):
    pass


def convert(module):
    cells = module["cells"]
    gates = {}
    for name, cell in cells.items():
        if cell["type"] != GATE_CELL:
            continue
        pins = cell["connections"]
        if pins["SCE"] != ["0"]:
            raise GateError(f"{name}: the test enable is not tied low")
        gates[pins["GCLK"][0]] = (name, pins["CLK"][0], pins["GATE"][0])
    if not gates:
        raise GateError("the netlist holds no clock gate")

    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    added = {}

    def and_bit(first, second):
        nonlocal next_bit
        out = next_bit
        next_bit += 1
        added[f"$gate_enable${out}"] = {
            "type": "$and",
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [first], "B": [second], "Y": [out]},
        }
        return out

    # root clock and enable of a gated clock, through gates in series
    def resolve(clock):
        enable = None
        seen = set()
        while clock in gates:
            if clock in seen:
                raise GateError("clock gates form a loop")
            seen.add(clock)
            _, source, gate = gates[clock]
            enable = gate if enable is None else and_bit(enable, gate)
            clock = source
        return clock, enable

    moved = 0
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in ("$dlatch", "$adlatch", "$dlatchsr", "$sr"):
            raise GateError(f"{name}: a latch other than a clock gate")
        if kind not in ENABLED and kind not in WITH_ENABLE:
            continue
        pins = cell["connections"]
        if pins["CLK"][0] not in gates:
            continue
        clock, enable = resolve(pins["CLK"][0])
        if int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
            raise GateError(f"{name}: a gated clock on a falling edge")
        pins["CLK"] = [clock]
        if kind in WITH_ENABLE:
            if int(str(cell["parameters"]["EN_POLARITY"]), 2) != 1:
                raise GateError(f"{name}: an enable of low polarity behind a gate")
            pins["EN"] = [and_bit(pins["EN"][0], enable)]
        else:
            cell["type"] = ENABLED[kind]
            cell["parameters"]["EN_POLARITY"] = 1
            cell["port_directions"]["EN"] = "input"
            pins["EN"] = [enable]
        moved += 1

    for gate_name, _, _ in gates.values():
        del cells[gate_name]
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and any(bit in gates for bit in bits):
                raise GateError(f"{name}: a gated clock reaches pin {pin}")
    cells.update(added)
    for net in module["netnames"].values():
        if any(bit in gates for bit in net["bits"]):
            net["hide_name"] = 1
    return len(gates), moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat JSON netlist with the gate cells as boxes")
    parser.add_argument("top")
    parser.add_argument("out")
    args = parser.parse_args()
    design = json.load(open(args.netlist))
    try:
        if args.top not in design["modules"]:
            raise GateError(f"no module {args.top}")
        gates, moved = convert(design["modules"][args.top])
    except GateError as error:
        print(f"gates_to_enables: {error}", file=sys.stderr)
        return 1
    design["modules"].pop(GATE_CELL, None)
    json.dump(design, open(args.out, "w"))
    print(f"gates_to_enables: {gates} clock gates, {moved} flip-flops given their enable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
