#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gate_address_bank.py : RTL copy with the index address bank gated
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

UNIT = "rtl/t2p_index_table.sv"
WRAPPER = "rtl/t2p_clock_gate.sv"

# The load enable of each bank as it stands, and a gate that opens a cycle
# late because it takes the registered copy of the bank's hits.
ENABLES = {
    "load": "write_hit[b] | read_hit[b]",
    "late": "bank_en_q[b]",
}

RESET_LINE = "      bank_addr_q    <= '0;\n"

LOAD_LINES = """\
        if (write_hit[b]) begin
          bank_addr_q[b] <= idx_waddr[8:0];
        end else if (read_hit[b]) begin
          bank_addr_q[b] <= idx_raddr[8:0];
        end
"""

ANCHOR = """\
  // ===========================================================================
  // Banks
  // ===========================================================================
"""

# Each bank loads on every edge of its own gated clock, without the
# multiplexer that held it, as the gated banks of the release do.
GATED_BANKS = """\
  // ===========================================================================
  // Address banks
  // ===========================================================================
  logic [3:0] bank_addr_load;
  logic [3:0] bank_addr_clk;

  for (genvar b = 0; b < 4; b++) begin : g_addr
    assign bank_addr_load[b] = {enable};

    t2p_clock_gate u_gate (
      .clk     (clk),{reset}
      .en      (bank_addr_load[b]),
      .test_en (1'b0),
      .gclk    (bank_addr_clk[b])
    );

    always_ff @(posedge bank_addr_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        bank_addr_q[b] <= '0;
      end else begin
        bank_addr_q[b] <= write_hit[b] ? idx_waddr[8:0] : idx_raddr[8:0];
      end
    end
  end

"""


# the same banks where the RTL already gates them
GATED_LOAD = "    assign bank_addr_q_load = write_hit[b] | read_hit[b];\n"


def take(text, part, unit):
    if text.count(part) != 1:
        print(f"FAIL: {unit} does not hold exactly one {part.strip().splitlines()[0]!r}; "
              "this case must be rewritten for the RTL")
        sys.exit(1)
    return text.replace(part, "", 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--enable", choices=sorted(ENABLES), required=True)
    parser.add_argument("source", help="repository root whose RTL is read")
    parser.add_argument("copy", help="root of the RTL copy to change")
    args = parser.parse_args()

    source = Path(args.source) / UNIT
    text = source.read_text()
    enable = ENABLES[args.enable]
    if text.count(GATED_LOAD) == 1:
        text = text.replace(GATED_LOAD, GATED_LOAD.replace(ENABLES["load"], enable))
        where = "g_addr[b].u_bank_addr_q_gate of the RTL"
    else:
        text = take(text, RESET_LINE, source)
        text = take(text, LOAD_LINES, source)
        if text.count(ANCHOR) != 1:
            print(f"FAIL: {source} has no single bank section; this case must be rewritten for the RTL")
            return 1
        wrapper = (Path(args.source) / WRAPPER).read_text()
        reset = "\n      .rst_n   (rst_n)," if re.search(r"input\s+logic\s+rst_n\b", wrapper) else ""
        text = text.replace(ANCHOR, GATED_BANKS.format(enable=enable, reset=reset) + ANCHOR, 1)
        where = "a new g_addr[b].u_gate"

    target = Path(args.copy) / UNIT
    target.write_text(text)
    print(f"gate_address_bank: u_index_table.bank_addr_q[b] behind {where}, enable {enable}, in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
