// -----------------------------------------------------------------------------
// xcheck_unreset.sv : top whose descriptor valid has no reset
// -----------------------------------------------------------------------------
module sacile_t2p (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         m_axi_aresetn,
  input  logic         pclk,
  input  logic         presetn,
  output logic [3:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [63:0]  m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [95:0]  desc_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // descriptor valid held in a register without reset
  logic valid_q;

  always_ff @(posedge core_clk) begin
    valid_q <= valid_q ^ m_axi_rvalid;
  end

  // APB answers every access with the ID at once
  logic ready_q;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= apb_psel & apb_penable & ~ready_q;
    end
  end

  assign desc_valid    = valid_q;
  assign desc_data     = '0;
  assign m_axi_arvalid = 1'b0;
  assign m_axi_rready  = 1'b1;
  assign m_axi_arid    = '0;
  assign m_axi_araddr  = '0;
  assign m_axi_arlen   = '0;
  assign m_axi_arsize  = '0;
  assign m_axi_arburst = '0;
  assign m_axi_arlock  = 1'b0;
  assign m_axi_arcache = '0;
  assign m_axi_arprot  = '0;
  assign apb_pready    = ready_q;
  assign apb_pslverr   = 1'b0;
  assign apb_prdata    = 32'h5432_0001;
  assign apb_irq       = 1'b0;
  assign scan_out      = '0;

endmodule
