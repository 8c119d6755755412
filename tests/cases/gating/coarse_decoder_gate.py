#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# coarse_decoder_gate.py : RTL copy with each record store coarsely gated
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

UNIT = "rtl/t2p_header_decoder.sv"

# The faulty enable closes as soon as the decoder holds no precinct, which
# is the cycle after its last layer is handed over with the store still
# full. The open enable keeps the same cells and never closes.
ENABLES = {
    "precinct": "prec_cur_valid_q | prec_nxt_valid_q",
    "open": "1'b1",
}

STORE_CLOCK = """\
  t2p_hd_record_store u_records (
    .clk        (clk),
"""

ANCHOR = """\
  // ===========================================================================
  // Records
  // ===========================================================================
"""

COARSE_GATE = """\
  // ===========================================================================
  // Coarse gate of the record store
  // ===========================================================================
  logic records_en;
  logic records_clk;

  assign records_en = {enable};

  t2p_clock_gate u_records_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (records_en),
    .test_en (1'b0),
    .gclk    (records_clk)
  );

"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--enable", choices=sorted(ENABLES), required=True)
    parser.add_argument("source", help="repository root whose RTL is read")
    parser.add_argument("copy", help="root of the RTL copy to change")
    args = parser.parse_args()

    source = Path(args.source) / UNIT
    text = source.read_text()
    for part in (STORE_CLOCK, ANCHOR):
        if text.count(part) != 1:
            print(f"FAIL: {source} does not hold exactly one {part.splitlines()[0].strip()!r}; "
                  "this case must be rewritten for the RTL")
            return 1
    for name in ("prec_cur_valid_q", "prec_nxt_valid_q"):
        if len(re.findall(rf"^\s*logic\s+{name};", text, re.MULTILINE)) != 1:
            print(f"FAIL: {source} declares no single register {name}; this case must be rewritten for the RTL")
            return 1

    enable = ENABLES[args.enable]
    text = text.replace(STORE_CLOCK, STORE_CLOCK.replace("(clk)", "(records_clk)"), 1)
    text = text.replace(ANCHOR, COARSE_GATE.format(enable=enable) + ANCHOR, 1)

    target = Path(args.copy) / UNIT
    target.write_text(text)
    print(f"coarse_decoder_gate: u_records of every decoder behind u_records_gate, enable {enable}, in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
