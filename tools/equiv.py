#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# equiv.py : eqcheck run of a netlist against the RTL
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

LIBRARY_CORNER = "slow_1p08V_125C"
STDCELL_LIBRARY = f"sg13g2_stdcell_{LIBRARY_CORNER}.lib"
SCAN_CELL = re.compile(r"^\s*(sg13g2_sdf\w*)\s+\S+\s*\(", re.MULTILINE)
FLOP_SUFFIX = "$_DFF_PN0_"
X_KINDS = ("x", "undriven", "full_case", "parallel_case")
OUTPUTS = ("job.yaml", "report.json", "eqcheck.log", "eqcheck.out", "ref.log", "summary.txt")
EXITS = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "candidate refused",
         4: "job, library or golden refused", 5: "tool could not run"}


def fail(message):
    print(f"equiv: FAIL: {message}")
    sys.exit(1)


# =============================================================================
# Inputs
# =============================================================================
def fresh_folder(folder):
    # The checker refuses a path through a symbolic link and inputs in its
    # own folder, so it runs in the real folder with the inputs one below.
    folder = Path(os.path.realpath(folder))
    inputs = folder / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    for name in OUTPUTS:
        (folder / name).unlink(missing_ok=True)
    inputs.mkdir(parents=True)
    return folder


def remove_output_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.DOTALL)
    if not header:
        fail(f"the netlist holds no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist's {top} has no port {port}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        output = re.compile(r"^[ \t]*output\s+(?:wire\s+)?(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;[ \t]*\n",
                            re.MULTILINE)
        wire = re.compile(r"^[ \t]*wire\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.MULTILINE)
        found = output.search(text)
        if not found:
            fail(f"the netlist declares no output {port}")
        # a second wire line for the port would clash with a renamed output
        if wire.search(text):
            text = text[:found.start()] + text[found.end():]
        else:
            range_text = found.group(1) or ""
            text = text[:found.start()] + f"  wire {range_text}{port};\n" + text[found.end():]
        if output.search(text):
            fail(f"the netlist declares output {port} twice")
    return text


def copy_netlist(source, target, top, ports):
    text = Path(source).read_text()
    if ports:
        text = remove_output_ports(text, top, ports)
    Path(target).write_text(text)


def read_used_cells(path):
    """Spare cells that a metal-only ECO uses: group, instance, master and role a line."""
    cells = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != 4 or not re.fullmatch(r"spare_\d+_\w+", fields[1]):
            fail(f"{path}:{number}: not '<group>\\t<instance>\\t<master>\\t<role>': {line.strip()[:80]}")
        cells[fields[1]] = fields[2]
    return cells


def remove_spares(text, used=None):
    # The spare groups are cells of the layout alone, with no function in
    # the RTL: their gates' outputs are open, and their flops feed only a
    # scan input, which scan_en = 0 leaves unread.
    # The flop's output, which the reset clears and the shut gate holds in
    # the functional mode, becomes a constant 0.
    # Cells that an ECO uses stay, and so does the 0 of each tie cell that
    # one of them still reads; the tie cell itself goes.
    used = used or {}
    cell = re.compile(r"^[ \t]*(sg13g2_\w+)\s+\\?(spare_\d+_\w+)\s*\((.*?)\);[ \t]*\n", re.MULTILINE | re.DOTALL)
    kept = {}
    for match in cell.finditer(text):
        if match.group(2) in used:
            kept[match.group(2)] = match.group(1)
    for name, master in sorted(used.items()):
        if kept.get(name) != master:
            fail(f"the netlist holds no {master} {name}, which the list of used cells names")
    read = {net.strip() for match in cell.finditer(text) if match.group(2) in used
            for net in re.findall(r"\.\w+\(\s*([^()]*?)\s*\)", match.group(3))}

    def constant_output(match):
        if match.group(2) in used:
            return match.group(0)
        output = re.search(r"\.Q\(\s*([^()]*?)\s*\)", match.group(3))
        tie = re.search(r"\.L_LO\(\s*([^()]*?)\s*\)", match.group(3))
        clock = re.search(r"\.GCLK\(\s*([^()]*?)\s*\)", match.group(3))
        if clock and clock.group(1) in read:
            fail(f"a used spare cell reads {clock.group(1)}, the clock of {match.group(2)}, which the list leaves out")
        if output:
            return f"  assign {output.group(1)} = 1'b0;\n"
        if tie and tie.group(1) in read:
            return f"  assign {tie.group(1)} = 1'b0;\n"
        return ""
    text, count = cell.subn(constant_output, text)
    return text, count - len(kept)


def read_registers(path, used):
    """Used spare flops and the RTL register bits that the ECO netlist names them after."""
    names = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != 2 or fields[0] not in used:
            fail(f"{path}:{number}: not '<used spare flop>\\t<register bit>': {line.strip()[:80]}")
        names[fields[0]] = fields[1]
    return names


def name_registers(text, names):
    # Each flop and its output net take the names that the synthesized
    # netlist with the ECO's edits gives them, so that the job pairs them.
    for instance, register in sorted(names.items()):
        cell = re.compile(r"^([ \t]*sg13g2_\w+\s+)\\?" + re.escape(instance) + r"(\s*\((.*?)\);)",
                          re.MULTILINE | re.DOTALL)
        found = list(cell.finditer(text))
        if len(found) != 1:
            fail(f"the netlist holds {len(found)} cells {instance}, not one")
        output = re.search(r"\.Q\(\s*(\\\S+|[^()\s]+)\s*\)", found[0].group(3))
        if not output:
            fail(f"{instance} has no output Q in the netlist")
        text = text[:found[0].start()] + found[0].group(1) + f"\\{register}{FLOP_SUFFIX} " + found[0].group(2) + \
            text[found[0].end():]
        net = output.group(1)
        if net.startswith("\\"):
            pattern = re.escape(net) + r"(?=\s)"
        else:
            pattern = r"(?<![\w$\\.])" + re.escape(net) + r"(?![\w$])"
        text = re.sub(pattern, lambda match: f"\\{register} ", text)
    return text


def scan_flops(netlist):
    return len(SCAN_CELL.findall(Path(netlist).read_text()))


# =============================================================================
# Reference
# =============================================================================
def write_reference(args, removed_ports, folder):
    reference = folder / "in" / "ref.v"
    findings = folder / "in" / "ref.findings"
    command = [args.synthesis, "ref", "--top", args.top, "-o", str(reference), "--findings", str(findings),
               "--threads", str(args.threads)]
    for library in args.libraries:
        command += ["--lib", library]
    for port in removed_ports:
        command += ["--remove-port", port]
    command += args.files
    log = folder / "ref.log"
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not reference.is_file() or reference.stat().st_size == 0:
        fail(f"the reference was not written (exit {result.returncode}); see {log}")

    kinds = {}
    for line in findings.read_text().splitlines():
        if line.strip():
            kind, _, place = line.partition(" ")
            kinds.setdefault(kind, []).append(place)
    if "stop" in kinds:
        fail(f"the reference stopped: {kinds['stop'][0]}")
    if "z" in kinds or "latch" in kinds:
        fail(f"the RTL holds z or latches, which this job does not set up; see {findings}")
    return sorted({place for kind in X_KINDS for place in kinds.get(kind, [])})


# =============================================================================
# Job files
# =============================================================================
def hint_keys(hints):
    keys = {}
    lec = hints / "hints.lec"
    if not lec.is_file():
        fail(f"{lec} is missing; synthesis must write hints")
    for line in lec.read_text().splitlines():
        wanted = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)", line)
        if wanted:
            keys[wanted.group(1)] = wanted.group(2)
    return keys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def common_keys(args):
    lines = [
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libraries)}",
        f"clock: {quoted(args.clocks)}",
    ]
    # several clocks: the glitch and crossing guards cannot be met
    if len(args.clocks) > 1:
        lines.append("control_rule: off")
    if args.constants:
        constants = ", ".join(f"{name}: {value}" for name, value in args.constants)
        lines.append(f"constants: {{{constants}}}")
    return lines


def budget_keys(args):
    return [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]


def rtl_job(args, netlist, folder):
    ports = args.scan_ports if scan_flops(netlist) else []
    copy_netlist(netlist, folder / "in" / "net.v", args.top, ports)
    shutil.copytree(args.hints, folder / "in" / "hints")
    x_places = write_reference(args, ports, folder)
    if ports:
        print(f"equiv: scan flops in {netlist}: outputs taken off both designs: {' '.join(ports)}")
    if x_places:
        print(f"equiv: the reference holds x at {len(x_places)} places (golden_x: dont_care): {', '.join(x_places)}")

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        *common_keys(args),
        "mode: replace",
        f"golden_x: {'dont_care' if x_places else 'free'}",
        "coarse_cells: true",
    ]
    lines += [f"{key}: {value}" for key, value in sorted(hint_keys(folder / "in" / "hints").items())]
    lines += ["hints: ['in/hints']", *budget_keys(args)]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


def gates_job(args, golden, netlist, folder, layout=True):
    ports = args.scan_ports if scan_flops(netlist) else []
    copy_netlist(golden, folder / "in" / "golden.v", args.top, ports)
    copy_netlist(netlist, folder / "in" / "net.v", args.top, ports)
    if ports:
        print(f"equiv: scan flops in {netlist}: outputs taken off both netlists: {' '.join(ports)}")
    if not layout:
        write_gates_job(args, folder, ["clock_gates: as_enables"])
        return
    text, spares = remove_spares((folder / "in" / "net.v").read_text(), args.used_cells)
    if spares:
        (folder / "in" / "net.v").write_text(text)
        print(f"equiv: {spares} spare cells taken off {netlist}, {len(args.used_cells)} used ones kept")
    if args.registers:
        text = name_registers((folder / "in" / "net.v").read_text(), args.registers)
        (folder / "in" / "net.v").write_text(text)
        print(f"equiv: {len(args.registers)} used spare flops of {netlist} named after their registers")
    write_gates_job(args, folder, [])


def write_gates_job(args, folder, extra):
    lines = [
        "input_paths: ['in/golden.v', 'in/net.v']",
        *common_keys(args),
        "registers: paired",
        "mode: strict",
        *extra,
        *budget_keys(args),
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


# =============================================================================
# Run and verdict
# =============================================================================
def run_job(args, folder, netlist, expect):
    started = time.monotonic()
    with open(folder / "eqcheck.out", "w") as stream:
        process = subprocess.Popen([args.checker, "--config", "job.yaml"], cwd=folder, stdout=stream,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=args.wall + args.grace)
        except subprocess.TimeoutExpired:
            # the checker runs its search in child processes
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    seconds = time.monotonic() - started

    report = {}
    if (folder / "report.json").is_file():
        try:
            report = json.loads((folder / "report.json").read_text())
        except json.JSONDecodeError:
            pass
    comparison = report.get("comparison", {})
    summary = [
        f"job          {folder / 'job.yaml'}",
        f"netlist      {netlist}",
        f"exit         {'killed after ' + str(args.wall + args.grace) + ' s' if code is None else code}",
        f"verdict      {report.get('verdict', 'none')}",
        f"wall_s       {seconds:.1f}",
        f"compared     {comparison.get('compare_points_compared', 'none')}",
        f"differences  {comparison.get('differences_found', 'none')}",
        f"claim        {report.get('claim', '')}",
    ]
    summary += [f"difference   {json.dumps(item)[:300]}" for item in comparison.get("differences", [])[:8]]
    (folder / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(f"equiv: {line}" for line in summary))

    # Only exit 0 is a proof; exit 2 can hide a real fault.
    if code is None:
        fail(f"the check ran past its budget and was killed; see {folder / 'eqcheck.out'}")
    if expect == "equivalent" and (code != 0 or report.get("verdict") != "EQUIVALENT"):
        fail(f"exit {code} ({EXITS.get(code, 'unknown')}); see {folder / 'eqcheck.out'}")
    if expect == "different" and (code != 1 or not comparison.get("differences_found")):
        fail(f"a difference was expected, but the exit was {code} ({EXITS.get(code, 'unknown')})")
    return seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--kit", required=True, help="the build-time copy of the kit views")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synthesized", help="the synthesized netlist that a layout netlist came from")
    parser.add_argument("--hints", required=True, help="the hints folder of the synthesis run")
    parser.add_argument("--through", help="a netlist that synthesis made from the same RTL, with the hints given; "
                                          "the RTL is proved against it, then it against --synthesized")
    parser.add_argument("--out", required=True, help="run folder; its real path is used")
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1, an input held in both designs")
    parser.add_argument("--scan-port", dest="scan_ports", action="append", default=[],
                        help="an output that scan adds; taken off both designs if the netlist holds scan flops")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600, help="budget_wall_s of each job")
    parser.add_argument("--grace", type=int, default=300, help="seconds past the budget before a job is killed")
    parser.add_argument("--used-cells", dest="used_cells_path",
                        help="spare cells that a metal-only ECO uses, kept in the layout netlist")
    parser.add_argument("--registers", dest="registers_path",
                        help="used spare flops and the register bits that the synthesized netlist names them after")
    parser.add_argument("--layout-only", action="store_true",
                        help="only the second job, the synthesized netlist against the layout's")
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

    args.used_cells = {}
    if args.used_cells_path:
        if not Path(args.used_cells_path).is_file():
            fail(f"{args.used_cells_path} is missing")
        args.used_cells = read_used_cells(args.used_cells_path)

    args.registers = {}
    if args.registers_path:
        if not Path(args.registers_path).is_file():
            fail(f"{args.registers_path} is missing")
        args.registers = read_registers(args.registers_path, args.used_cells)

    design = json.loads(Path(args.design).read_text())
    args.top = design["top"]
    args.files = design["files"]
    args.clocks = [clock["port"] for clock in design["clocks"]]
    args.hints = Path(args.hints)
    library_dir = Path(os.path.realpath(Path(args.kit) / "lib"))
    args.libraries = [str(library_dir / STDCELL_LIBRARY)]
    args.libraries += [str(library_dir / f"{macro}_{LIBRARY_CORNER}.lib") for macro in design.get("macros", [])]

    for path in args.libraries + [args.netlist] + [path for path in (args.synthesized, args.through) if path]:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            fail(f"{path} is missing or empty")
    if not args.hints.is_dir():
        fail(f"hints folder {args.hints} is missing")

    # A layout netlist is proved in two jobs: the RTL against the synthesized
    # netlist, then that netlist against the layout's register by register.
    # A single job from the RTL to a scan-stitched layout gave no answer.
    out = Path(args.out)
    layout = args.synthesized and os.path.realpath(args.synthesized) != os.path.realpath(args.netlist)
    if args.layout_only and not layout:
        fail("--layout-only needs --synthesized, another netlist than --netlist")
    if args.through and not (layout and not args.layout_only):
        fail("--through needs --synthesized, another netlist than --netlist, and both jobs")
    if layout:
        seconds = 0
        if args.through:
            # An ECO's edited netlist matches no synthesis hints, and the
            # job from the RTL to it gave no answer; a fresh synthesis of
            # the same RTL, proved with its own hints, stands between.
            first = fresh_folder(out / "rtl")
            rtl_job(args, args.through, first)
            seconds += run_job(args, first, args.through, "equivalent")
            middle = fresh_folder(out / "netlists")
            gates_job(args, args.through, args.synthesized, middle, layout=False)
            seconds += run_job(args, middle, args.synthesized, "equivalent")
        elif not args.layout_only:
            first = fresh_folder(out / "rtl")
            rtl_job(args, args.synthesized, first)
            seconds += run_job(args, first, args.synthesized, "equivalent")
        second = fresh_folder(out / "gates")
        gates_job(args, args.synthesized, args.netlist, second)
        seconds += run_job(args, second, args.netlist, args.expect)
    else:
        folder = fresh_folder(out / "rtl")
        rtl_job(args, args.netlist, folder)
        seconds = run_job(args, folder, args.netlist, args.expect)

    reference = f"the synthesized netlist {args.synthesized}" if args.layout_only else "the RTL"
    outcome = f"is equivalent to {reference}" if args.expect == "equivalent" else \
        f"differs from {reference}, as expected"
    print(f"equiv: PASS: {args.netlist} {outcome} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
