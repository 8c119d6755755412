#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_arcs.py : block's reset bounds into the Liberty model
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


class ArcError(Exception):
    pass


def closing_brace(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ArcError("a group is not closed")


TEMPLATE = "reset_bound"


def read_bounds(path):
    if not Path(path).exists():
        raise ArcError(f"{path} is missing")
    bounds = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in ("rise", "fall"):
            raise ArcError(f"{path}: cannot read '{line}'")
        try:
            row = (float(fields[2]), float(fields[3]), fields[4])
        except ValueError:
            raise ArcError(f"{path}: cannot read '{line}'")
        bounds.setdefault(fields[0], {}).setdefault(fields[1], []).append(row)
    if not bounds:
        raise ArcError(f"{path} holds no reset pin")
    slews = None
    for port, edges in bounds.items():
        for edge, rows in edges.items():
            if slews is None:
                slews = [row[0] for row in rows]
            if [row[0] for row in rows] != slews or sorted(slews) != slews or len(set(slews)) != len(slews):
                raise ArcError(f"{path}: {port} {edge} is not given at the same rising slews as the other pins")
    return bounds, slews


def add_template(text, slews):
    match = re.search(r"\n([ \t]*)cell\s*\(", text)
    if not match:
        raise ArcError("the model has no cell")
    indent = match.group(1)
    index = ",".join(f"{slew:g}" for slew in slews)
    template = (f"\n{indent}lu_table_template({TEMPLATE}) {{\n{indent}  variable_1 : constrained_pin_transition;\n"
                f'{indent}  index_1("{index}");\n{indent}}}')
    return text[:match.start()] + template + text[match.start():]


# The setup groups of the pin keep their related pin and type, and take the
# bound for each edge of the reset pin, by its input slew.
def rewrite_pin(text, port, edges):
    match = re.search(r'\n([ \t]*)pin\("' + re.escape(port) + r'"\)\s*\{', text)
    if not match:
        raise ArcError(f"the model has no pin {port}")
    start = match.end() - 1
    end = closing_brace(text, start)
    body = text[start:end]
    rewritten, position = [], 0
    for group in re.finditer(r"\n([ \t]*)timing\(\)\s*\{", body):
        if group.start() < position:
            continue
        close = closing_brace(body, group.end() - 1)
        block = body[group.start():close + 1]
        position = close + 1
        if not re.search(r"timing_type\s*:\s*setup_(rising|falling)\s*;", block):
            continue
        indent = group.group(1)
        keep = [line for line in block.splitlines()[2:-1]
                if re.match(r"\s*(related_pin|timing_type|sdf_cond|when)\s*:", line)]
        lines = ["", f"{indent}timing() {{"] + keep
        for edge in ("rise", "fall"):
            if edge in edges:
                values = ",".join(f"{row[1]:.5f}" for row in edges[edge])
                lines += [f"{indent}  {edge}_constraint({TEMPLATE}) {{",
                          f'{indent}    values("{values}");',
                          f"{indent}  }}"]
        lines.append(f"{indent}}}")
        rewritten.append((group.start(), close + 1, "\n".join(lines)))
    if not rewritten:
        raise ArcError(f"pin {port} has no setup group in the model")
    for first, last, replacement in reversed(rewritten):
        body = body[:first] + replacement + body[last:]
    return text[:start] + body + text[end:], len(rewritten)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="model to rewrite in place")
    parser.add_argument("--bounds", required=True, help="reset pin, edge, input slew, bound in ns and far end")
    args = parser.parse_args()

    try:
        bounds, slews = read_bounds(args.bounds)
        text = add_template(Path(args.liberty).read_text(), slews)
        report = []
        for port, edges in sorted(bounds.items()):
            text, count = rewrite_pin(text, port, edges)
            figures = ", ".join(f"{edge} {edges[edge][0][1]:.4f} to {edges[edge][-1][1]:.4f} ns, to {edges[edge][0][2]}"
                                for edge in ("rise", "fall") if edge in edges)
            report.append(f"reset_arcs: {port}: {figures} ({count} setup groups)")
    except ArcError as error:
        print(f"FAIL: {error}")
        return 1
    Path(args.liberty).write_text(text)
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
