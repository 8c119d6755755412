#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift_sim.py : scan chain trace and shift simulation
# -----------------------------------------------------------------------------
# The chains are traced in the gate netlist itself, from each scan_in port
# through the scan inputs (SCD) to its scan_out port, so the lengths do not
# depend on the stitching script's log. The simulator then shifts a known
# pattern through all sixteen chains at once and must see it come out after
# exactly the traced length.

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 16
CORE_CHAINS = 15
BALANCE = 0.10
PASSING = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTING = ("sg13g2_inv_",)
SHIFT_MARGIN = 64


class NetlistError(Exception):
    pass


# =============================================================================
# Cell pins
# =============================================================================
def read_directions(model_files):
    """Output pins of every cell and macro model, by module name."""
    outputs = {}
    for path in model_files:
        module = None
        for line in Path(path).read_text(errors="replace").splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs.setdefault(module, set())
                continue
            found = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]+\]\s*)?([\w\s,]+);", line)
            if found and module:
                outputs[module] |= {name.strip() for name in found.group(1).split(",") if name.strip()}
    return outputs


# =============================================================================
# Netlist
# =============================================================================
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
DECLARATION = re.compile(r"(?:input|output|inout|wire|tri|supply0|supply1)\b")
ASSIGN = re.compile(rf"assign\s+({NAME})\s*=\s*({NAME}|\d+'[bh][01xzXZ]+)\s*$", re.S)
INSTANCE = re.compile(rf"({NAME})\s+({NAME})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(rf"\.(\w+)\s*\(\s*({NAME}|\d+'[bh][01xzXZ]+|\{{[^{{}}]*\}})?\s*\)")
BIT = re.compile(rf"{NAME}|\d+'[bh][01xzXZ]+")


def plain(name):
    """One spelling for a net, escaped or not."""
    if name.startswith("\\"):
        body = name[1:]
        return body if re.fullmatch(r"[A-Za-z_][\w$]*(?:\[\d+\])?", body) else name
    return name


def statements(text):
    """Statements of a module body, split at semicolons outside escaped names."""
    current = []
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            end = index
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        yield "".join(current).strip()


def read_netlist(path, top, outputs):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    found = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(.*?\);(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise NetlistError(f"module {top} not found in {path}")

    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    instances = {}
    unparsed = []
    for statement in statements(found.group(1)):
        if not statement or DECLARATION.match(statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            left, right = plain(match.group(1)), plain(match.group(2))
            parent[root(left)] = root(right)
            continue
        match = INSTANCE.match(statement)
        if match:
            cell, name, body = match.groups()
            pins = {}
            for pin in PIN.finditer(body):
                value = pin.group(2)
                if value and value.startswith("{"):
                    bits = BIT.findall(value)
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin.group(1)}[{index}]"] = plain(bit)
                elif value:
                    pins[pin.group(1)] = plain(value)
            if PIN.sub("", body).replace(",", "").strip():
                unparsed.append(statement[:120])
                continue
            instances[plain(name)] = (cell, pins)
            continue
        unparsed.append(statement[:120])
    if unparsed:
        for line in unparsed[:5]:
            print(f"scan shift: unparsed statement: {line}")
        raise NetlistError(f"{len(unparsed)} statements of {path} could not be read")

    unknown = sorted({cell for cell, _ in instances.values() if cell not in outputs})
    if unknown:
        raise NetlistError(f"no model gives the pins of {', '.join(unknown[:5])}")

    drivers = {}
    sinks = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            net = root(net)
            if pin.split("[")[0] in outputs[cell]:
                drivers[net] = (name, pin)
            else:
                sinks.setdefault(net, []).append((name, pin))
    return instances, root, drivers, sinks


# =============================================================================
# Chains
# =============================================================================
def trace_chains(instances, root, drivers, sinks):
    ports = {root(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}
    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins}
    on_chain = set()
    chains = []
    problems = []

    def spread(net):
        """Scan inputs and scan ports that a net reaches through buffers and inverters."""
        reached, outs = [], []
        stack = [(net, False, 0)]
        while stack:
            net, inverted, depth = stack.pop()
            if net in ports:
                outs.append((ports[net], inverted))
            for inst, pin in sinks.get(net, []):
                cell, pins = instances[inst]
                if pin == "SCD":
                    reached.append((inst, inverted))
                elif cell.startswith(PASSING + INVERTING) and depth < 32:
                    output = root(pins.get("X", pins.get("Y", "")))
                    stack.append((output, inverted != cell.startswith(INVERTING), depth + 1))
        return reached, outs

    for chain in range(CHAINS):
        net = root(f"scan_in[{chain}]")
        members, inverted, clocks = [], False, set()
        while True:
            reached, outs = spread(net)
            if not reached:
                ends = [(port, flip) for port, flip in outs if port == chain]
                if not ends:
                    problems.append(f"chain {chain} ends after {len(members)} flops without reaching scan_out[{chain}]")
                else:
                    inverted ^= ends[0][1]
                break
            if len(reached) != 1:
                problems.append(f"chain {chain} forks after {len(members)} flops into {len(reached)} scan inputs")
                break
            inst, flip = reached[0]
            if inst in on_chain:
                problems.append(f"chain {chain} meets {inst} a second time")
                break
            on_chain.add(inst)
            members.append(inst)
            inverted ^= flip
            clocks.add(clock_root(instances[inst][1].get("CLK"), instances, root, drivers))
            net = root(instances[inst][1].get("Q", ""))
        chains.append({"chain": chain, "length": len(members), "inverted": inverted,
                       "clocks": sorted(clock or "none" for clock in clocks),
                       "last": members[-1] if members else None})
    missing = len(scan_flops - on_chain)
    if missing:
        problems.append(f"{missing} of {len(scan_flops)} scan flops are on no chain")
    return chains, problems, len(scan_flops)


def clock_root(net, instances, root, drivers):
    """The input port behind a clock pin, through buffers, inverters and clock gates."""
    for _ in range(64):
        if net is None:
            return None
        net = root(net)
        if net in ("core_clk", "pclk"):
            return net
        driver = drivers.get(net)
        if driver is None:
            return net
        cell, pins = instances[driver[0]]
        net = pins.get("CLK", pins.get("A"))
    return None


# =============================================================================
# Simulation
# =============================================================================
def write_include(path, chains, margin):
    lengths = ", ".join(str(entry["length"]) for entry in chains)
    inverted = ", ".join("1'b1" if entry["inverted"] else "1'b0" for entry in chains)
    path.write_text(
        "// scan_chains.svh : generated by scripts/scan_shift_sim.py from the traced netlist\n"
        f"localparam int CHAINS = {CHAINS};\n"
        f"localparam int MARGIN = {margin};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")


def model_files(kit_verilog, netlist_text):
    files = [kit_verilog / "sg13g2_udp.v", kit_verilog / "sg13g2_stdcell.v"]
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, re.M)))
    if any("_1P_" in name for name in macros):
        files.append(kit_verilog / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in name for name in macros):
        files.append(kit_verilog / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    files += [kit_verilog / f"{name}.v" for name in macros]
    for path in files:
        if not path.is_file():
            raise NetlistError(f"model {path} is missing")
    return files, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="stitched gate netlist")
    parser.add_argument("--kit", required=True, help="kit copy with verilog/")
    parser.add_argument("--tb", required=True, help="shift testbench source")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--sim", default="", help="simulator command; the top and '-f FILE' are appended")
    parser.add_argument("--stitch-log", help="stitching log whose chain lengths must agree with the trace")
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains, simulate nothing")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    kit_verilog = Path(args.kit) / "verilog"
    netlist = Path(args.netlist)
    failures = []
    try:
        if not netlist.is_file():
            raise NetlistError(f"netlist {netlist} is missing")
        files, macros = model_files(kit_verilog, netlist.read_text(errors="replace"))
        outputs = read_directions(files)
        instances, root, drivers, sinks = read_netlist(netlist, "sacile_t2p", outputs)
    except NetlistError as error:
        print(f"scan shift: FAIL ({error})")
        return 1

    # chains in the netlist
    chains, problems, flops = trace_chains(instances, root, drivers, sinks)
    failures += problems
    print(f"scan shift: {len(instances)} cells, {flops} scan flops, macros {', '.join(macros) or 'none'}")
    print("chain  length  clock       inverted")
    for entry in chains:
        print(f"{entry['chain']:5d}  {entry['length']:6d}  {','.join(entry['clocks']):10s}  {int(entry['inverted'])}")
    core = [entry["length"] for entry in chains[:CORE_CHAINS]]
    if min(core) == 0 or max(core) > (1 + BALANCE) * min(core):
        failures.append(f"chains 0 to {CORE_CHAINS - 1} are not within {BALANCE:.0%}: {min(core)} to {max(core)} flops")
    else:
        print(f"chains 0 to {CORE_CHAINS - 1}: {min(core)} to {max(core)} flops, "
              f"{(max(core) / min(core) - 1) * 100:.1f}% apart")

    if args.stitch_log:
        logged = {}
        for line in Path(args.stitch_log).read_text().splitlines():
            found = re.match(r"scan_stitch: chain\s+(\d+),\s+\S+\s+(\d+) flops", line)
            if found:
                logged[int(found.group(1))] = int(found.group(2))
        if len(logged) != CHAINS:
            failures.append(f"the stitching log names {len(logged)} chains, not {CHAINS}")
        for entry in chains:
            if logged.get(entry["chain"]) not in (None, entry["length"]):
                failures.append(f"chain {entry['chain']}: {entry['length']} flops traced, "
                                f"{logged[entry['chain']]} in the stitching log")

    if failures:
        for message in failures:
            print(f"FAIL: {message}")
        print(f"scan shift: FAIL ({len(failures)})")
        return 1
    if args.trace_only:
        print("scan shift: traced only, not simulated")
        return 0

    # shift simulation
    if not args.sim.strip():
        print("scan shift: FAIL (no simulator command given)")
        return 1
    write_include(out / "scan_chains.svh", chains, SHIFT_MARGIN)
    file_list = out / "files.f"
    file_list.write_text("+define+FUNCTIONAL\n" + f"+incdir+{out.resolve()}\n"
                         + "".join(f"-v {path.resolve()}\n" for path in files)
                         + f"{netlist.resolve()}\n{Path(args.tb).resolve()}\n")
    command = shlex.split(args.sim) + ["scan_shift_tb", "-f", str(file_list)]
    print("scan shift: " + " ".join(command))
    log_path = out / "sim.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"scan shift: FAIL (the simulation ran past {args.timeout:.0f} s)")
        return 1
    except OSError as error:
        print(f"scan shift: FAIL (the simulator did not start: {error})")
        return 1

    # results
    seen = {}
    passed = False
    for line in log_path.read_text(errors="replace").splitlines():
        found = re.match(r"\s*shift chain (\d+): length (\d+), first known bit after (-?\d+) cycles, "
                         r"(\d+) bits compared, (\d+) errors", line)
        if found:
            seen[int(found.group(1))] = tuple(int(value) for value in found.groups()[1:])
        if line.strip() == "scan shift testbench: PASS":
            passed = True
        if re.search(r"\b(ERROR|FAIL|Error|error)\b", line) and "0 errors" not in line:
            print(f"  {line.strip()}")
    for entry in chains:
        result_line = seen.get(entry["chain"])
        if result_line is None:
            failures.append(f"the simulation reported nothing for chain {entry['chain']}")
            continue
        length, first, compared, errors = result_line
        print(f"  chain {entry['chain']:2d}: {length} flops, first bit out after {first} shifts, "
              f"{compared} bits compared, {errors} errors")
        if length != entry["length"] or first != entry["length"] or errors or compared < SHIFT_MARGIN:
            failures.append(f"chain {entry['chain']} did not shift its pattern through {entry['length']} flops")
    if result.returncode != 0:
        failures.append(f"the simulator exited with {result.returncode} (log {log_path})")
    if not passed:
        failures.append(f"the testbench printed no pass line (log {log_path})")
    for message in failures:
        print(f"FAIL: {message}")
    print(f"scan shift: {'FAIL (' + str(len(failures)) + ')' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
