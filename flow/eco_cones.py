#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_cones.py : changed fan-in cones between two synthesized netlists
# -----------------------------------------------------------------------------

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

# =============================================================================
# Liberty functions
# =============================================================================
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        body = text[start:index]
        sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
        pins = {}
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            segment = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment.split("\n    pin")[0])
            pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def read_lef_pins(path, cells):
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            cells[macro] = {"sequential": True, "pins": {}}
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin:
            cells[macro]["pins"][pin] = (words[1].lower(), None)
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None


def direction(library, cell, pin):
    info = library.get(cell)
    if info is None:
        return "input"
    entry = info["pins"].get(pin) or info["pins"].get(pin.split("[")[0])
    return entry[0] if entry else "input"


def python_function(expression):
    tokens = re.findall(r"\w+|[!*+^()']", expression)
    out = []
    for token in tokens:
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in "^()":
            out.append(token)
        elif token == "'":
            raise ValueError(f"postfix negation in {expression}")
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        else:
            out.append(f"v['{token}']")
    return "(" + " ".join(out) + ") & MASK"


# =============================================================================
# Netlist
# =============================================================================
IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    ports = {}
    for kind, width, names in re.findall(r"\n\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    body = text[module.end():]
    pattern = re.compile(r"\n\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S)
    for match in pattern.finditer(body):
        cell, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        if cell in ("wire", "input", "output", "assign", "module"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", connections):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [clean(bit) for bit in re.findall(IDENT, value[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = clean(value)
        instances[name] = (cell, pins)
    return ports, instances


class Design:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, kind in self.ports.items():
            if kind == "input":
                self.driver[name] = ("port", name, None)
            else:
                self.loads[name].append(("port", name, None))
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if direction(library, cell, pin) == "output":
                    self.driver[net] = ("inst", name, pin)
                else:
                    self.loads[net].append(("inst", name, pin))

    def combinational(self, name):
        cell = self.instances[name][0]
        info = self.library.get(cell)
        return info is not None and not info["sequential"] and any(
            function is not None for kind, function in info["pins"].values() if kind == "output")

    # A leaf is named by its register, macro or port pin, the same in both netlists.
    def leaf(self, net):
        kind, name, pin = self.driver.get(net, ("undriven", net, None))
        if kind == "port":
            return f"port:{name}"
        if kind == "undriven":
            return f"undriven:{net}"
        if self.combinational(name):
            return None
        return f"pin:{name}/{pin}"

    def sinks(self):
        result = {}
        for name, kind in self.ports.items():
            if kind == "output":
                result[f"port:{name}"] = name
        for name, (cell, pins) in self.instances.items():
            if self.combinational(name):
                continue
            for pin, net in pins.items():
                if direction(self.library, cell, pin) != "output":
                    result[f"pin:{name}/{pin}"] = net
        return result


# =============================================================================
# Evaluation
# =============================================================================
class Evaluator:
    def __init__(self, design, width, seed):
        self.design = design
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.values = {}
        self.shapes = {}
        self.compiled = {}

    # the same random word for a leaf in every netlist
    def leaf_value(self, leaf):
        digest = hashlib.sha256(f"{self.seed}:{leaf}".encode()).digest()
        return random.Random(digest).getrandbits(self.width)

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            expression = self.design.library[cell]["pins"][pin][1]
            self.compiled[key] = compile(python_function(expression), cell, "eval")
        return self.compiled[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.design.leaf(top)
            if leaf is not None:
                self.values[top] = self.leaf_value(leaf)
                stack.pop()
                continue
            kind, name, out = self.design.driver[top]
            cell, pins = self.design.instances[name]
            inputs = {pin: source for pin, source in pins.items()
                      if self.design.library[cell]["pins"].get(pin, ("input",))[0] == "input"}
            missing = [source for source in inputs.values() if source not in self.values]
            if missing:
                stack.extend(missing)
                continue
            v = {pin: self.values[source] for pin, source in inputs.items()}
            self.values[top] = eval(self.function(cell, out), {"MASK": self.mask}, {"v": v})
            stack.pop()
        return self.values[net]

    # structure with names of leaves only; sizes of a cell do not count
    def shape(self, net):
        if net in self.shapes:
            return self.shapes[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.shapes:
                stack.pop()
                continue
            leaf = self.design.leaf(top)
            if leaf is not None:
                self.shapes[top] = hashlib.sha1(leaf.encode()).hexdigest()
                stack.pop()
                continue
            kind, name, out = self.design.driver[top]
            cell, pins = self.design.instances[name]
            inputs = sorted((pin, source) for pin, source in pins.items()
                            if self.design.library[cell]["pins"].get(pin, ("input",))[0] == "input")
            missing = [source for pin, source in inputs if source not in self.shapes]
            if missing:
                stack.extend(missing)
                continue
            function = self.design.library[cell]["pins"][out][1]
            text = function + "|" + ",".join(f"{pin}={self.shapes[source]}" for pin, source in inputs)
            self.shapes[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.shapes[net]


# =============================================================================
# Comparison
# =============================================================================
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
TREE_PINS = {"RESET_B", "SET_B", "SCE"}


def compare(old, new, args):
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    old_eval = Evaluator(old, args.patterns, args.seed)
    new_eval = Evaluator(new, args.patterns, args.seed)
    changed = {}
    pending = []
    for sink, new_net in new_sinks.items():
        if sink not in old_sinks:
            changed[sink] = "new"
            continue
        old_net = old_sinks[sink]
        if sink.rsplit("/", 1)[-1] in CLOCK_PINS:
            if old.leaf(old_net) != new.leaf(new_net):
                changed[sink] = "clock"
            continue
        if old_eval.shape(old_net) == new_eval.shape(new_net):
            continue
        if old_eval.value(old_net) != new_eval.value(new_net):
            changed[sink] = "differs"
            continue
        pending.append((sink, old_net, new_net))
    proven = prove(old, new, pending, args, "sinks") if pending else set()
    undecided = []
    for sink, old_net, new_net in pending:
        if sink not in proven:
            changed[sink] = "undecided"
            undecided.append(sink)
    removed = sorted(name for name in old.instances
                     if name not in new.instances and not old.combinational(name))
    return changed, removed, undecided, len(pending)


# Cones that simulate alike but differ in structure go to ABC as one miter:
# an output that SAT sweeping reduces to constant 0 is proved equal.
def truth_rows(library, cell, out, inputs, cache):
    key = (cell, out)
    if key not in cache:
        count = len(inputs)
        width = 1 << count
        v = {}
        for index, pin in enumerate(inputs):
            word = 0
            for row in range(width):
                if (row >> index) & 1:
                    word |= 1 << row
            v[pin] = word
        result = eval(python_function(library[cell]["pins"][out][1]), {"MASK": (1 << width) - 1}, {"v": v})
        cache[key] = ["".join(str((row >> index) & 1) for index in range(count))
                      for row in range(width) if (result >> row) & 1]
    return cache[key]


def prove(old, new, pending, args, tag):
    names = {}
    lines = []
    leaves = {}
    cache = {}

    def blif(design, tag, net):
        leaf = design.leaf(net)
        if leaf is not None:
            if leaf not in leaves:
                leaves[leaf] = f"l{len(leaves)}"
            return leaves[leaf]
        key = (tag, net)
        if key not in names:
            names[key] = f"{tag}{len(names)}"
            stack = [net]
            while stack:
                top = stack.pop()
                name = names[(tag, top)]
                kind, gate, out = design.driver[top]
                cell, pins = design.instances[gate]
                inputs = sorted(pin for pin in pins
                                if design.library[cell]["pins"].get(pin, ("input",))[0] == "input")
                sources = []
                for pin in inputs:
                    source = pins[pin]
                    leaf = design.leaf(source)
                    if leaf is not None:
                        if leaf not in leaves:
                            leaves[leaf] = f"l{len(leaves)}"
                        sources.append(leaves[leaf])
                    else:
                        if (tag, source) not in names:
                            names[(tag, source)] = f"{tag}{len(names)}"
                            stack.append(source)
                        sources.append(names[(tag, source)])
                lines.append(".names " + " ".join(sources + [name]))
                rows = truth_rows(design.library, cell, out, inputs, cache)
                lines.extend(f"{row} 1" if row else "1" for row in rows)
        return names[key]

    outputs = []
    for index, (sink, old_net, new_net) in enumerate(pending):
        first = blif(old, "o", old_net)
        second = blif(new, "n", new_net)
        output = f"m{index}"
        outputs.append(output)
        lines.append(f".names {first} {second} {output}")
        lines.extend(["10 1", "01 1"])

    base = args.report.rsplit(".", 1)[0] + "_" + tag
    with open(base + "_miter.blif", "w") as handle:
        handle.write(".model miter\n")
        handle.write(".inputs " + " ".join(leaves.values()) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write("\n".join(lines) + "\n.end\n")
    script = f"read_blif {base}_miter.blif; strash; fraig -C {args.conflicts}; write_blif {base}_proved.blif"
    result = subprocess.run([args.abc, "-c", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(base + "_proved.blif"):
        sys.exit(f"eco: ABC failed on the miter:\n{result.stdout}{result.stderr}")

    # ABC writes a constant 0 as '.names mK' with no inputs and the row ' 0'
    zero = set()
    text = open(base + "_proved.blif").read().split("\n")
    for index, line in enumerate(text):
        words = line.split()
        if len(words) == 2 and words[0] == ".names" and words[1].startswith("m"):
            following = text[index + 1].strip() if index + 1 < len(text) else ""
            if following in ("0", "") or following.startswith("."):
                zero.add(words[1])
    return {sink for index, (sink, old_net, new_net) in enumerate(pending) if f"m{index}" in zero}


# =============================================================================
# Edits for the layout database
# =============================================================================
# A clock, reset or scan-enable pin of a new or changed register takes the net
# of an unchanged register on the same net of the new netlist, so that it
# joins the built tree; the longest common name picks the nearest unit.
def neighbour(new, old, sink, changed, same_pin):
    name, pin = sink[4:].rsplit("/", 1)
    net = new.instances[name][1][pin]
    best = None
    best_score = -1
    for kind, other, other_pin in new.loads.get(net, []):
        if kind != "inst" or other == name or other_pin != same_pin:
            continue
        key = f"pin:{other}/{other_pin}"
        if other not in old.instances or key in changed:
            continue
        score = common_length(name, other)
        if score > best_score:
            best, best_score = other, score
    return best


def common_length(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


# Nets of the layout that equal a net of the new cones are used as they are:
# candidates have the same simulated value, and the miter proves each.
def reusable(layout, new, changed, args):
    nets = set()
    stack = []
    for sink in changed:
        kind, rest = sink.split(":", 1)
        if kind == "port":
            stack.append(rest)
        else:
            name, pin = rest.rsplit("/", 1)
            stack.append(new.instances[name][1][pin])
    while stack:
        net = stack.pop()
        if net in nets or new.leaf(net) is not None:
            continue
        nets.add(net)
        cell, pins = new.instances[new.driver[net][1]]
        for pin, source in pins.items():
            if new.library[cell]["pins"].get(pin, ("input",))[0] == "input":
                stack.append(source)

    new_eval = Evaluator(new, args.patterns, args.seed)
    layout_eval = Evaluator(layout, args.patterns, args.seed)
    mask = (1 << args.patterns) - 1
    by_value = {}
    for net in sorted(layout.driver):
        kind, name, pin = layout.driver[net]
        if kind != "inst" or not layout.combinational(name):
            continue
        if layout.instances[name][0] in args.keep_cells:
            continue
        by_value.setdefault(layout_eval.value(net), net)
    pairs = []
    for net in sorted(nets):
        value = new_eval.value(net)
        if value in (0, mask) or value not in by_value:
            continue
        pairs.append((net, by_value[value], net))
    proven = prove(layout, new, pairs, args, "reuse") if pairs else set()
    return {net: layout_net for net, layout_net, new_net in pairs if net in proven}, len(nets)


def edits(old, new, changed, removed, reuse, prefix):
    lines = []
    expect = []
    created = {}
    nets = {}
    counter = [0]
    reused = set()

    def net_ref(net):
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf.startswith("undriven:"):
                sys.exit(f"eco: {net} of the new netlist has no driver")
            kind, rest = leaf.split(":", 1)
            if kind == "pin" and rest.rsplit("/", 1)[0] not in old.instances:
                return new_net(net)
            return leaf
        if net in reuse:
            reused.add(reuse[net])
            return f"net:{reuse[net]}"
        copy(new.driver[net][1])
        return new_net(net)

    def new_net(net):
        if net not in nets:
            nets[net] = f"new:{prefix}_n{len(nets)}"
        return nets[net]

    def copy(name):
        stack = [name]
        while stack:
            gate = stack.pop()
            if gate in created:
                continue
            counter[0] += 1
            created[gate] = f"{prefix}_{counter[0]}"
            cell, pins = new.instances[gate]
            lines.append(["cell", created[gate], cell, gate])
            for pin, net in sorted(pins.items()):
                if direction(new.library, cell, pin) == "output":
                    lines.append(["connect", created[gate], pin, new_net(net)])
                elif new.leaf(net) is None and net not in reuse:
                    stack.append(new.driver[net][1])
                    lines.append(["connect", created[gate], pin, new_net(net)])
                else:
                    lines.append(["connect", created[gate], pin, net_ref(net)])

    # registers, clock gates and macros of the new netlist only
    added = sorted({sink[4:].rsplit("/", 1)[0] for sink, why in changed.items() if why == "new"
                    and sink.startswith("pin:")})
    for name in added:
        cell, pins = new.instances[name]
        lines.append(["register", name, cell])
        for pin, net in sorted(pins.items()):
            if direction(new.library, cell, pin) == "output":
                lines.append(["connect", name, pin, new_net(net)])

    for sink in sorted(changed):
        kind, rest = sink.split(":", 1)
        pin = rest.rsplit("/", 1)[-1] if kind == "pin" else None
        net = rest if kind == "port" else new.instances[rest.rsplit("/", 1)[0]][1][pin]
        if kind == "pin" and (pin in CLOCK_PINS or pin in TREE_PINS):
            other = neighbour(new, old, sink, changed, pin)
            if other is not None:
                line = ["tree", rest, f"pin:{other}/{pin}"]
            else:
                line = ["sink", rest, net_ref(net)]
        elif kind == "port":
            line = ["port", rest, net_ref(net)]
        else:
            line = ["sink", rest, net_ref(net)]
        expect.append(line)
        lines.append(line)
    for name in removed:
        lines.append(["remove", name])
    return lines, expect, created, reused


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--layout", required=True)
    # nets behind hold delay cells are not used again
    parser.add_argument("--keep-cells", nargs="*", default=["sg13g2_dlygate4sd3_1", "sg13g2_dlygate4sd2_1",
                                                             "sg13g2_dlygate4sd1_1"])
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--conflicts", type=int, default=10000)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    for path in args.lef:
        read_lef_pins(path, library)
    old = Design(args.old, library)
    new = Design(args.new, library)
    layout = Design(args.layout, library)
    for design, path in ((old, args.old), (new, args.new), (layout, args.layout)):
        unknown = sorted({cell for cell, pins in design.instances.values()
                          if cell not in library})
        if unknown:
            sys.exit(f"eco: cells without a Liberty view in {path}: {' '.join(unknown)}")

    changed, removed, undecided, mitered = compare(old, new, args)
    reuse, cone_nets = reusable(layout, new, changed, args)
    lines, expect, created, reused = edits(old, new, changed, removed, reuse, args.prefix)

    with open(args.edits, "w") as handle:
        for line in lines:
            handle.write("\t".join(line) + "\n")
    with open(args.expect, "w") as handle:
        for line in expect:
            handle.write("\t".join(line) + "\n")

    registers = sorted({sink[4:].rsplit("/", 1)[0] for sink in changed if sink.startswith("pin:")})
    with open(args.report, "w") as handle:
        handle.write(f"# cones that differ between {args.old} and {args.new}\n")
        for sink in sorted(changed):
            handle.write(f"{changed[sink]}\t{sink}\n")
        for name in removed:
            handle.write(f"removed\t{name}\n")
        for gate, copy in sorted(created.items(), key=lambda item: int(item[1].rsplit("_", 1)[1])):
            handle.write(f"copied\t{copy}\t{new.instances[gate][0]}\t{gate}\n")
    print(f"eco: {len(changed)} cones changed, {mitered} alike in {args.patterns} patterns went to the miter, "
          f"{len(undecided)} of them undecided and copied, "
          f"{len(registers)} instances touched, {len(removed)} registers removed, {len(created)} gates copied, "
          f"{len(reused)} layout nets used again ({len(reuse)} of {cone_nets} cone nets proved equal to one)")


if __name__ == "__main__":
    main()
