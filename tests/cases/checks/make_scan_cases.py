#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_scan_cases.py : small stitched netlists for the scan shift check
# -----------------------------------------------------------------------------
# Run as: python make_scan_cases.py OUT_DIR

import sys
from pathlib import Path

CORE_LENGTH = 4
APB_LENGTH = 3

PORTS = """\
  input core_clk, core_rst_n, m_axi_aresetn, pclk, presetn;
  output [3:0] m_axi_arid;
  output [31:0] m_axi_araddr;
  output [7:0] m_axi_arlen;
  output [2:0] m_axi_arsize;
  output [1:0] m_axi_arburst;
  output m_axi_arlock;
  output [3:0] m_axi_arcache;
  output [2:0] m_axi_arprot;
  output m_axi_arvalid;
  input m_axi_arready;
  input [3:0] m_axi_rid;
  input [63:0] m_axi_rdata;
  input [1:0] m_axi_rresp;
  input m_axi_rlast, m_axi_rvalid;
  output m_axi_rready, desc_valid;
  input desc_ready;
  output [95:0] desc_data;
  input apb_psel, apb_penable, apb_pwrite;
  input [11:0] apb_paddr;
  input [31:0] apb_pwdata;
  input [3:0] apb_pstrb;
  input [2:0] apb_pprot;
  output [31:0] apb_prdata;
  output apb_pready, apb_pslverr, apb_irq;
  input scan_en, test_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;
"""
PORT_NAMES = ("core_clk, core_rst_n, m_axi_aresetn, pclk, presetn, m_axi_arid, m_axi_araddr, m_axi_arlen, "
              "m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache, m_axi_arprot, m_axi_arvalid, "
              "m_axi_arready, m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast, m_axi_rvalid, m_axi_rready, "
              "desc_valid, desc_ready, desc_data, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, "
              "apb_pstrb, apb_pprot, apb_prdata, apb_pready, apb_pslverr, apb_irq, scan_en, test_mode, scan_in, "
              "scan_out")
OUTPUTS = {"m_axi_arid": 4, "m_axi_araddr": 32, "m_axi_arlen": 8, "m_axi_arsize": 3, "m_axi_arburst": 2,
           "m_axi_arlock": 1, "m_axi_arcache": 4, "m_axi_arprot": 3, "m_axi_arvalid": 1, "m_axi_rready": 1,
           "desc_valid": 1, "desc_data": 96, "apb_prdata": 32, "apb_pready": 1, "apb_pslverr": 1, "apb_irq": 1}


def netlist(title, fault=None):
    rule = "// " + "-" * 77
    lines = [rule, f"// {title}", rule, f"module sacile_t2p ({PORT_NAMES});", PORTS,
             "  wire tie_low, gated_clk;",
             "  sg13g2_tielo tie (.L_LO(tie_low));",
             "  sg13g2_slgcp_1 clock_gate (.GCLK(gated_clk), .GATE(tie_low), .CLK(core_clk), .SCE(scan_en));"]
    for name, width in OUTPUTS.items():
        for bit in range(width):
            target = f"{name}[{bit}]" if width > 1 else name
            lines.append(f"  assign {target} = tie_low;")
    for chain in range(16):
        length = APB_LENGTH if chain == 15 else CORE_LENGTH
        previous = f"scan_in[{chain}]"
        for index in range(length):
            name = f"chain_{chain}_{index}"
            clock = "pclk" if chain == 15 else ("gated_clk" if chain == 2 and index % 2 else "core_clk")
            scan_data = previous
            enable = "scan_en"
            if fault == "fork" and chain == 4 and index == 2:
                scan_data = f"chain_{chain}_0_q"
            if fault == "enable" and chain == 7 and index == 1:
                enable = "tie_low"
            lines.append(f"  wire {name}_q;")
            lines.append(f"  sg13g2_sdfrbpq_1 {name} (.Q({name}_q), .CLK({clock}), .D(tie_low), "
                         f".RESET_B(core_rst_n), .SCD({scan_data}), .SCE({enable}));")
            previous = f"{name}_q"
            # an inverter pair inside chain 9
            if chain == 9 and index == 1:
                lines.append(f"  wire {name}_n, {name}_p;")
                lines.append(f"  sg13g2_inv_1 {name}_inv_a (.A({name}_q), .Y({name}_n));")
                lines.append(f"  sg13g2_inv_1 {name}_inv_b (.A({name}_n), .Y({name}_p));")
                previous = f"{name}_p"
        lines.append(f"  sg13g2_buf_1 scan_out_buffer_{chain} (.A({previous}), .X(scan_out[{chain}]));")
    lines += ["endmodule", ""]
    return "\n".join(lines)


out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
(out / "scan_good.v").write_text(netlist("scan_good.v : sixteen stitched chains (from make_scan_cases.py)"))
(out / "scan_fork.v").write_text(netlist("scan_fork.v : chain 4 forks (from make_scan_cases.py)", "fork"))
(out / "scan_enable.v").write_text(netlist("scan_enable.v : chain 7 flop off scan_en (from make_scan_cases.py)",
                                           "enable"))
print(f"make_scan_cases: wrote scan_good.v, scan_fork.v and scan_enable.v in {out}")
