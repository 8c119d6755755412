#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gates_without_reset.py : RTL copy whose gates ignore the reset
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

WRAPPER = "rtl/t2p_clock_gate.sv"
RESET_TERM = re.compile(r"(assign\s+gate_en\s*=\s*en)\s*\|\s*~\s*rst_n\s*;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="root of the RTL copy whose gate wrapper is changed in place")
    args = parser.parse_args()

    wrapper = Path(args.copy) / WRAPPER
    text = wrapper.read_text()
    if "~rst_n" not in text:
        print(f"gates_without_reset: {wrapper} holds no reset term, left as it is")
        return 0

    # The enable has to be exactly en | ~rst_n, so that taking the term out
    # leaves the load condition alone.
    if len(RESET_TERM.findall(text)) != 1 or text.count("~rst_n") != 1:
        print(f"FAIL: {wrapper} does not open its gate by 'assign gate_en = en | ~rst_n;' alone")
        return 1
    wrapper.write_text(RESET_TERM.sub(r"\1;", text))
    print(f"gates_without_reset: the reset term taken out of {wrapper}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
