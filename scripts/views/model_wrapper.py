#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# model_wrapper.py : top with one instance of the timing model
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*)\s*;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the block's netlist, for its ports")
    parser.add_argument("--module", default="sacile_t2p")
    parser.add_argument("--top", default="sacile_t2p_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the module header runs to its ");", then the port declarations follow
    ports, state = [], "before"
    with open(args.netlist) as netlist:
        for line in netlist:
            if state == "before" and line.startswith(f"module {args.module} "):
                state = "header"
            if state == "header":
                state = "declarations" if line.rstrip().endswith(");") else state
                continue
            if state == "declarations":
                match = DECLARATION.match(line)
                if not match:
                    break
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not ports:
        print(f"FAIL: no port of {args.module} in {args.netlist}")
        return 1

    lines = [f"// {Path(args.out).name} : {args.top}, one {args.module} model, written by scripts/views/model_wrapper.py",
             f"module {args.top} ({', '.join(name for _, _, name in ports)});"]
    lines += [f" {direction} {f'{width} ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += [f" {args.module} u_block (\n{connections});", "endmodule"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"model_wrapper: {args.out}, {len(ports)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
