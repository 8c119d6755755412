#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gating.py : eqcheck of a gated netlist against a release's RTL
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

import equiv
from equiv import fail

FLOP = re.compile(r"^(\s*sg13g2_s?df\w*\s+)(\\\S+|\w+)(?=\s*\()", re.MULTILINE)
CLOCK_GATE = re.compile(r"^\s*sg13g2_s?lgcp_\d+\s", re.MULTILINE)


# =============================================================================
# Register names
# =============================================================================
def read_names(path):
    names = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2:
            fail(f"{path}:{number}: a line holds a release register and its new name, not {line!r}")
        if words[0] in names:
            fail(f"{path}:{number}: {words[0]} is named twice")
        names[words[0]] = words[1]
    if len(set(names.values())) != len(names):
        fail(f"{path}: two release registers take one new name")
    return names


def flop_bit(name):
    # u_unit.count_q[3]$_DFFE_PN0P_ is bit u_unit.count_q[3]; the tag names
    # the kind of register that synthesis mapped
    return re.sub(r"\$_\w+$", "", name.lstrip("\\"))


def rename_flops(text, rename):
    # Only the flops' instance names change, which no other line reads in a
    # flat netlist, so the logic stays as it is.
    def renamed(match):
        new = rename(match.group(2).lstrip("\\"))
        return match.group(1) + ("\\" + new if new else match.group(2))
    return FLOP.sub(renamed, text)


def map_names(text, names):
    bits = {flop_bit(name) for _, name in FLOP.findall(text)}
    for old, new in names.items():
        if not any(bit == old or bit.startswith(old + "[") for bit in bits):
            fail(f"release 2.0's netlist has no register {old}")
        if any(bit == new or bit.startswith(new + "[") for bit in bits):
            fail(f"release 2.0's netlist already holds a register {new}")

    def rename(name):
        for old, new in names.items():
            if name == old or name.startswith((old + "[", old + "$")):
                return new + name[len(old):]
        return None
    return rename_flops(text, rename)


def align_kinds(golden, netlist):
    # A bank moved behind a gate loses its enable, so synthesis tags its
    # flops as plain registers: they take the release's instance names, by
    # which the checker pairs them.
    release = {flop_bit(name): name.lstrip("\\") for _, name in FLOP.findall(golden)}
    count = 0

    def rename(name):
        nonlocal count
        wanted = release.get(flop_bit(name))
        if wanted and wanted != name:
            count += 1
            return wanted
        return None
    return rename_flops(netlist, rename), count


def flop_names(text):
    return {flop_bit(name) for _, name in FLOP.findall(text)}


def compare_names(golden, netlist, folder):
    release = flop_names(golden.read_text())
    gated = flop_names(netlist.read_text())
    lines = [f"release {name}" for name in sorted(release - gated)]
    lines += [f"netlist {name}" for name in sorted(gated - release)]
    (folder / "unpaired.txt").write_text("\n".join(lines) + ("\n" if lines else ""))
    print(f"gating: flops by name: {len(release & gated)} in both, {len(release - gated)} in release 2.0's netlist "
          f"alone, {len(gated - release)} in the gated netlist alone")
    for line in lines[:8]:
        print(f"gating:   {line}")


# =============================================================================
# Job files
# =============================================================================
def gates_job(args, folder):
    golden = folder / "in" / "golden.v"
    netlist = folder / "in" / "net.v"
    ports = args.scan_ports if equiv.scan_flops(args.plain_netlist) else []
    equiv.copy_netlist(args.release_netlist, golden, args.top, ports)
    equiv.copy_netlist(args.plain_netlist, netlist, args.top, ports)
    if args.names:
        golden.write_text(map_names(golden.read_text(), read_names(args.names)))
        print(f"gating: release registers renamed by {args.names}")
    aligned, count = align_kinds(golden.read_text(), netlist.read_text())
    netlist.write_text(aligned)
    print(f"gating: {count} flops of the gated netlist take the instance name of their release 2.0 partner")
    if ports:
        print(f"gating: scan flops in {args.plain_netlist}: outputs taken off both netlists: {' '.join(ports)}")
    gates = (len(CLOCK_GATE.findall(golden.read_text())), len(CLOCK_GATE.findall(netlist.read_text())))
    print(f"gating: clock gates: {gates[0]} in release 2.0's netlist, {gates[1]} in the gated netlist")
    compare_names(golden, netlist, folder)

    # Every library gate, old or new, stands for the enable of its flops.
    lines = [
        "input_paths: ['in/golden.v', 'in/net.v']",
        *equiv.common_keys(args),
        "registers: paired",
        "mode: strict",
        "clock_gates: as_enables",
        *equiv.budget_keys(args),
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


def reset_job(args, folder):
    ports = args.scan_ports if equiv.scan_flops(args.netlist) else []
    equiv.copy_netlist(args.plain_netlist, folder / "in" / "golden.v", args.top, ports)
    equiv.copy_netlist(args.netlist, folder / "in" / "net.v", args.top, ports)

    # A gate open in reset loads flops that the reset clears at the same
    # time. Register by register that is a difference, so the registers are
    # free here, and the clear is taken to win at the edge that ends it.
    lines = [
        "input_paths: ['in/golden.v', 'in/net.v']",
        *equiv.common_keys(args),
        "mode: replace",
        "race: hold",
        "clock_gates: as_enables",
        *equiv.budget_keys(args),
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the gated RTL")
    parser.add_argument("--release", required=True, help="folder that holds release 2.0's design.json and rtl/")
    parser.add_argument("--release-netlist", required=True, help="release 2.0's RTL as synthesized")
    parser.add_argument("--release-hints", required=True, help="the hints folder of that synthesis run")
    parser.add_argument("--plain-netlist", required=True,
                        help="the gated RTL as synthesized with gates that ignore the reset")
    parser.add_argument("--netlist", required=True, help="the gated RTL as synthesized")
    parser.add_argument("--names", help="release register and its new name, one pair a line")
    parser.add_argument("--kit", required=True, help="the build-time copy of the kit views")
    parser.add_argument("--out", required=True, help="run folder; its real path is used")
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1, an input held in both designs")
    parser.add_argument("--scan-port", dest="scan_ports", action="append", default=[],
                        help="an output that scan adds; taken off both designs if the netlist holds scan flops")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600, help="budget_wall_s of each job")
    parser.add_argument("--grace", type=int, default=300, help="seconds past the budget before a job is killed")
    parser.add_argument("--expect", choices=("equivalent", "different"), default="equivalent")
    parser.add_argument("--synthesis", default="gatesyn")
    parser.add_argument("--checker", default="eqcheck")
    args = parser.parse_args()

    args.constants = []
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        args.constants.append((name, value))

    design = json.loads(Path(args.design).read_text())
    release_root = Path(os.path.realpath(args.release))
    release = json.loads((release_root / "design.json").read_text())
    if release["top"] != design["top"]:
        fail(f"release 2.0's top {release['top']} is not {design['top']}")
    args.top = design["top"]
    args.files = [str(release_root / name) for name in release["files"]]
    args.clocks = [clock["port"] for clock in design["clocks"]]
    args.hints = Path(args.release_hints)
    library_dir = Path(os.path.realpath(Path(args.kit) / "lib"))
    args.libraries = [str(library_dir / equiv.STDCELL_LIBRARY)]
    args.libraries += [str(library_dir / f"{macro}_{equiv.LIBRARY_CORNER}.lib") for macro in design.get("macros", [])]

    inputs = args.libraries + args.files + [args.release_netlist, args.plain_netlist, args.netlist]
    inputs += [args.names] if args.names else []
    for path in inputs:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            fail(f"{path} is missing or empty")
    if not args.hints.is_dir():
        fail(f"hints folder {args.hints} is missing")

    # Release 2.0's RTL is proved against its own synthesis, that netlist
    # against the gated one with gates that ignore the reset, register by
    # register, and that one against the gated netlist. A single job from the
    # RTL to a netlist with gates that the RTL lacks gave no answer.
    out = Path(args.out)
    first = equiv.fresh_folder(out / "release")
    equiv.rtl_job(args, args.release_netlist, first)
    seconds = equiv.run_job(args, first, args.release_netlist, "equivalent")

    second = equiv.fresh_folder(out / "gates")
    (second / "unpaired.txt").unlink(missing_ok=True)
    gates_job(args, second)
    seconds += equiv.run_job(args, second, args.plain_netlist, args.expect)

    # a fault that the second job shows ends the self-test there
    third = equiv.fresh_folder(out / "reset")
    if args.expect == "different":
        print("gating: the reset job is not run, since the gates job showed the difference")
    elif Path(args.plain_netlist).read_bytes() == Path(args.netlist).read_bytes():
        print(f"gating: the reset job is not run, since no gate of {args.netlist} has a reset term")
    else:
        reset_job(args, third)
        seconds += equiv.run_job(args, third, args.netlist, "equivalent")

    outcome = "is equivalent to" if args.expect == "equivalent" else "differs, as expected, from"
    print(f"gating: PASS: {args.netlist} {outcome} the RTL in {args.release} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
