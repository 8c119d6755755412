// -----------------------------------------------------------------------------
// scan_shift_tb.sv : pattern shift through every scan chain
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam time HALF = 20ns;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int SHIFTS = longest() + MARGIN;

  // ===========================================================================
  // Design in shift mode
  // ===========================================================================
  logic        core_clk      = 1'b0;
  logic        pclk          = 1'b0;
  logic        core_rst_n    = 1'b1;
  logic        m_axi_aresetn = 1'b1;
  logic        presetn       = 1'b1;
  logic        scan_en       = 1'b1;
  logic        test_mode     = 1'b1;
  logic [15:0] scan_in       = '0;
  wire  [15:0] scan_out;

  wire [3:0]  m_axi_arid;
  wire [31:0] m_axi_araddr;
  wire [7:0]  m_axi_arlen;
  wire [2:0]  m_axi_arsize;
  wire [1:0]  m_axi_arburst;
  wire        m_axi_arlock;
  wire [3:0]  m_axi_arcache;
  wire [2:0]  m_axi_arprot;
  wire        m_axi_arvalid;
  wire        m_axi_rready;
  wire        desc_valid;
  wire [95:0] desc_data;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        apb_irq;

  sacile_t2p dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .m_axi_aresetn (m_axi_aresetn),
    .pclk          (pclk),
    .presetn       (presetn),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arlock  (m_axi_arlock),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_rid     (4'd0),
    .m_axi_rdata   (64'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .desc_valid    (desc_valid),
    .desc_ready    (1'b0),
    .desc_data     (desc_data),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_pstrb     (4'd0),
    .apb_pprot     (3'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Shift and compare
  // ===========================================================================
  // Every flop starts unknown and the resets stay high, so a chain's output
  // must stay X for exactly its length and then repeat the input pattern.
  bit [31:0] state [CHAINS];
  bit        sent [CHAINS][$];
  int        first_known [CHAINS];
  int        compared [CHAINS];
  int        errors [CHAINS];
  int        total_errors = 0;

  initial begin
    foreach (state[chain]) begin
      state[chain]       = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      first_known[chain] = -1;
    end

    for (int shift = 0; shift < SHIFTS; shift++) begin
      // after `shift` rising edges
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        seen = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(seen)) begin
          first_known[chain] = shift;
        end
        if (shift >= LENGTH[chain]) begin
          compared[chain]++;
          if (seen !== (sent[chain][shift - LENGTH[chain]] ^ INVERTED[chain])) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("shift error: chain %0d after %0d shifts: out %b, sent %b", chain, shift, seen,
                       sent[chain][shift - LENGTH[chain]] ^ INVERTED[chain]);
            end
          end
        end

        // next bit, xorshift
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end

      #(HALF / 2);
      core_clk = 1'b1;
      pclk     = 1'b1;
      #HALF;
      core_clk = 1'b0;
      pclk     = 1'b0;
      #(HALF / 2);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("shift chain %0d: length %0d, first known bit after %0d cycles, %0d bits compared, %0d errors",
               chain, LENGTH[chain], first_known[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || first_known[chain] != LENGTH[chain]) begin
        total_errors++;
      end
    end
    if (total_errors != 0) begin
      $error("scan shift testbench: FAIL on %0d chains", total_errors);
    end else begin
      $display("scan shift testbench: PASS");
    end
    $finish;
  end

endmodule
