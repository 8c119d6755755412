#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_netlist.py : layout ECO edits applied to the synthesized netlist
# -----------------------------------------------------------------------------
# Run as: eco_netlist.py --layout LAYOUT.v --synthesized SYNTH.v --edits EDITS.tsv
#         --cells CELLS.tsv --lef CELLS.lef [--lef ...] --out EDITED.v [--map MAP.tsv]
#         [--registers REGISTERS.tsv]

import argparse
import re
import sys
from pathlib import Path

PASSING = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
INVERTING = "sg13g2_inv_"
TIES = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
INVERTER = ("sg13g2_inv_1", "A", "Y")
NONE = ("", "-")
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
FLOP_OUTPUT = "Q"
# named as synthesis names a flop with an asynchronous clear
FLOP_SUFFIX = "$_DFF_PN0_"


class EcoError(Exception):
    pass


def plain(name):
    """A net or instance name without Verilog or database escapes."""
    return re.sub(r"\\(.)", r"\1", name.strip()).strip()


# =============================================================================
# Cell pins
# =============================================================================
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
                directions.setdefault(macro, {})
            elif len(fields) >= 2 and fields[0] == "PIN" and macro:
                pin = fields[1]
            elif len(fields) >= 2 and fields[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = fields[1].rstrip(";")
            elif len(fields) >= 2 and fields[0] == "USE" and fields[1].rstrip(";") in ("POWER", "GROUND") and pin:
                directions[macro].pop(pin, None)
                pin = None
            elif len(fields) >= 2 and fields[0] == "END" and fields[1] in (pin, macro):
                pin = None if fields[1] == pin else pin
                macro = None if fields[1] == macro else macro
    if not directions:
        raise EcoError(f"no cell pins in {' '.join(paths)}")
    return directions


# =============================================================================
# Netlists
# =============================================================================
INSTANCE = re.compile(r"^[ \t]*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+)|[^()]*?)\s*\)", re.DOTALL)
DECLARATION = re.compile(r"^[ \t]*(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        text = self.raw = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.DOTALL)
        self.text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)
        if len(re.findall(r"^\s*module\b", self.text, re.MULTILINE)) != 1:
            raise EcoError(f"{path} does not hold exactly one module")
        if re.search(r"^\s*assign\b", self.text, re.MULTILINE):
            raise EcoError(f"{path} holds assign statements, which this script does not follow")
        self.masters = {}
        self.pins = {}
        self.spans = {}
        self.tokens = {}
        self.inputs = set()
        self.vectors = set()
        self.nets = set()
        for match in DECLARATION.finditer(self.text):
            kind, bus, high, low, names = match.groups()
            for name in (plain(item) for item in names.split(",") if item.strip()):
                if bus:
                    self.vectors.add(name)
                    bits = [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                else:
                    bits = [name]
                self.nets.update(bits)
                if kind == "input":
                    self.inputs.update(bits)
        self.driver = {}
        self.first_instance = None
        for match in INSTANCE.finditer(self.text):
            master, name = match.group(1), plain(match.group(2))
            if master in KEYWORDS:
                continue
            if self.first_instance is None:
                self.first_instance = match.start()
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                pins[pin] = plain(net) if net.strip() else None
                if net.strip():
                    # an escaped name ends at the next white space
                    self.tokens.setdefault(plain(net), net.strip() + (" " if net.strip().startswith("\\") else ""))
            self.masters[name] = master
            self.pins[name] = pins
            self.spans[name] = (match.start(3), match.end(3))
            cell = directions.get(master)
            if cell is None:
                raise EcoError(f"{path}: {name} is a {master}, which no LEF file gives")
            for pin, net in pins.items():
                if net is not None and cell.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
            self.nets.update(net for net in pins.values() if net is not None)

    def token(self, name):
        """The netlist's own spelling of a net, or an escaped one for a new name."""
        if name in self.tokens:
            return self.tokens[name]
        base = re.match(r"^([A-Za-z_]\w*)\[\d+\]$", name)
        if SIMPLE.match(name) or (base and base.group(1) in self.vectors):
            return name
        return f"\\{name} "


# =============================================================================
# ECO lists
# =============================================================================
def read_table(path, columns, what):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != columns:
            raise EcoError(f"{path}:{number}: {len(fields)} fields, a {what} line has {columns}")
        rows.append((number, fields))
    return rows


class Eco:
    def __init__(self, args):
        directions = read_directions(args.lef)
        self.directions = directions
        self.layout = Netlist(args.layout, directions)
        self.synth = Netlist(args.synthesized, directions)
        self.used = {}
        self.inverters = {}
        self.mapped = {}
        for number, (group, instance, master, role) in read_table(args.cells, 4, "used cell"):
            instance = plain(instance)
            if self.layout.masters.get(instance) != master:
                raise EcoError(f"{args.cells}:{number}: the layout holds no {master} {instance}")
            if instance in self.synth.masters:
                raise EcoError(f"{args.cells}:{number}: {instance} is in the synthesized netlist already")
            if not instance.startswith(group.rstrip("_") + "_"):
                raise EcoError(f"{args.cells}:{number}: {instance} is not a cell of {group}")
            self.used[instance] = master

        # Used spare flops named after the RTL register bits that they hold,
        # so that equivalence pairs them by name.
        self.names = {}
        self.renamed = {}
        if args.registers:
            for number, (instance, register) in read_table(args.registers, 2, "register"):
                instance, register = plain(instance), plain(register)
                if instance not in self.used:
                    raise EcoError(f"{args.registers}:{number}: {instance} is not a used spare cell")
                output = self.layout.pins[instance].get(FLOP_OUTPUT)
                if FLOP_OUTPUT not in directions[self.used[instance]] or output is None:
                    raise EcoError(f"{args.registers}:{number}: {instance} is no flop with its {FLOP_OUTPUT} in use")
                if register in self.synth.nets or register + FLOP_SUFFIX in self.synth.masters:
                    raise EcoError(f"{args.registers}:{number}: {register} is in the synthesized netlist already")
                if instance in self.names or register in self.renamed.values():
                    raise EcoError(f"{args.registers}:{number}: {instance} or {register} is named twice")
                self.names[instance] = register + FLOP_SUFFIX
                self.renamed[output] = register

        self.edits = {}
        for number, (instance, pin, old, new) in read_table(args.edits, 4, "edit"):
            instance, old, new = plain(instance), plain(old), plain(new)
            master = self.layout.masters.get(instance)
            if master is None:
                raise EcoError(f"{args.edits}:{number}: the layout holds no {instance}")
            if pin not in directions[master]:
                raise EcoError(f"{args.edits}:{number}: {master} has no pin {pin}")
            current = self.layout.pins[instance].get(pin) or ""
            if current != (old if old not in NONE else ""):
                raise EcoError(f"{args.edits}:{number}: {instance}/{pin} is on {current or 'no net'} in the layout, "
                               f"not {old}")
            if (instance, pin) in self.edits:
                raise EcoError(f"{args.edits}:{number}: {instance}/{pin} is edited twice")
            self.edits[(instance, pin)] = (new if new not in NONE else None, number)

        # New nets take their names into the edited netlist, each with one driver.
        self.new_drivers = {}
        for (instance, pin), (net, number) in self.edits.items():
            if net is None or net in self.layout.nets:
                continue
            self.new_drivers.setdefault(net, [])
            if directions[self.layout.masters[instance]][pin] == "OUTPUT":
                self.new_drivers[net].append(instance)
        for net, drivers in sorted(self.new_drivers.items()):
            if len(drivers) != 1:
                raise EcoError(f"new net {net} has {len(drivers)} drivers, not one")
            if drivers[0] not in self.used:
                raise EcoError(f"new net {net} is driven by {drivers[0]}, which the list of used cells leaves out")

    # =========================================================================
    # Layout net to synthesized net
    # =========================================================================
    def source(self, net):
        """A layout net's value in the synthesized netlist: (kind, name, parity)."""
        if net in self.mapped:
            return self.mapped[net]
        start, parity = net, 0
        for _ in range(256):
            if net in self.new_drivers:
                result = ("kept", net, parity)
                break
            if net in self.layout.inputs:
                result = ("synth", net, parity)
                break
            if net not in self.layout.driver:
                raise EcoError(f"layout net {start} has no driver at {net}")
            instance, pin = self.layout.driver[net]
            master = self.layout.masters[instance]
            if instance in self.used:
                result = ("kept", net, parity)
                break
            # A buffer or inverter that both netlists hold may have had its
            # input moved by the layout's repairs, which reuse the names of
            # the nets they split, so only a logic cell anchors the trace.
            if master.startswith(PASSING):
                parity ^= master.startswith(INVERTING)
                net = self.layout.pins[instance].get("A")
                continue
            if instance in self.synth.masters:
                synthesized = self.synth.pins[instance].get(pin)
                if synthesized is None:
                    raise EcoError(f"{instance}/{pin} drives {net} in the layout, but nothing in the synthesized netlist")
                result = ("synth", synthesized, parity)
                break
            if master in TIES:
                result = ("constant", TIES[master] ^ parity, 0)
                break
            if master.startswith(PASSING):
                parity ^= master.startswith(INVERTING)
                net = self.layout.pins[instance].get("A")
                continue
            if net in self.synth.driver:
                result = ("synth", net, parity)
                break
            raise EcoError(f"layout net {start} is driven by {instance} ({master}), which the synthesized netlist lacks")
        else:
            raise EcoError(f"layout net {start} runs through over 256 buffers")
        self.mapped[start] = result
        return result

    def synthesized_root(self, net, parity=0):
        """A synthesized net traced back through the synthesized buffers and inverters."""
        for _ in range(256):
            if net not in self.synth.driver:
                break
            instance, _ = self.synth.driver[net]
            master = self.synth.masters[instance]
            if not master.startswith(PASSING) or self.synth.pins[instance].get("A") is None:
                break
            parity ^= master.startswith(INVERTING)
            net = self.synth.pins[instance]["A"]
        return net, parity

    def repaired_source(self, net):
        """A layout net traced through the buffers and inverters that the layout added: (net, parity)."""
        parity = 0
        for _ in range(256):
            driver = self.layout.driver.get(net)
            if driver is None or driver[0] in self.synth.masters or driver[0] in self.used:
                return net, parity
            master = self.layout.masters[driver[0]]
            if not master.startswith(PASSING) or self.layout.pins[driver[0]].get("A") is None:
                return net, parity
            parity ^= master.startswith(INVERTING)
            net = self.layout.pins[driver[0]]["A"]
        raise EcoError(f"layout net {net} runs through over 256 buffers")

    def edited_cone(self, net):
        """Whether an edit reaches the net through the synthesized buffers and inverters and one logic cell."""
        for _ in range(256):
            driver = self.layout.driver.get(net)
            if driver is None:
                return False
            instance = driver[0]
            pins = [pin for pin, direction in self.directions[self.layout.masters[instance]].items()
                    if direction == "INPUT"]
            if any((instance, pin) in self.edits for pin in pins):
                return True
            if not self.layout.masters[instance].startswith(PASSING) or instance not in self.synth.masters:
                return False
            net = self.layout.pins[instance].get("A")
        return False

    def follow_repairs(self, changes):
        """Pins whose layout net reaches an edited cone through the layout's own repairs."""
        # A repair may feed a pin from an equal net, such as the inverse of
        # an inverter's output, which an edit then changes: the edited
        # netlist takes the layout's source for such a pin.
        moved = 0
        for instance, pins in self.layout.pins.items():
            if instance not in self.synth.masters or instance in self.used:
                continue
            for pin, net in pins.items():
                if net is None or (instance, pin) in self.edits or \
                        self.directions[self.layout.masters[instance]].get(pin) != "INPUT":
                    continue
                # scan pins that the layout added have no place here
                current = self.synth.pins[instance].get(pin)
                if current is None:
                    continue
                source, parity = self.repaired_source(net)
                if (source, parity) == (current, 0) or not self.edited_cone(source):
                    continue
                if parity:
                    if source not in self.inverters:
                        self.inverters[source] = f"eco_inv_{len(self.inverters)}"
                    expression = self.synth.token(f"{self.inverters[source]}_net")
                else:
                    expression = self.synth.token(source)
                changes.setdefault(instance, {})[pin] = expression
                moved += 1
        return moved

    def expression(self, net):
        kind, name, parity = self.source(net)
        if kind == "constant":
            return f"1'b{name}"
        if kind == "kept":
            name = self.renamed.get(name, name)
        if not parity:
            return self.synth.token(name)
        if name not in self.inverters:
            self.inverters[name] = f"eco_inv_{len(self.inverters)}"
        return self.synth.token(f"{self.inverters[name]}_net")

    # =========================================================================
    # Edited netlist
    # =========================================================================
    def apply(self):
        changes = {}
        for (instance, pin), (net, number) in sorted(self.edits.items()):
            if instance in self.used:
                continue
            if instance.startswith("spare_"):
                raise EcoError(f"edit line {number}: {instance} is a spare cell that the list of used cells leaves out")
            if instance not in self.synth.masters:
                raise EcoError(f"edit line {number}: {instance} was added by the layout and has no place in the "
                               f"synthesized netlist")
            if self.directions[self.layout.masters[instance]][pin] != "INPUT" or net is None:
                raise EcoError(f"edit line {number}: only inputs of logic cells can move, not {instance}/{pin}")
            # Both netlists must give the pin the same source, through the
            # buffers and inverters of either.
            old = self.layout.pins[instance][pin]
            kind, name, parity = self.source(old)
            current = self.synth.pins[instance].get(pin)
            if kind != "constant" and (current is None
                                       or self.synthesized_root(name, parity) != self.synthesized_root(current)):
                raise EcoError(f"edit line {number}: {instance}/{pin} is on {current} in the synthesized netlist, "
                               f"but its layout net {old} comes from {'~' if parity else ''}{name}")
            changes.setdefault(instance, {})[pin] = self.expression(net)

        added = []
        kept = set()
        for instance, master in sorted(self.used.items()):
            connections = []
            for pin, direction in sorted(self.directions[master].items()):
                net = self.layout.pins[instance].get(pin)
                if (instance, pin) in self.edits:
                    net = self.edits[(instance, pin)][0]
                if net is None:
                    connections.append(f".{pin}()")
                elif direction == "OUTPUT":
                    if self.source(net)[:2] != ("kept", net):
                        raise EcoError(f"{instance}/{pin} drives {net}, which another cell drives")
                    net = self.renamed.get(net, net)
                    kept.add(net)
                    connections.append(f".{pin}({self.synth.token(net)})")
                elif pin == "SCD":
                    # the synthesized netlist has no scan chains
                    connections.append(f".{pin}(1'b0)")
                else:
                    connections.append(f".{pin}({self.expression(net)})")
            name = self.names.get(instance, instance)
            added.append(f"  {master} {self.synth.token(name)}({', '.join(connections)});")
        self.followed = self.follow_repairs(changes)
        for name, inverter in sorted(self.inverters.items(), key=lambda item: item[1]):
            master, input_pin, output_pin = INVERTER
            added.append(f"  {master} {inverter}(.{input_pin}({self.synth.token(name)}), "
                         f".{output_pin}({inverter}_net));")
        wires = sorted(kept - self.synth.nets) + [f"{inverter}_net" for inverter in sorted(self.inverters.values())]

        text = self.synth.raw
        for instance, pins in sorted(changes.items(), key=lambda item: -self.synth.spans[item[0]][0]):
            start, end = self.synth.spans[instance]
            body = text[start:end]
            for pin, expression in pins.items():
                body, count = re.subn(r"\.(" + pin + r")\s*\(\s*(?:\\\S+|[^()]*?)\s*\)", f".{pin}({expression})", body)
                if count != 1:
                    raise EcoError(f"{instance}/{pin} appears {count} times in the synthesized netlist")
            text = text[:start] + body + text[end:]
        # wires ahead of the first instance, since a use before the
        # declaration would make an implicit net of the same name
        end = text.rindex("endmodule")
        text = text[:end] + "\n".join(added) + "\n" + text[end:]
        start = self.synth.first_instance
        text = text[:start] + "".join(f"  wire {self.synth.token(wire)};\n" for wire in wires) + text[start:]
        return text, sum(len(pins) for pins in changes.values()), len(self.used), len(self.inverters)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="the layout netlist before the ECO")
    parser.add_argument("--synthesized", required=True, help="the synthesized netlist that the layout came from")
    parser.add_argument("--edits", required=True, help="instance, pin, old net, new net, in layout names")
    parser.add_argument("--cells", required=True, help="used spare cells: group, instance, master, role")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF files, for pin directions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--map", help="a table of each layout net that the edits name and its synthesized source")
    parser.add_argument("--registers", help="used spare flops and the RTL register bits that they hold")
    args = parser.parse_args()

    inputs = [args.layout, args.synthesized, args.edits, args.cells] + args.lef
    for path in inputs + ([args.registers] if args.registers else []):
        if not Path(path).is_file():
            print(f"eco_netlist: FAIL: {path} is missing")
            return 1
    try:
        eco = Eco(args)
        text, moved, cells, inverters = eco.apply()
    except EcoError as error:
        print(f"eco_netlist: FAIL: {error}")
        return 1
    Path(args.out).write_text(text)
    if args.map:
        rows = [f"{net}\t{kind}\t{name}\t{parity}" for net, (kind, name, parity) in sorted(eco.mapped.items())]
        Path(args.map).write_text("\n".join(["# layout net\tkind\tsynthesized source\tinverted"] + rows) + "\n")
    print(f"eco_netlist: wrote {args.out}: {len(eco.edits)} edits, {moved} logic pins moved "
          f"({eco.followed} of them after the layout's repairs), "
          f"{cells} spare cells and {inverters} inverters added, {len(eco.names)} flops named after their registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
