#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# standalone_sdc.py : mode SDC with port delays as numbers
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

HELPER = "/opt/signoff/sdc.tcl"

# Conditions of the committed SDC, as they stand on a routed block at
# sign-off: clocks propagated, test pins held by the mode.
CONDITIONS = {
    "[info exists ::clock_tree_built] && $::clock_tree_built": True,
    "![info exists ::sdc_free_test_pins] || !$::sdc_free_test_pins": True,
}

ENV_EXISTS = re.compile(r"^\[info exists ::env\((\w+)\)\]$")
ENV_SET = re.compile(r"^\s*set\s+(\w+)\s+\$::env\((\w+)\)\s*$")
PLAIN_SET = re.compile(r"^(\s*)set\s+(\w+)\s+(\S+)\s*$")
SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
REFERENCE = re.compile(r"^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+([0-9.]+)\s+(.*)$")
IF_OPEN = re.compile(r"^(\s*)if\s+\{(.*)\}\s+\{\s*$")


class SdcError(Exception):
    pass


def is_banner(lines):
    return len(lines) >= 3 and lines[0].startswith("# ---") and " : " in lines[1] and lines[2].startswith("# ---")


def expand(path, root, arrivals, references, environment, depth=0):
    if depth > 4:
        raise SdcError(f"{path}: sources nest too deep")
    if not path.exists():
        raise SdcError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if is_banner(lines):
        lines = lines[3:]
    out = []
    skip = []
    assigned = {}
    for number, line in enumerate(lines, 1):
        where = f"{path.relative_to(root) if path.is_relative_to(root) else path}:{number}"
        stripped = line.strip()

        # block of a known condition: keep the body one level out
        match = IF_OPEN.match(line)
        if match:
            condition = match.group(2).strip()
            variable = ENV_EXISTS.match(condition)
            if variable:
                if variable.group(1) not in environment:
                    raise SdcError(f"{where}: the SDC reads ::env({variable.group(1)}), which --env must give")
                keep = True
            elif condition in CONDITIONS:
                keep = CONDITIONS[condition]
            else:
                raise SdcError(f"{where}: unknown condition '{condition}'")
            # the comment above a condition explains it, and goes with it
            while out and out[-1].lstrip().startswith("#") and not out[-1].lstrip().startswith("# ="):
                out.pop()
            skip.append(keep)
            continue
        if stripped == "}" and skip:
            skip.pop()
            continue
        if stripped.startswith("} else") or stripped.startswith("}else"):
            raise SdcError(f"{where}: an else branch is not handled")
        if skip and not skip[-1]:
            continue
        if skip:
            line = line[2:] if line.startswith("  ") else line

        # A value taken from the environment replaces the default set above it,
        # so that the file holds the one value of its grade.
        match = ENV_SET.match(line)
        if match:
            variable, name = match.groups()
            if variable not in assigned:
                raise SdcError(f"{where}: ${variable} takes ::env({name}) without a default above")
            index = assigned[variable]
            indent = PLAIN_SET.match(out[index]).group(1)
            out[index] = f"{indent}set {variable} {environment[name]}"
            first = index
            while first > 0 and out[first - 1].lstrip().startswith("#") and not out[first - 1].lstrip().startswith("# ="):
                first -= 1
            out[first:index] = [f"{indent}# {variable} of this file's grade, given as {name}"]
            assigned = {key: value - (index - first) + 1 if value >= index else value for key, value in assigned.items()}
            continue
        if "::env(" in line:
            raise SdcError(f"{where}: the environment is used in a way this script does not rewrite")

        match = PLAIN_SET.match(line)
        if match and not skip:
            assigned[match.group(2)] = len(out)

        match = SOURCE.match(line)
        if match:
            target = match.group(1)
            if target == HELPER:
                continue
            included = (root / target).resolve()
            out.append(f"# {'-' * 77}")
            out.append(f"# from {target}")
            out.append(f"# {'-' * 77}")
            out.extend(expand(included, root, arrivals, references, environment, depth + 1))
            out.append(f"# {'-' * 77}")
            out.append(f"# end of {target}")
            out.append(f"# {'-' * 77}")
            continue

        match = REFERENCE.match(line)
        if match:
            indent, variable, clock = match.groups()
            if clock not in arrivals:
                raise SdcError(f"{where}: no mean arrival of {clock} was measured")
            references[variable] = clock
            out.append(f"{indent}# {clock} reaches its registers {arrivals[clock]:.4f} ns after its pin (mean arrival),")
            out.append(f"{indent}# which the port delays of {clock} below count in.")
            continue

        match = DELAY.match(line)
        if match:
            indent, command, variable, side, value, rest = match.groups()
            if variable not in references:
                raise SdcError(f"{where}: ${variable} is not a clock arrival")
            clock = references[variable]
            shift = arrivals[clock] if command == "set_input_delay" else -arrivals[clock]
            out.append(f"{indent}{command} -clock {clock} -{side} {float(value) + shift:.4f} {rest}")
            continue

        for variable in references:
            if f"${variable}" in line:
                raise SdcError(f"{where}: ${variable} is used in a way this script does not rewrite")
        if "at_mean_arrival" in line or "mean_clock_arrival" in line or HELPER in line:
            raise SdcError(f"{where}: the sign-off helper is used in a way this script does not rewrite")
        out.append(line)
    if skip:
        raise SdcError(f"{path}: a condition block is not closed")
    return out


def read_arrivals(path):
    arrivals = {}
    header = ""
    for line in Path(path).read_text().splitlines():
        if line.startswith("# "):
            header = header or line[2:]
        fields = line.split("\t")
        if fields[0] == "arrival":
            if len(fields) != 3:
                raise SdcError(f"{path}: cannot read '{line}'")
            arrivals[fields[1]] = float(fields[2])
    if not arrivals:
        raise SdcError(f"{path} gives no clock arrival")
    return arrivals, header


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="committed SDC of the mode")
    parser.add_argument("--arrivals", required=True, help="port_timing.tcl table of the mode and corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--grade", help="speed grade, for the title")
    parser.add_argument("--env", action="append", default=[], metavar="NAME=VALUE",
                        help="a variable that the SDC reads from the environment")
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = Path(args.root).resolve()
    try:
        environment = {}
        for setting in args.env:
            name, equals, value = setting.partition("=")
            if not equals or not re.fullmatch(r"\w+", name) or not re.fullmatch(r"[0-9.]+", value):
                raise SdcError(f"--env {setting} is not NAME=NUMBER")
            environment[name] = value
        arrivals, header = read_arrivals(args.arrivals)
        body = expand((root / args.sdc).resolve(), root, arrivals, {}, environment)
    except SdcError as error:
        print(f"FAIL: {error}")
        return 1

    name = Path(args.out).name
    grade = f", {args.grade} grade" if args.grade else ""
    lines = [
        f"# {'-' * 77}",
        f"# {name} : {Path(args.sdc).stem.split('_')[-1]} mode at {args.corner}{grade}, stand-alone",
        f"# {'-' * 77}",
        f"# Written by scripts/views/standalone_sdc.py from {args.sdc}",
        "# and the mean clock arrivals that the final layout gave in this session:",
        f"#   {header}",
        "# Each port delay is the specification's budget shifted by the mean arrival",
        "# of its clock at the registers, which each interface section states.",
        "",
    ]
    while body and not body[0].strip():
        body.pop(0)
    Path(args.out).write_text("\n".join(lines + body) + "\n")
    print(f"standalone_sdc: {args.out}, " + ", ".join(f"{clock} {value:.4f} ns" for clock, value in arrivals.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
