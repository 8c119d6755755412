#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_ports.py : Liberty model against the block's full timing
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import sys
from pathlib import Path

# The resets come first, so that m_axi_aresetn is not taken for AXI.
INTERFACES = {
    "reset": ["core_rst_n", "m_axi_aresetn", "presetn"],
    "AXI": ["m_axi_*"],
    "descriptor": ["desc_*"],
    "APB": ["apb_*"],
    "scan": ["scan_in*", "scan_out*"],
}


class TableError(Exception):
    pass


def read_table(path):
    if not Path(path).exists():
        raise TableError(f"{path} is missing")
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#") or line.startswith("arrival\t"):
            continue
        fields = line.split("\t")
        if fields[0] != "port" or len(fields) != 7 or fields[2] not in ("input", "output"):
            raise TableError(f"{path}:{number}: cannot read '{line}'")
        values = []
        for field in fields[3:5]:
            if field == "none":
                values.append(None)
            else:
                try:
                    values.append(float(field))
                except ValueError:
                    raise TableError(f"{path}:{number}: '{field}' is no slack")
        ports[fields[1]] = (fields[2], values[0], values[1])
    if not ports:
        raise TableError(f"{path} holds no port")
    return ports


def interface(port):
    for name, patterns in INTERFACES.items():
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="port table of the block's full timing")
    parser.add_argument("--model", required=True, help="port table of the model in its wrapper")
    parser.add_argument("--tolerance", type=float, required=True, help="largest slack difference in ns")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    try:
        block = read_table(args.block)
        model = read_table(args.model)
    except TableError as error:
        print(f"FAIL: {error}")
        return 1

    failures, compared, worst = [], {}, {}
    for port in sorted(set(block) | set(model)):
        if port not in block or port not in model:
            failures.append(f"{port} is in only one of the two tables")
            continue
        if block[port][0] != model[port][0]:
            failures.append(f"{port} is an {block[port][0]} of the block and an {model[port][0]} of the model")
            continue
        group = interface(port)
        for side, index in (("setup", 1), ("hold", 2)):
            full, abstract = block[port][index], model[port][index]
            if (full is None) != (abstract is None):
                failures.append(f"{port} {side}: timed in {'the model' if full is None else 'the block'} only")
                continue
            if full is None:
                continue
            difference = abstract - full
            compared[group] = compared.get(group, 0) + 1
            if abs(difference) > abs(worst.get((group, side), (0.0, ""))[0]):
                worst[(group, side)] = (difference, port)
            if abs(difference) > args.tolerance:
                failures.append(f"{port} {side}: model {abstract:+.4f} ns, block {full:+.4f} ns, "
                                f"differ by {difference:+.4f} ns (at most {args.tolerance})")
    for group in INTERFACES:
        if not compared.get(group):
            failures.append(f"no {group} port is timed in both tables")

    print(f"{'interface':<12} {'checks':>6}  {'worst setup (ns)':>17} {'port':<16}  {'worst hold (ns)':>16} {'port':<16}")
    for group in list(INTERFACES) + ["other"]:
        if group not in compared:
            continue
        setup = worst.get((group, "setup"), (0.0, "-"))
        hold = worst.get((group, "hold"), (0.0, "-"))
        print(f"{group:<12} {compared[group]:>6}  {setup[0]:>+17.4f} {setup[1]:<16}  {hold[0]:>+16.4f} {hold[1]:<16}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"liberty check {args.corner}: FAIL, {len(failures)} misses")
        return 1
    print(f"liberty check {args.corner}: PASS, {sum(compared.values())} slacks within {args.tolerance} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
