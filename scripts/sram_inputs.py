#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sram_inputs.py : what drives each SRAM macro input of a netlist
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN      = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.DOTALL)
ASSIGN   = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

OUTPUTS      = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate|dlymux|antennanp)")
REGISTER     = re.compile(r"^sg13g2_(s?dfrbp|s?dfbbp|dlh|dll)")
TIE          = re.compile(r"^sg13g2_tie")

# inputs checked at the macro (clock, bist, delay and bit-mask ties are not)
CHECKED = re.compile(r"^[AB]_(ADDR|MEN|WEN|REN|DIN)$")


def bits(expression):
    """Net names of a port expression, most significant first."""
    expression = expression.strip()
    if not expression.startswith("{"):
        return [expression]
    inner = expression[1:expression.rindex("}")]
    repeat = re.fullmatch(r"\s*(\d+)\s*(\{.*\})\s*", inner, re.DOTALL)
    if repeat:
        return int(repeat.group(1)) * bits(repeat.group(2))
    parts, depth, start = [], 0, 0
    for position, char in enumerate(inner):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(inner[start:position])
            start = position + 1
    parts.append(inner[start:])
    return [net for part in parts for net in bits(part)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--list", type=int, default=20, help="logic-driven pins printed")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    drivers = {}
    macros = []

    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        pins = {pin: expression for pin, expression in PIN.findall(body)}
        if cell.startswith("RM_IHPSG13"):
            macros.append((name, pins))
            continue
        for pin, expression in pins.items():
            if pin in OUTPUTS:
                for net in bits(expression):
                    drivers[net] = (cell, name, pins)

    for target, source in ASSIGN.findall(text):
        for net, driver in zip(bits(target), bits(source)):
            drivers.setdefault(net, ("assign", driver, {"A": driver}))

    if not macros:
        print(f"sram_inputs: no SRAM macro in {args.netlist}")
        return 1

    def origin(net):
        seen = 0
        inverted = False
        while seen < 64:
            seen += 1
            if re.match(r"^\d+'[bh]", net):
                return "constant", net
            if net not in drivers:
                return "port", net
            cell, name, pins = drivers[net]
            if cell == "assign":
                net = name
                continue
            if REGISTER.match(cell):
                return ("inverted" if inverted else "register"), name
            if TIE.match(cell):
                return "constant", name
            if PASS_THROUGH.match(cell):
                inverted = inverted or cell.startswith("sg13g2_inv")
                net = bits(pins["A"])[0]
                continue
            return "logic", f"{name} ({cell})"
        return "logic", net

    counts = defaultdict(Counter)
    logic = []
    for name, pins in macros:
        unit = name.lstrip("\\").rsplit(".u_macro", 1)[0]
        for pin, expression in sorted(pins.items()):
            if not CHECKED.match(pin):
                continue
            nets = bits(expression)
            for index, net in enumerate(reversed(nets)):
                kind, source = origin(net)
                counts[unit][kind] += 1
                if kind in ("logic", "port"):
                    logic.append((unit, pin, index, source))

    # an inverter alone after a register is reported apart and not failed
    print(f"{'macro':40s} {'register':>9s} {'inverted':>9s} {'constant':>9s} {'logic':>6s} {'port':>5s}")
    for unit in sorted(counts):
        c = counts[unit]
        print(f"{unit:40s} {c['register']:9d} {c['inverted']:9d} {c['constant']:9d} {c['logic']:6d} {c['port']:5d}")

    for unit, pin, index, source in logic[:args.list]:
        print(f"from logic: {unit} {pin}[{index}] <- {source}")
    print(f"sram_inputs: {len(logic)} inputs from logic")
    return 1 if logic else 0


if __name__ == "__main__":
    sys.exit(main())
