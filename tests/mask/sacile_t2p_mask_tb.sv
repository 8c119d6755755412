// -----------------------------------------------------------------------------
// sacile_t2p_mask_tb.sv : decoder mask testbench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sacile_t2p_mask_tb;

  // ===========================================================================
  // Bench constants
  // ===========================================================================
  localparam real         CORE_RESET_NS       = 80.0;
  localparam real         APB_RESET_NS        = 40.0;
  localparam real         FABRIC_RESET_NS     = 80.0;
  localparam int          RESET_SAMPLE_EDGES  = 2;
  localparam real         PCLK_NS             = 20.0;
  localparam real         PCLK_PHASE_NS       = 3.3;
  localparam int          HANG_CYCLES         = 50000;
  localparam int          MAX_ARID            = 8;
  localparam int          DECODERS            = 4;
  localparam logic [31:0] BASE_A              = 32'h1000_0F28;
  localparam logic [31:0] BASE_B              = 32'h2345_6A40;
  localparam logic [31:0] ID_VALUE            = 32'h5432_0001;

  localparam int          HOLD_CYCLES         = 4000;
  localparam int          QUIET_CYCLES        = 1500;

  // pclk edges after core_rst_n rises within which an access may still end
  // with PSLVERR
  localparam int          CORE_RELEASE_EDGES  = 5;

  // sweep of the mask write: offsets of the held fetches' release, in core
  // cycles ahead of the write, and how long the mask then stays
  localparam int          SWEEP_FIRST         = 28;
  localparam int          SWEEP_TRIALS        = 24;
  localparam int          SWEEP_SETTLE_CYCLES = 600;
  localparam int          SWEEP_MASKED_CYCLES = 1500;
  localparam int          SWEEP_GAP_CYCLES    = 500;

  // records per 1,000 cycles on the workload at mask 0
  localparam real         BASE_RATE           = 563.9;
  localparam real         RATE_SHARE          = 0.95;
  localparam int          RATE_RECORDS        = 8000;

  // ===========================================================================
  // Register map
  // ===========================================================================
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CTRL            = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h00C;
  localparam logic [11:0] REG_FRAME_ADDR      = 12'h010;
  localparam logic [11:0] REG_FRAME_START     = 12'h014;
  localparam logic [11:0] REG_STATUS          = 12'h018;
  localparam logic [11:0] REG_FRAME_COUNT     = 12'h01C;
  localparam logic [11:0] REG_PACKET_COUNT    = 12'h020;
  localparam logic [11:0] REG_DESC_COUNT      = 12'h024;
  localparam logic [11:0] REG_DEC_MASK        = 12'h030;
  localparam logic [11:0] REG_PERF_CTRL       = 12'h040;
  localparam logic [11:0] REG_DEC_BUSY        = 12'h044;
  localparam logic [11:0] REG_DEC_RECORDS     = 12'h048;
  localparam logic [11:0] REG_MERGE_RECORDS   = 12'h04C;
  localparam logic [11:0] REG_MERGE_SPAN      = 12'h050;
  localparam logic [11:0] REG_LAT_INDEX_AR    = 12'h054;
  localparam logic [11:0] REG_LAT_RECORD_DESC = 12'h058;

  localparam int          IRQ_FRAME_DONE      = 0;
  localparam logic [31:0] IRQ_ALL             = 32'h3F;
  localparam int          STATUS_BUSY         = 0;
  localparam int          STATUS_PARSE_BUSY   = 1;

  localparam int          META_WORDS          = 0;
  localparam int          META_DESCRIPTORS    = 1;
  localparam int          META_PACKETS        = 2;
  localparam int          META_IRQ            = 3;
  localparam int          META_RECORDS        = 4;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real  core_period_ns;
  logic core_clk = 0;
  logic pclk     = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.8125;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // ===========================================================================
  // Pins
  // ===========================================================================
  logic        core_rst_n;
  logic        presetn;
  logic        m_axi_aresetn;
  logic        block_rst_n;

  logic [3:0]  m_axi_arid;
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic [2:0]  m_axi_arsize;
  logic [1:0]  m_axi_arburst;
  logic        m_axi_arlock;
  logic [3:0]  m_axi_arcache;
  logic [2:0]  m_axi_arprot;
  logic        m_axi_arvalid;
  logic        m_axi_arready;
  logic [3:0]  m_axi_rid;
  logic [63:0] m_axi_rdata;
  logic [1:0]  m_axi_rresp;
  logic        m_axi_rlast;
  logic        m_axi_rvalid;
  logic        m_axi_rready;

  logic        desc_valid;
  logic        desc_ready;
  logic [95:0] desc_data;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  logic        scan_en   = 0;
  logic        test_mode = 0;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  // ===========================================================================
  // Design under test
  // ===========================================================================
  sacile_t2p dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .m_axi_aresetn (m_axi_aresetn),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arlock  (m_axi_arlock),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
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
  // Bench units
  // ===========================================================================
  assign block_rst_n = core_rst_n && m_axi_aresetn;

  t2p_tb_resets #(
    .CORE_NS   (CORE_RESET_NS),
    .APB_NS    (APB_RESET_NS),
    .FABRIC_NS (FABRIC_RESET_NS)
  ) u_resets (
    .core_rst_n    (core_rst_n),
    .presetn       (presetn),
    .m_axi_aresetn (m_axi_aresetn)
  );

  t2p_tb_axi_slave #(
    .MAX_ARID     (MAX_ARID),
    .SAMPLE_EDGES (RESET_SAMPLE_EDGES)
  ) u_fabric (
    .clk        (core_clk),
    .aresetn    (m_axi_aresetn),
    .core_rst_n (block_rst_n),
    .arid       (m_axi_arid),
    .araddr     (m_axi_araddr),
    .arlen      (m_axi_arlen),
    .arsize     (m_axi_arsize),
    .arburst    (m_axi_arburst),
    .arlock     (m_axi_arlock),
    .arcache    (m_axi_arcache),
    .arprot     (m_axi_arprot),
    .arvalid    (m_axi_arvalid),
    .arready    (m_axi_arready),
    .rid        (m_axi_rid),
    .rdata      (m_axi_rdata),
    .rresp      (m_axi_rresp),
    .rlast      (m_axi_rlast),
    .rvalid     (m_axi_rvalid),
    .rready     (m_axi_rready)
  );

  t2p_tb_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  t2p_tb_desc_checker #(
    .SAMPLE_EDGES (RESET_SAMPLE_EDGES)
  ) u_checker (
    .clk        (core_clk),
    .core_rst_n (block_rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data)
  );

  // ===========================================================================
  // Bookkeeping
  // ===========================================================================
  int               errors = 0;
  string            cases_root;
  string            test_name;
  int               seed;
  int               free_count;
  bit               parity_next;
  logic [7:0][31:0] meta_of [string];
  longint           frames_started = 0;
  longint           frames_checked = 0;
  bit               start_refused;

  function automatic void fail(input string text);
    errors++;
    $error("[mask] %s", text);
  endfunction

  function automatic int total_errors();
    return errors + u_fabric.errors + u_apb.errors + u_checker.errors;
  endfunction

  always @(negedge block_rst_n) parity_next = 0;

  // ===========================================================================
  // Decoder fetches seen on the AR channel
  // ===========================================================================
  // ARID 1+d belongs to header decoder d, and the dispatcher issues a packet's
  // first fetch when it hands the precinct over, so a decoder that gets no
  // precinct issues no AR. Nothing is counted before the first reset, when
  // the AR register still holds its power-up state.
  longint fetches     [DECODERS];
  longint last_fetch  [DECODERS];
  longint fetch_total = 0;
  bit     counting    = 0;

  always @(posedge core_clk) begin
    if (counting && m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 && m_axi_arid != 4'd0) begin
      if (int'(m_axi_arid) > DECODERS) begin
        fail($sformatf("AR on ID %0d, beyond the %0d decoders", m_axi_arid, DECODERS));
      end else begin
        fetches[int'(m_axi_arid) - 1]++;
        last_fetch[int'(m_axi_arid) - 1] = core_cycle;
      end
      fetch_total++;
    end
  end

  function automatic void clear_fetches();
    for (int d = 0; d < DECODERS; d++) begin
      fetches[d]    = 0;
      last_fetch[d] = -1;
    end
  endfunction

  function automatic string show_fetches();
    return $sformatf("%0d %0d %0d %0d", fetches[0], fetches[1], fetches[2], fetches[3]);
  endfunction

  // Masked decoders must show no fetch since the last clear
  function automatic void check_unused(input logic [3:0] mask, input string what);
    for (int d = 0; d < DECODERS; d++)
      if (mask[d] && fetches[d] != 0)
        fail($sformatf("%s: decoder %0d is masked (%h) but issued %0d fetches", what, d, mask, fetches[d]));
  endfunction

  // Free decoders must each have taken a precinct since the last clear
  function automatic void check_used(input logic [3:0] mask, input string what);
    for (int d = 0; d < DECODERS; d++)
      if (!mask[d] && fetches[d] == 0) fail($sformatf("%s: free decoder %0d took no precinct", what, d));
  endfunction

  // ===========================================================================
  // Cases
  // ===========================================================================
  function automatic string case_dir(input string name);
    return {cases_root, "/", name};
  endfunction

  task automatic load_meta(input string name);
    logic [31:0] words [0:7];
    string       path;
    int          fd;
    if (meta_of.exists(name)) return;
    path = {case_dir(name), "/meta.hex"};
    fd   = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s (run make cases)", path));
      meta_of[name] = '0;
      return;
    end
    $fclose(fd);
    $readmemh(path, words);
    for (int n = 0; n < 8; n++) meta_of[name][n] = words[n];
  endtask

  function automatic logic [31:0] meta(input string name, input int index);
    return meta_of[name][index];
  endfunction

  // ===========================================================================
  // Register helpers
  // ===========================================================================
  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    @(posedge pclk);
    u_apb.write(addr, data);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    @(posedge pclk);
    u_apb.read(addr, data);
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected, input string name);
    @(posedge pclk);
    u_apb.read_expect(addr, expected, 32'hFFFF_FFFF, name);
  endtask

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                        output logic [31:0] rdata, output bit slverr);
    bit aborted;
    @(posedge pclk);
    u_apb.transfer(write, addr, wdata, strb, rdata, slverr, aborted);
    if (aborted) fail($sformatf("access to %h aborted", addr));
  endtask

  // A refused access: PSLVERR, read data 0
  task automatic expect_refused(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                input logic [3:0] strb);
    logic [31:0] rdata;
    bit          slverr;
    access(write, addr, wdata, write ? strb : 4'h0, rdata, slverr);
    if (!slverr)
      fail($sformatf("%s at %h (strobe %h) gave no PSLVERR", write ? "write" : "read", addr, strb));
    if (!write && rdata !== '0) fail($sformatf("refused read at %h returned %h", addr, rdata));
  endtask

  task automatic write_mask(input logic [31:0] value);
    write_reg(REG_DEC_MASK, value);
  endtask

  task automatic check_mask(input logic [3:0] expected, input string name);
    check_reg(REG_DEC_MASK, {28'd0, expected}, name);
  endtask

  // Poll until the core half answers without PSLVERR
  task automatic wait_core_ready();
    logic [31:0] data;
    bit          slverr;
    for (int tries = 0; tries < 200; tries++) begin
      access(0, REG_ID, '0, 4'h0, data, slverr);
      if (!slverr) begin
        if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
        return;
      end
      pclk_cycles(2);
    end
    fail("register file still answers PSLVERR 200 accesses after reset");
  endtask

  task automatic configure();
    write_reg(REG_IRQ_ENABLE, IRQ_ALL);
    write_reg(REG_CTRL, 32'h1);
  endtask

  task automatic power_up();
    #(1.7);
    u_resets.pulse(1, 1, 1);
    counting = 1;
    wait_core_ready();
    configure();
    write_reg(REG_PERF_CTRL, 32'h1);
  endtask

  // ===========================================================================
  // Frames
  // ===========================================================================
  task automatic queue_frame(input string name, input int slot, input logic [31:0] base);
    logic [31:0] data;
    bit          slverr;
    load_meta(name);
    u_fabric.load(slot, {case_dir(name), "/mem.hex"}, base, meta(name, META_WORDS));
    u_checker.expect_frame(case_dir(name), base, parity_next, meta(name, META_DESCRIPTORS));
    parity_next = !parity_next;
    write_reg(REG_FRAME_ADDR, base);
    for (int tries = 0; tries < 2000; tries++) begin
      access(1, REG_FRAME_START, 32'h1, 4'hF, data, slverr);
      start_refused = slverr;
      if (!slverr) begin
        frames_started++;
        return;
      end
      pclk_cycles(16);
    end
    fail($sformatf("FRAME_START for %s refused 2000 times", name));
  endtask

  // Wait until every queued frame has all its descriptors
  task automatic wait_descriptors(input string what);
    longint last_count;
    longint quiet;
    last_count = u_checker.accepted_total;
    quiet      = 0;
    while (!u_checker.idle()) begin
      core_cycles(16);
      if (u_checker.accepted_total != last_count) begin
        last_count = u_checker.accepted_total;
        quiet      = 0;
      end else begin
        quiet += 16;
      end
      if (quiet > longint'(HANG_CYCLES)) begin
        fail($sformatf("%s: no descriptor for %0d cycles, %0d still expected", what, quiet, u_checker.outstanding()));
        u_checker.report_missing();
        return;
      end
    end
  endtask

  task automatic wait_irq(input logic [31:0] bits);
    logic [31:0] data;
    for (int polls = 0; polls < 1000; polls++) begin
      read_reg(REG_IRQ_STATUS, data);
      if ((data & bits) == bits) return;
      pclk_cycles(20);
    end
    fail($sformatf("IRQ_STATUS %h never showed bits %h", data, bits));
  endtask

  task automatic wait_not_busy();
    logic [31:0] data;
    for (int polls = 0; polls < 2000; polls++) begin
      read_reg(REG_STATUS, data);
      if (!data[STATUS_BUSY]) return;
      pclk_cycles(20);
    end
    fail($sformatf("STATUS stays busy (%h)", data));
  endtask

  // End of a frame: interrupt, clear, packet count
  task automatic close_frame(input string name);
    logic [31:0] data;
    wait_irq(meta(name, META_IRQ));
    wait_not_busy();
    read_reg(REG_IRQ_STATUS, data);
    if (data !== meta(name, META_IRQ)) fail($sformatf("%s: IRQ_STATUS %h, expected %h", name, data, meta(name, META_IRQ)));
    write_reg(REG_IRQ_STATUS, IRQ_ALL);
    check_reg(REG_PACKET_COUNT, meta(name, META_PACKETS), "PACKET_COUNT");
    frames_checked++;
  endtask

  // A whole frame under a mask written while the block is idle
  task automatic run_masked_frame(input string name, input int slot, input logic [31:0] base, input logic [3:0] mask);
    write_mask({28'd0, mask});
    check_mask(mask, "DEC_MASK before the frame");
    clear_fetches();
    queue_frame(name, slot, base);
    wait_descriptors($sformatf("%s under mask %h", name, mask));
    close_frame(name);
    check_unused(mask, $sformatf("%s under mask %h", name, mask));
    check_used(mask, $sformatf("%s under mask %h", name, mask));
    $display("[mask] %s under mask %h: fetches by decoder %s, cycle %0d", name, mask, show_fetches(), core_cycle);
  endtask

  // Mid-frame: more than a share of the frame's descriptors has arrived
  task automatic wait_received(input string name, input int divisor);
    int     target;
    longint last_count;
    longint quiet;
    target     = meta(name, META_DESCRIPTORS) / divisor;
    last_count = u_checker.accepted_total;
    quiet      = 0;
    while (u_checker.active_received <= target && u_checker.active) begin
      core_cycles(1);
      quiet = u_checker.accepted_total == last_count ? quiet + 1 : 0;
      last_count = u_checker.accepted_total;
      if (quiet > longint'(HANG_CYCLES)) begin
        fail($sformatf("%s: no descriptor for %0d cycles before mid-frame", name, quiet));
        return;
      end
    end
  endtask

  // ===========================================================================
  // Hold with every decoder masked
  // ===========================================================================
  // Descriptors and decoder fetches stop once the decoders have finished what
  // they held, and then nothing moves while STATUS.busy stays high
  task automatic check_hold(input string what);
    longint      descriptors_before;
    longint      fetch_before;
    longint      quiet;
    logic [31:0] data;
    quiet = 0;
    for (int n = 0; n < 40000 && quiet < QUIET_CYCLES; n++) begin
      descriptors_before = u_checker.accepted_total;
      fetch_before       = fetch_total;
      core_cycles(1);
      quiet = descriptors_before == u_checker.accepted_total && fetch_before == fetch_total ? quiet + 1 : 0;
    end
    if (quiet < QUIET_CYCLES) fail($sformatf("%s: descriptors or fetches go on with every decoder masked", what));
    if (u_checker.idle()) fail($sformatf("%s: the frame ended before the hold", what));

    descriptors_before = u_checker.accepted_total;
    fetch_before       = fetch_total;
    for (int n = 0; n < HOLD_CYCLES; n += 400) begin
      core_cycles(400);
      read_reg(REG_STATUS, data);
      if (!data[STATUS_BUSY]) fail($sformatf("%s: STATUS %h not busy while the frame holds", what, data));
    end
    read_reg(REG_IRQ_STATUS, data);
    if (data[IRQ_FRAME_DONE]) fail($sformatf("%s: frame_done while the frame holds", what));
    if (u_checker.accepted_total != descriptors_before)
      fail($sformatf("%s: %0d descriptors during the hold", what, u_checker.accepted_total - descriptors_before));
    if (fetch_total != fetch_before) fail($sformatf("%s: %0d decoder fetches during the hold", what, fetch_total - fetch_before));
    $display("[mask] %s: held for %0d cycles with %0d descriptors still expected", what, HOLD_CYCLES + quiet,
             u_checker.outstanding());
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  // Reset value, read-back, reserved bits, refused strobes and the free
  // addresses beside the register
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    bit          slverr;
    logic [3:0]  strobes   [7] = '{4'h0, 4'h1, 4'h3, 4'h7, 4'h8, 4'hC, 4'hE};
    logic [11:0] unmapped [13] = '{12'h028, 12'h02C, 12'h03C, 12'h031, 12'h032, 12'h034, 12'h038, 12'h070,
                                   12'h0B0, 12'h130, 12'h230, 12'h430, 12'h830};
    logic [31:0] values    [8] = '{32'h5, 32'hA, 32'hFFFF_FFFF, 32'hFFFF_FFF0, 32'h1234_5673, 32'h8000_0008,
                                   32'h0000_0010, 32'h0};

    power_up();
    check_mask(4'h0, "DEC_MASK after reset");

    // Read-back, bits [31:4] read 0
    foreach (values[n]) begin
      write_mask(values[n]);
      check_mask(values[n][3:0], $sformatf("DEC_MASK after writing %h", values[n]));
    end
    for (int n = 0; n < 4; n++) begin
      value = $urandom();
      write_mask(value);
      check_mask(value[3:0], $sformatf("DEC_MASK after writing %h", value));
    end

    // Partial strobes: PSLVERR, no effect
    write_mask(32'h6);
    foreach (strobes[n]) begin
      access(1, REG_DEC_MASK, 32'hFFFF_FFF9, strobes[n], data, slverr);
      if (!slverr) fail($sformatf("write of DEC_MASK with strobe %h gave no PSLVERR", strobes[n]));
      check_mask(4'h6, $sformatf("DEC_MASK after a write with strobe %h", strobes[n]));
    end

    // 0x028, 0x02C, 0x03C and the free addresses one bit away stay unmapped
    foreach (unmapped[n]) begin
      expect_refused(0, unmapped[n], '0, 4'h0);
      expect_refused(1, unmapped[n], 32'hFFFF_FFF9, 4'hF);
      expect_refused(1, unmapped[n], $urandom(), 4'hF);
    end
    check_mask(4'h6, "DEC_MASK after writes to free addresses");

    // Neighbouring registers are apart, FRAME_ADDR and PACKET_COUNT one
    // address bit away among them
    write_mask(32'hF);
    write_reg(REG_FRAME_ADDR, 32'h0000_0FF0);
    write_reg(REG_IRQ_ENABLE, 32'h10);
    write_reg(REG_CTRL, 32'h0);
    expect_refused(1, REG_PACKET_COUNT, 32'h0, 4'hF);
    check_mask(4'hF, "DEC_MASK after writes to its neighbours");
    write_mask(32'h6);
    check_reg(REG_FRAME_ADDR, 32'h0000_0FF0, "FRAME_ADDR after a DEC_MASK write");
    check_reg(REG_IRQ_ENABLE, 32'h10, "IRQ_ENABLE after a DEC_MASK write");
    check_reg(REG_CTRL, 32'h0, "CTRL after a DEC_MASK write");
    configure();

    // A frame under a mask, read back while it runs
    write_mask(32'h0);
    run_masked_frame("small", 0, BASE_A, 4'h9);
    clear_fetches();
    queue_frame("small", 1, BASE_B);
    wait_received("small", 3);
    check_mask(4'h9, "DEC_MASK in mid-frame");
    wait_descriptors("small, second frame");
    close_frame("small");
    check_unused(4'h9, "small, second frame under mask 9");
    write_mask(32'h0);
    run_masked_frame("small", 0, BASE_A, 4'h0);
  endtask

  // Each decoder alone through a frame
  task automatic test_single();
    string cases [4] = '{"stuffing", "small", "small", "stuffing"};
    power_up();
    for (int d = 0; d < DECODERS; d++) run_masked_frame(cases[d], d % 2, d % 2 ? BASE_B : BASE_A, ~(4'h1 << d));
    write_mask(32'h0);
  endtask

  // Every mask that leaves two or three decoders free
  task automatic test_masks();
    logic [3:0] masks [10] = '{4'h3, 4'h5, 4'h6, 4'h9, 4'hA, 4'hC, 4'h1, 4'h2, 4'h4, 4'h8};
    power_up();
    foreach (masks[n]) run_masked_frame(n == 8 ? "empty" : "small", n % 2, n % 2 ? BASE_B : BASE_A, masks[n]);
    write_mask(32'h0);
  endtask

  // Every bit set: from idle before the frame, then in mid-frame. Clearing
  // any one bit resumes the frame on that decoder alone.
  task automatic test_hold();
    power_up();
    for (int d = 0; d < DECODERS; d++) begin
      write_mask(32'hF);
      clear_fetches();
      queue_frame("small", d % 2, d % 2 ? BASE_B : BASE_A);
      check_hold($sformatf("small with every bit set from idle, then bit %0d cleared", d));
      check_unused(4'hF, "frame held from idle");
      write_mask(~(32'h1 << d));
      wait_descriptors($sformatf("small resumed on decoder %0d", d));
      close_frame("small");
      check_unused(~(4'h1 << d), $sformatf("small resumed on decoder %0d", d));
      check_used(~(4'h1 << d), $sformatf("small resumed on decoder %0d", d));
      $display("[mask] small resumed on decoder %0d: fetches %s", d, show_fetches());
    end

    for (int d = 0; d < 2; d++) begin
      write_mask(32'h0);
      queue_frame("small", d % 2, d % 2 ? BASE_B : BASE_A);
      wait_received("small", 8);
      write_mask(32'hF);
      check_hold($sformatf("small with every bit set in mid-frame, then bit %0d cleared", 3 - d));
      clear_fetches();
      write_mask(~(32'h8 >> d));
      wait_descriptors($sformatf("small resumed on decoder %0d", 3 - d));
      close_frame("small");
      check_unused(~(4'h8 >> d), $sformatf("small resumed on decoder %0d", 3 - d));
      check_used(~(4'h8 >> d), $sformatf("small resumed on decoder %0d", 3 - d));
    end
    write_mask(32'h0);
  endtask

  // A mask write swept across the cycles in which precincts are assigned and
  // offered. Decoder fetches are held until the frame's first precincts are
  // assigned, and the fabric and the descriptor port are calm, so from the
  // release on the core runs the same way in each trial. The release moves
  // one core cycle a trial against the pclk edge that starts the write. The
  // masks go round all fourteen that leave a decoder free, or with one_free
  // round the four that leave one free, which mask the decoder that is
  // offered or requests a precinct at the load three times in four.
  task automatic test_sweep();
    logic [3:0]  masks [14] = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h6, 4'hC, 4'h9, 4'h5, 4'hA, 4'h7, 4'hB, 4'hD, 4'hE};
    logic [3:0]  mask;
    logic [31:0] data;
    int          first;
    int          trials;
    int          lead;
    longint      release_cycle;
    longint      written_cycle;
    longint      accepted;
    int          gap;
    int          longest;
    bit          one_free;
    bit          slverr;
    bit          aborted;
    if (!$value$plusargs("sweep_first=%d", first)) first = SWEEP_FIRST;
    if (!$value$plusargs("trials=%d", trials)) trials = SWEEP_TRIALS;
    one_free = $test$plusargs("one_free");
    lead = int'(real'(first + trials + 2) * core_period_ns / PCLK_NS) + 1;
    power_up();
    u_fabric.calm  = 1;
    u_checker.calm = 1;
    for (int j = first; j < first + trials; j++) begin
      mask = one_free ? ~(4'h1 << (j % 4)) : masks[j % 14];
      u_fabric.hold_fetch = 1;
      clear_fetches();
      queue_frame("small", j % 2, j % 2 ? BASE_B : BASE_A);
      for (int n = 0; n < 20000 && !(m_axi_arvalid && m_axi_arid != 4'd0); n++) core_cycles(1);
      if (!(m_axi_arvalid && m_axi_arid != 4'd0)) fail("no held decoder fetch");
      core_cycles(300);

      @(posedge pclk);
      fork
        begin
          pclk_cycles(lead);
          u_apb.transfer(1, REG_DEC_MASK, {28'd0, mask}, 4'hF, data, slverr, aborted);
          if (slverr || aborted) fail($sformatf("sweep trial %0d: mask write refused", j));
          written_cycle = core_cycle;
        end
        begin
          #(real'(lead) * PCLK_NS - real'(j + 1) * core_period_ns);
          @(negedge core_clk);
          u_fabric.hold_fetch = 0;
          release_cycle = core_cycle;
        end
      join

      // A masked decoder finishes what it held or was offered when the
      // register loaded, and then takes nothing more. The free decoders
      // carry the frame on without a pause.
      gap      = 0;
      longest  = 0;
      accepted = u_checker.accepted_total;
      for (int n = 0; n < SWEEP_MASKED_CYCLES; n++) begin
        core_cycles(1);
        gap      = u_checker.accepted_total == accepted && u_checker.active ? gap + 1 : 0;
        longest  = gap > longest ? gap : longest;
        accepted = u_checker.accepted_total;
      end
      if (longest > SWEEP_GAP_CYCLES)
        fail($sformatf("sweep trial %0d: no descriptor for %0d cycles under mask %h", j, longest, mask));
      for (int d = 0; d < DECODERS; d++)
        if (mask[d] && last_fetch[d] > written_cycle + SWEEP_SETTLE_CYCLES)
          fail($sformatf("sweep trial %0d: masked decoder %0d fetched %0d cycles after the write ended",
                         j, d, last_fetch[d] - written_cycle));
      $display("[mask] sweep trial %0d: mask %h, write ended %0d cycles after the release, longest gap %0d, fetches %s, last at %0d %0d %0d %0d",
               j, mask, written_cycle - release_cycle, longest, show_fetches(), last_fetch[0] - release_cycle,
               last_fetch[1] - release_cycle, last_fetch[2] - release_cycle, last_fetch[3] - release_cycle);
      write_mask(32'h0);
      wait_descriptors($sformatf("sweep trial %0d", j));
      close_frame("small");
      check_used(mask, $sformatf("sweep trial %0d", j));
    end
    u_fabric.calm  = 0;
    u_checker.calm = 0;

    // Every decoder still takes precincts after the sweep
    run_masked_frame("small", 0, BASE_A, 4'h0);
  endtask

  // Core reset alone in mid-traffic clears the mask, and so does the fabric
  // reset. An access in the first cycle after the release may end with
  // PSLVERR and no effect, or be taken. One whose setup follows the release
  // window's PSLVERR edges must be taken.
  task automatic test_core_reset();
    logic [31:0] data;
    bit          slverr;
    bit          read_slverr;
    power_up();
    for (int n = 0; n < 3; n++) begin
      write_mask(32'h0);
      queue_frame("stuffing", 0, BASE_A);
      wait_received("stuffing", 4);
      write_mask(n == 1 ? 32'hA : 32'h5);
      core_cycles($urandom_range(200, 10));
      #($urandom_range(7000, 0) / 1000.0);
      if (n == 1) u_resets.pulse(0, 0, 1);
      else        u_resets.pulse(1, 0, 0);

      if (n < 2) begin
        access(1, REG_DEC_MASK, 32'h3, 4'hF, data, slverr);
        for (int tries = 0; tries < 100; tries++) begin
          access(0, REG_DEC_MASK, '0, 4'h0, data, read_slverr);
          if (!read_slverr) break;
        end
        if (read_slverr) fail("DEC_MASK still answers PSLVERR after the reset");
        else if (slverr && data !== 32'h0) fail($sformatf("write refused after the reset, DEC_MASK reads %h", data));
        else if (!slverr && data !== 32'h3) fail($sformatf("write taken after the reset, DEC_MASK reads %h", data));
        $display("[mask] first access after the %s reset: %s", n == 0 ? "core" : "fabric",
                 slverr ? "PSLVERR, no effect" : "written");
      end else begin
        pclk_cycles(CORE_RELEASE_EDGES - 1);
        access(0, REG_DEC_MASK, '0, 4'h0, data, slverr);
        if (slverr || data !== 32'h0)
          fail($sformatf("read with its setup after pclk edge %0d of the release: PSLVERR %0d, DEC_MASK %h",
                         CORE_RELEASE_EDGES, slverr, data));
        $display("[mask] read after %0d pclk edges of the core reset's release: %0d wait cycles", CORE_RELEASE_EDGES,
                 u_apb.last_cycles);
      end
      wait_core_ready();
      configure();
      run_masked_frame("small", 1, BASE_B, 4'h3);
      write_mask(32'h0);
    end

    // Mask of the reset value in effect: each decoder takes precincts
    run_masked_frame("stuffing", 0, BASE_A, 4'h0);
    for (int d = 0; d < DECODERS; d++) if (fetches[d] == 0) fail($sformatf("decoder %0d idle under mask 0", d));

    // A core reset at each cycle of a mask write
    sweep_core_reset();
  endtask

  task automatic sweep_core_reset();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    bit          slverr;
    bit          aborted;
    time         done_time;
    for (int k = 0; k < 10; k++) begin
      write_mask(32'h0);
      value = 32'(k % 15 + 1);
      @(posedge pclk);
      fork
        begin
          u_apb.transfer(1, REG_DEC_MASK, value, 4'hF, data, slverr, aborted);
          done_time = $time;
        end
        begin
          repeat (k) @(posedge pclk);
          #(0.7 + 3.1 * (k % 6));
          u_resets.pulse(1, 0, 0);
        end
      join
      expected = !slverr && done_time > u_resets.core_release_time ? value : 32'h0;
      for (int tries = 0; tries < 100; tries++) begin
        access(0, REG_DEC_MASK, '0, 4'h0, data, slverr);
        if (!slverr) break;
      end
      if (slverr || data !== expected)
        fail($sformatf("DEC_MASK %h after a core reset at cycle %0d of its write, expected %h", data, k, expected));
      wait_core_ready();
      configure();
    end
    run_masked_frame("small", 0, BASE_A, 4'h6);
  endtask

  // APB reset alone keeps the mask and the frame goes on under it. An access
  // in the first cycle after the release is taken.
  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          slverr;
    bit          aborted;
    power_up();
    write_mask(32'h9);
    clear_fetches();
    queue_frame("stuffing", 0, BASE_A);
    wait_received("stuffing", 10);
    #($urandom_range(7000, 0) / 1000.0);
    u_resets.pulse(0, 1, 0);
    @(posedge pclk);
    u_apb.transfer(0, REG_DEC_MASK, '0, 4'h0, data, slverr, aborted);
    if (slverr || aborted) fail("read of DEC_MASK in the first cycle after the APB reset failed");
    if (data !== 32'h9) fail($sformatf("DEC_MASK %h after an APB reset, expected 9", data));
    wait_descriptors("stuffing across an APB reset");
    close_frame("stuffing");
    check_unused(4'h9, "stuffing across an APB reset under mask 9");

    // APB reset at each cycle of a mask write: the old value or the new one
    old_value = 32'h9;
    for (int k = 0; k < 10; k++) begin
      new_value = 32'(k % 15 + 1);
      if (new_value == old_value) new_value = 32'hF - old_value;
      @(posedge pclk);
      fork
        u_apb.transfer(1, REG_DEC_MASK, new_value, 4'hF, data, slverr, aborted);
        begin
          repeat (k) @(posedge pclk);
          #(1.3 + 2.9 * (k % 6));
          u_resets.pulse(0, 1, 0);
        end
      join
      @(posedge pclk);
      u_apb.transfer(0, REG_DEC_MASK, '0, 4'h0, data, slverr, aborted);
      if (slverr || aborted) fail("access in the first cycle after the APB reset failed");
      if (data !== old_value && data !== new_value)
        fail($sformatf("DEC_MASK %h after an APB reset at cycle %0d of a write (old %h, new %h)", data, k,
                       old_value, new_value));
      old_value = data;
    end

    // the value read back is the one in effect
    if (old_value == 32'hF) begin
      write_mask(32'h7);
      old_value = 32'h7;
    end
    clear_fetches();
    queue_frame("small", 1, BASE_B);
    wait_descriptors("small after APB resets");
    close_frame("small");
    check_unused(old_value[3:0], "small after APB resets");
    write_mask(32'h0);
  endtask

  // Rate with k free decoders over the first records of the workload's 4K
  // frame. Each k is held to 95 % of k/4 of release 2.1's workload rate and
  // to 95 % of k/4 of the rate with every decoder free on the same records.
  // Reading the record count on both sides of the span bounds the error of
  // the reads.
  task automatic measure_rate(input int free, input logic [3:0] mask, input int window, output real rate);
    logic [31:0] dec_busy;
    logic [31:0] dec_records;
    logic [31:0] records_before;
    logic [31:0] records_after;
    logic [31:0] merge_span;
    logic [31:0] lat_index_ar;
    logic [31:0] lat_record_desc;
    longint      taken_before;
    rate = 0.0;
    u_resets.pulse(1, 0, 0);
    wait_core_ready();
    configure();
    write_reg(REG_PERF_CTRL, 32'h1);
    write_mask({28'd0, mask});
    check_mask(mask, "DEC_MASK before the workload");
    clear_fetches();
    taken_before = u_checker.accepted_total;
    queue_frame("dci4k", 0, BASE_A);
    while (u_checker.accepted_total - taken_before < window && total_errors() == 0) core_cycles(16);

    read_reg(REG_MERGE_RECORDS, records_before);
    read_reg(REG_MERGE_SPAN, merge_span);
    read_reg(REG_MERGE_RECORDS, records_after);
    read_reg(REG_DEC_BUSY, dec_busy);
    read_reg(REG_DEC_RECORDS, dec_records);
    read_reg(REG_LAT_INDEX_AR, lat_index_ar);
    read_reg(REG_LAT_RECORD_DESC, lat_record_desc);
    check_unused(mask, $sformatf("workload with %0d free", free));
    check_used(mask, $sformatf("workload with %0d free", free));
    if (merge_span == 0 || dec_records == 0) begin
      fail("performance counters are zero");
      return;
    end
    if (lat_index_ar[7:0] > 4) fail($sformatf("index-to-AR latency %0d exceeds 4", lat_index_ar[7:0]));
    if (lat_record_desc[7:0] > 6) fail($sformatf("record-to-descriptor latency %0d exceeds 6", lat_record_desc[7:0]));
    rate = (real'(records_before) + real'(records_after)) * 500.0 / real'(merge_span);
    $display("[mask] mask %h, %0d free: %0d to %0d records in %0d cycles, fetches %s, latencies %0d and %0d",
             mask, free, records_before, records_after, merge_span, show_fetches(), lat_index_ar[7:0],
             lat_record_desc[7:0]);
    $display("FIGURE rate_free_%0d %.1f", free, rate);
    $display("FIGURE decoder_cycles_per_record_free_%0d %.3f", free, real'(dec_busy) / real'(dec_records));
  endtask

  task automatic test_rate();
    logic [3:0] masks [4] = '{4'h7, 4'h5, 4'h8, 4'h0};
    real        rate;
    real        all_free;
    real        floor;
    real        relative;
    int         window;
    if (!$value$plusargs("records=%d", window)) window = RATE_RECORDS;
    u_checker.ready_pct  = 95;
    u_fabric.ready_pct   = 85;
    u_fabric.latency_min = 6;
    u_fabric.latency_max = 40;
    u_fabric.gap_pct     = 5;
    power_up();
    load_meta("dci4k");
    if (window > meta("dci4k", META_DESCRIPTORS)) window = meta("dci4k", META_DESCRIPTORS);
    all_free = 0.0;
    for (int free = DECODERS; free >= 1; free--) begin
      if (free_count != 0 && free != free_count && free != DECODERS) continue;
      measure_rate(free, masks[free - 1], window, rate);
      if (free == DECODERS) all_free = rate;
      floor    = RATE_SHARE * real'(free) / real'(DECODERS) * BASE_RATE;
      relative = RATE_SHARE * real'(free) / real'(DECODERS) * all_free;
      if (rate < floor)
        fail($sformatf("%.1f records per 1,000 cycles with %0d free, floor %.1f", rate, free, floor));
      if (rate < relative)
        fail($sformatf("%.1f records per 1,000 cycles with %0d free, below %.1f from %.1f with all free", rate,
                       free, relative, all_free));
    end

    // The last frame is dropped by a core reset, which also clears the mask,
    // and a whole frame then runs under the same mask
    u_resets.pulse(1, 0, 0);
    wait_core_ready();
    configure();
    check_mask(4'h0, "DEC_MASK after the core reset");
    run_masked_frame("small", 1, BASE_B, masks[0]);
    write_mask(32'h0);
  endtask

  // ===========================================================================
  // Run control
  // ===========================================================================
  int watchdog_us;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", cases_root)) cases_root = "build/cases";
    if (!$value$plusargs("free=%d", free_count)) free_count = 0;
    void'($urandom(seed));
    case (test_name)
      "rate":  watchdog_us = 4000;
      default: watchdog_us = 2000;
    endcase
    if ($value$plusargs("watchdog_us=%d", watchdog_us)) ;
    $display("[mask] %s, seed %0d, core_clk %.4f ns", test_name, seed, core_period_ns);
    clear_fetches();

    case (test_name)
      "registers":  test_registers();
      "single":     test_single();
      "masks":      test_masks();
      "hold":       test_hold();
      "sweep":      test_sweep();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "rate":       test_rate();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    core_cycles(500);
    if (!u_checker.idle()) fail("descriptors still expected at the end");
    if (frames_checked == 0) fail("no frame was checked");
    $display("[mask] %0d frames started, %0d checked, %0d descriptors, %0d AR, %0d APB accesses", frames_started,
             frames_checked, u_checker.accepted_total, u_fabric.ar_count, u_apb.accesses);
    finish();
  end

  initial begin
    #1;
    #(real'(watchdog_us) * 1000.0);
    fail($sformatf("watchdog: %s still running after %0d us", test_name, watchdog_us));
    finish();
  end

  task automatic finish();
    $display("FIGURE cycles %0d", core_cycle);
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", total_errors());
    $finish;
  endtask

endmodule
