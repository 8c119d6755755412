// -----------------------------------------------------------------------------
// xcheck_tb.sv : control outputs known after reset, from X
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_NS        = 7.8125;
  localparam real PCLK_NS        = 20.0;
  localparam real PCLK_PHASE_NS  = 3.3;
  localparam int  IDLE_CYCLES    = 400;
  localparam int  AFTER_CYCLES   = 200;
  localparam logic [31:0] ID_VALUE = 32'h5432_0001;

  // ===========================================================================
  // Clocks and pins
  // ===========================================================================
  logic        core_clk      = 1'b0;
  logic        pclk          = 1'b0;
  logic        core_rst_n    = 1'b1;
  logic        m_axi_aresetn = 1'b1;
  logic        presetn       = 1'b1;
  logic        apb_psel      = 1'b0;
  logic        apb_penable   = 1'b0;
  logic        apb_pwrite    = 1'b0;
  logic [11:0] apb_paddr     = '0;
  logic [31:0] apb_pwdata    = '0;
  logic [3:0]  apb_pstrb     = '0;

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
  wire [15:0] scan_out;

  initial begin
    forever #(CORE_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // functional mode, AXI and descriptor ports idle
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
    .desc_ready    (1'b1),
    .desc_data     (desc_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (3'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Watch
  // ===========================================================================
  localparam int OUTPUTS = 22;
  wire [OUTPUTS-1:0] watched = {scan_out, apb_irq, apb_pslverr, apb_pready, desc_valid, m_axi_rready, m_axi_arvalid};

  function automatic string output_name(int index);
    string names [6] = '{"m_axi_arvalid", "m_axi_rready", "desc_valid", "apb_pready", "apb_pslverr", "apb_irq"};
    if (index < 6) begin
      return names[index];
    end
    return $sformatf("scan_out[%0d]", index - 6);
  endfunction

  bit  checking = 1'b0;
  int  unknown_samples [OUTPUTS];
  real first_known [OUTPUTS];
  int  failures = 0;

  initial begin
    foreach (first_known[index]) begin
      first_known[index] = -1.0;
    end
  end

  task automatic sample(string clock);
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(watched[index])) begin
        if (checking) begin
          unknown_samples[index]++;
          if (unknown_samples[index] <= 3) begin
            $display("xcheck error: %s is %b at %0.3f ns (%s edge)", output_name(index), watched[index],
                     $realtime, clock);
          end
        end
      end else if (first_known[index] < 0.0) begin
        first_known[index] = $realtime;
      end
    end
  endtask

  always @(negedge core_clk) sample("core_clk");
  always @(negedge pclk) sample("pclk");

  // ===========================================================================
  // Sequence
  // ===========================================================================
  real core_reset_ns;
  real apb_reset_ns;
  real fabric_reset_ns;
  real released_ns;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_paddr   = address;
    apb_pwrite  = 1'b0;
    apb_penable = 1'b0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    data  = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      $display("xcheck error: APB read of 0x%03h not completed in 64 cycles", address);
      failures++;
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    logic        error;

    if (!$value$plusargs("core_reset_ns=%f", core_reset_ns)) core_reset_ns = 80.0;
    if (!$value$plusargs("apb_reset_ns=%f", apb_reset_ns)) apb_reset_ns = 40.0;
    if (!$value$plusargs("fabric_reset_ns=%f", fabric_reset_ns)) fabric_reset_ns = 80.0;
    $display("xcheck: resets low for core_rst_n %0.1f ns, presetn %0.1f ns, m_axi_aresetn %0.1f ns",
             core_reset_ns, apb_reset_ns, fabric_reset_ns);

    // The design's assertions are held off until the resets are applied,
    // because their disable condition is itself unknown before that.
    $assertoff(0, dut);

    // A pin held low from time 0 gives no falling edge in four states, so the
    // resets start high and fall once the clocks run.
    #(2.5 * CORE_NS);
    fork
      begin
        core_rst_n = 1'b0;
        #(core_reset_ns);
        core_rst_n = 1'b1;
      end
      begin
        presetn = 1'b0;
        #(apb_reset_ns);
        presetn = 1'b1;
      end
      begin
        m_axi_aresetn = 1'b0;
        #(fabric_reset_ns);
        m_axi_aresetn = 1'b1;
      end
    join
    $asserton(0, dut);
    released_ns = $realtime;
    checking    = 1'b1;
    $display("xcheck: resets released at %0.3f ns", released_ns);

    // idle
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // one access
    apb_read(12'h000, data, error);
    $display("xcheck: APB read of ID gave 0x%08h, pslverr %b", data, error);
    if (data !== ID_VALUE || error !== 1'b0) begin
      $display("xcheck error: ID read 0x%08h with pslverr %b, expected 0x%08h without error", data, error, ID_VALUE);
      failures++;
    end

    repeat (AFTER_CYCLES) @(posedge core_clk);

    // report
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("xcheck output %s first known at %9.3f ns, unknown in %0d samples after reset",
               output_name(index), first_known[index], unknown_samples[index]);
      if (unknown_samples[index] != 0 || first_known[index] < 0.0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("xcheck testbench: FAIL (%0d)", failures);
    end else begin
      $display("xcheck testbench: PASS");
    end
    $finish;
  end

endmodule
