// -----------------------------------------------------------------------------
// sacile_t2p_tb.sv : self-checking top-level testbench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sacile_t2p_tb;

  import t2p_pkg::*;

  // ===========================================================================
  // Bench constants
  // ===========================================================================
  localparam real         CORE_RESET_NS      = 80.0;
  localparam real         APB_RESET_NS       = 40.0;
  localparam real         FABRIC_RESET_NS    = 80.0;
  localparam int          RESET_SAMPLE_EDGES = 2;
  localparam real         PCLK_NS            = 20.0;
  localparam real         PCLK_PHASE_NS      = 3.3;
  localparam int          STOP_GRACE         = 16;
  localparam int          IRQ_DELAY          = 4;
  localparam int          HANG_CYCLES        = 50000;
  localparam int          MAX_ARID           = 8;
  localparam logic [31:0] BASE_A             = 32'h1000_0F28;
  localparam logic [31:0] BASE_B             = 32'h2345_6A40;
  localparam logic [31:0] FRAME_ADDR_INIT    = 32'h0000_0000;
  localparam logic [31:0] ID_VALUE           = 32'h5432_0001;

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
  localparam logic [11:0] REG_PERF_CTRL       = 12'h040;
  localparam logic [11:0] REG_DEC_BUSY        = 12'h044;
  localparam logic [11:0] REG_DEC_RECORDS     = 12'h048;
  localparam logic [11:0] REG_MERGE_RECORDS   = 12'h04C;
  localparam logic [11:0] REG_MERGE_SPAN      = 12'h050;
  localparam logic [11:0] REG_LAT_INDEX_AR    = 12'h054;
  localparam logic [11:0] REG_LAT_RECORD_DESC = 12'h058;

  localparam int IRQ_FRAME_DONE     = 0;
  localparam int IRQ_BUS_ERROR      = 1;
  localparam int IRQ_UNSUPPORTED    = 2;
  localparam int IRQ_INDEX_OVERFLOW = 3;
  localparam int IRQ_STREAM_ERROR   = 4;
  localparam int IRQ_HEADER_ERROR   = 5;
  localparam logic [31:0] IRQ_ALL   = 32'h3F;

  localparam int STATUS_BUSY        = 0;
  localparam int STATUS_PARSE_BUSY  = 1;
  localparam int STATUS_STOPPED     = 2;
  localparam int STATUS_START_READY = 3;

  // Meta words of a case
  localparam int META_WORDS       = 0;
  localparam int META_DESCRIPTORS = 1;
  localparam int META_PACKETS     = 2;
  localparam int META_IRQ         = 3;
  localparam int META_RECORDS     = 4;
  localparam int META_CODE_BLOCKS = 5;
  localparam int META_LAYERS      = 6;
  localparam int META_PRECINCTS   = 7;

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

  longint core_cycle;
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
  // The fabric reset also resets the core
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
  int                errors;
  string             cases_root;
  string             test_name;
  int                seed;
  bit                parity_next;
  logic [7:0][31:0]  meta_of [string];
  longint            frames_started;
  bit                start_refused;
  longint            descriptors_since_reset;

  function automatic void fail(input string text);
    errors++;
    $error("[test] %s", text);
  endfunction

  function automatic int total_errors();
    return errors + u_fabric.errors + u_apb.errors + u_checker.errors;
  endfunction

  always @(negedge block_rst_n) begin
    parity_next             = 0;
    descriptors_since_reset = 0;
  end

  always @(posedge core_clk)
    if (block_rst_n && desc_valid && desc_ready) descriptors_since_reset++;

  // APB outputs are low through the APB reset
  always @(posedge pclk)
    if (!presetn && {apb_irq, apb_pready, apb_pslverr, apb_prdata} !== '0)
      fail($sformatf("APB outputs not low while presetn is asserted: irq %b pready %b pslverr %b prdata %h",
                     apb_irq, apb_pready, apb_pslverr, apb_prdata));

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
    $display("[test] case %s: words %0d descriptors %0d packets %0d irq %h records %0d code-blocks %0d layers %0d precincts %0d",
             name, words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7]);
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

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                           input string name);
    @(posedge pclk);
    u_apb.read_expect(addr, expected, mask, name);
  endtask

  task automatic expect_slverr(input bit write, input logic [11:0] addr, input logic [3:0] strb);
    @(posedge pclk);
    u_apb.expect_slverr(write, addr, strb);
  endtask

  task automatic try_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    bit aborted;
    @(posedge pclk);
    u_apb.transfer(write, addr, wdata, 4'hF, rdata, slverr, aborted);
    if (aborted) fail($sformatf("access to %h aborted", addr));
  endtask

  // Poll until the core half answers without PSLVERR
  task automatic wait_core_ready();
    logic [31:0] data;
    bit          slverr;
    for (int tries = 0; tries < 200; tries++) begin
      try_access(0, REG_ID, '0, data, slverr);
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
    wait_core_ready();
    configure();
    write_reg(REG_PERF_CTRL, 32'h1);
  endtask

  // ===========================================================================
  // Frames
  // ===========================================================================
  task automatic queue_frame(input string name, input int slot, input logic [31:0] base,
                             input bit must_accept = 0);
    logic [31:0] data;
    bit          slverr;
    load_meta(name);
    u_fabric.load(slot, {case_dir(name), "/mem.hex"}, base, meta(name, META_WORDS));
    u_checker.expect_frame(case_dir(name), base, parity_next, meta(name, META_DESCRIPTORS));
    parity_next = !parity_next;
    write_reg(REG_FRAME_ADDR, base);
    for (int tries = 0; tries < 2000; tries++) begin
      try_access(1, REG_FRAME_START, 32'h1, data, slverr);
      start_refused = slverr;
      if (slverr && must_accept) begin
        fail($sformatf("FRAME_START for %s refused", name));
        u_checker.drop_all();
        parity_next = !parity_next;
        return;
      end
      if (!slverr) begin
        frames_started++;
        $display("[test] frame %s queued at %h, cycle %0d", name, base, core_cycle);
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

  // Poll IRQ_STATUS until the bits are set, then until the block is idle
  task automatic wait_irq(input logic [31:0] bits, input int max_polls = 1000);
    logic [31:0] data;
    for (int polls = 0; polls < max_polls; polls++) begin
      read_reg(REG_IRQ_STATUS, data);
      if ((data & bits) == bits) return;
      pclk_cycles(20);
    end
    fail($sformatf("IRQ_STATUS %h never showed bits %h", data, bits));
  endtask

  task automatic wait_not_busy(input int max_polls = 2000);
    logic [31:0] data;
    for (int polls = 0; polls < max_polls; polls++) begin
      read_reg(REG_STATUS, data);
      if (!data[STATUS_BUSY]) return;
      pclk_cycles(20);
    end
    fail($sformatf("STATUS stays busy (%h)", data));
  endtask

  // End of a frame or of back-to-back frames: interrupt, clear, packet count.
  // A rejected frame has no defined packet count, so packets < 0 skips it.
  task automatic close_frames(input logic [31:0] irq_expected, input int packets);
    logic [31:0] data;
    wait_irq(irq_expected);
    wait_not_busy();
    read_reg(REG_IRQ_STATUS, data);
    if (data !== irq_expected) fail($sformatf("IRQ_STATUS %h, expected %h", data, irq_expected));
    pclk_cycles(IRQ_DELAY);
    if (apb_irq !== 1'b1) fail("apb_irq low with enabled status bits set");
    write_reg(REG_IRQ_STATUS, 32'h0);
    check_reg(REG_IRQ_STATUS, irq_expected, IRQ_ALL, "IRQ_STATUS after writing 0");
    write_reg(REG_IRQ_STATUS, IRQ_ALL);
    check_reg(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing");
    pclk_cycles(IRQ_DELAY);
    if (apb_irq !== 1'b0) fail("apb_irq high after IRQ_STATUS was cleared");
    if (packets >= 0) begin
      check_reg(REG_PACKET_COUNT, packets, 32'hFFFF_FFFF, "PACKET_COUNT");
    end
  endtask

  // Mid-frame: a share of the frame's descriptors has arrived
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

  // A whole checked frame
  task automatic run_frame(input string name, input int slot, input logic [31:0] base);
    queue_frame(name, slot, base);
    wait_descriptors(name);
    close_frames(meta(name, META_IRQ), meta(name, META_PACKETS));
  endtask

  // The first packet fetch of a frame started from idle finds the AR channel
  // free and no other request, so it is a qualified index-to-AR sample.
  // Decoder ARs are held behind it, so no other sample can follow before the
  // registers are read.
  task automatic run_probed_frame(input string name, input int slot, input logic [31:0] base);
    logic [31:0] previous;
    logic [31:0] data;
    int          waited;
    read_reg(REG_LAT_INDEX_AR, previous);
    u_fabric.hold_fetch = 1;
    queue_frame(name, slot, base);
    for (waited = 0; waited < 100000 && !(m_axi_arvalid && m_axi_arid != 4'd0); waited++) core_cycles(1);
    if (!(m_axi_arvalid && m_axi_arid != 4'd0)) fail($sformatf("%s: no packet fetch on the AR channel", name));
    core_cycles(8);
    read_reg(REG_LAT_INDEX_AR, data);
    $display("[test] %s: LAT_INDEX_AR count %0d max %0d with the first fetch held", name, data[31:8], data[7:0]);
    if (data[31:8] != previous[31:8] + 24'd1)
      fail($sformatf("%s: LAT_INDEX_AR counts %0d samples after the first fetch, expected %0d", name, data[31:8],
                     previous[31:8] + 24'd1));
    if (data[7:0] == 8'd0 || data[7:0] > 8'd4)
      fail($sformatf("%s: index-to-AR latency %0d of the first fetch, expected 1 to 4", name, data[7:0]));
    u_fabric.hold_fetch = 0;
    wait_descriptors(name);
    close_frames(meta(name, META_IRQ), meta(name, META_PACKETS));
  endtask

  // A frame that must end with an error and no descriptor. A nonzero
  // irq_class is the one interrupt bit that the case must expect.
  task automatic run_rejected_frame(input string name, input int slot, input logic [31:0] base,
                                    input logic [31:0] irq_class = '0);
    longint count_before;
    load_meta(name);
    if (meta(name, META_DESCRIPTORS) != 0)
      fail($sformatf("case %s expects %0d descriptors", name, meta(name, META_DESCRIPTORS)));
    if (meta(name, META_IRQ) == 0 || meta(name, META_IRQ)[IRQ_FRAME_DONE])
      fail($sformatf("case %s expects interrupt bits %h", name, meta(name, META_IRQ)));
    if (irq_class != 0 && meta(name, META_IRQ) != irq_class)
      fail($sformatf("case %s expects interrupt bits %h, not %h", name, meta(name, META_IRQ), irq_class));
    count_before = u_checker.accepted_total;
    queue_frame(name, slot, base);

    // A dropped frame never takes an index half, so the parity does not move
    parity_next = !parity_next;
    close_frames(meta(name, META_IRQ), -1);
    core_cycles(200);
    if (u_checker.accepted_total != count_before) fail($sformatf("%s produced descriptors", name));
  endtask

  // ===========================================================================
  // Core reset with read bursts still owed by the fabric
  // ===========================================================================
  // Bursts get a long read latency so that several stay owed, and the pin
  // falls just before an edge at which ARVALID and ARREADY are both high: the
  // fabric then takes one more burst while the core is in reset.
  task automatic reset_with_debt(input bit core, input bit apb, input bit fabric, input int min_ids);
    int  saved_min;
    int  saved_max;
    bit  found;
    saved_min            = u_fabric.latency_min;
    saved_max            = u_fabric.latency_max;
    u_fabric.latency_min = 300;
    u_fabric.latency_max = 600;
    found                = 0;
    for (int n = 0; n < 10000 && !found; n++) begin
      @(negedge core_clk);
      found = u_fabric.ids_busy() >= min_ids && m_axi_arvalid && m_axi_arready;
    end
    if (!found) fail($sformatf("no AR handshake with %0d IDs owed to reset against", min_ids));
    #(core_period_ns / 2.0 - 0.4);
    fork
      u_resets.pulse(core, apb, fabric);
      begin
        #(0.1);
        $display("[test] reset at cycle %0d: %0d bursts outstanding on %0d IDs, AR held %0d",
                 core_cycle, u_fabric.stale_at_assert, u_fabric.stale_ids_at_assert, u_fabric.held_at_assert);
        u_fabric.latency_min = saved_min;
        u_fabric.latency_max = saved_max;
      end
    join
  endtask

  // Core reset in each cycle of an AR that ARREADY holds off: the burst is
  // taken later, during or after the reset, and its beats must be dropped
  task automatic sweep_held_ar(input int count);
    int saved_ready;
    saved_ready = u_fabric.ready_pct;
    for (int k = 0; k < count; k++) begin
      u_fabric.ready_pct = 0;
      queue_frame("small", k % 2, k % 2 == 1 ? BASE_B : BASE_A);
      for (int n = 0; n < 4000 && !m_axi_arvalid; n++) @(negedge core_clk);
      repeat (k) @(negedge core_clk);
      #(core_period_ns / 2.0 - 0.6 - 0.9 * (k % 4));
      if (!m_axi_arvalid || m_axi_arready) fail("AR not held at the reset");
      fork
        u_resets.pulse(1, 0, 0);
        begin
          if (k % 3 == 0) #(CORE_RESET_NS / 2.0);
          else #(CORE_RESET_NS + (k % 3) * 40.0);
          u_fabric.ready_pct = saved_ready;
        end
      join
      core_cycles(40);
      wait_core_ready();
      configure();
    end
  endtask

  // Access in the first pclk cycle after a core reset: PSLVERR and no effect,
  // or a normal write
  task automatic first_access_after_core_reset(input logic [31:0] value);
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    bit          read_slverr;
    @(posedge pclk);
    u_apb.transfer(1, REG_FRAME_ADDR, value, 4'hF, data, slverr, aborted);
    for (int tries = 0; tries < 100; tries++) begin
      try_access(0, REG_FRAME_ADDR, '0, data, read_slverr);
      if (!read_slverr) break;
    end
    if (read_slverr) fail("FRAME_ADDR still answers PSLVERR after the core reset");
    else if (!slverr && data !== value) fail($sformatf("write after reset accepted, FRAME_ADDR reads %h", data));
    else if (slverr && data !== FRAME_ADDR_INIT) fail($sformatf("write refused, FRAME_ADDR reads %h", data));
    $display("[test] first access after core reset: %s", slverr ? "PSLVERR, no effect" : "written");
  endtask

  // ===========================================================================
  // Crossing sweeps
  // ===========================================================================
  task automatic measure_write(output int cycles);
    write_reg(REG_FRAME_ADDR, 32'h0000_1000);
    cycles = u_apb.last_cycles;
  endtask

  // presetn falls at each cycle of a crossing write, the core keeps running
  task automatic sweep_apb_reset(input int length);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    read_reg(REG_FRAME_ADDR, old_value);
    for (int k = 0; k <= length + 2; k++) begin
      new_value = $urandom() & 32'hFFFF_FFF8;
      @(posedge pclk);
      fork
        u_apb.transfer(1, REG_FRAME_ADDR, new_value, 4'hF, data, slverr, aborted);
        begin
          repeat (k) @(posedge pclk);
          #(1.3 + 2.9 * (k % 6));
          u_resets.pulse(0, 1, 0);
        end
      join
      @(posedge pclk);
      u_apb.transfer(0, REG_FRAME_ADDR, '0, 4'h0, data, slverr, aborted);
      if (slverr || aborted) fail("access in the first cycle after the APB reset failed");
      if (data !== old_value && data !== new_value)
        fail($sformatf("FRAME_ADDR %h after an APB reset at cycle %0d of a write (old %h, new %h)",
                       data, k, old_value, new_value));
      old_value = data;
    end
  endtask

  // core_rst_n falls at each cycle of a crossing write. A write that ends
  // normally after the release has its effect, any other is undone by the
  // reset. The next access falls in the first cycle after the release.
  task automatic sweep_core_reset(input int length);
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] expected;
    bit          slverr;
    bit          aborted;
    time         done_time;
    for (int k = 0; k <= length + 2; k++) begin
      new_value = $urandom() & 32'hFFFF_FFF8;
      @(posedge pclk);
      fork
        begin
          u_apb.transfer(1, REG_FRAME_ADDR, new_value, 4'hF, data, slverr, aborted);
          done_time = $time;
        end
        begin
          repeat (k) @(posedge pclk);
          #(0.7 + 3.1 * (k % 6));
          u_resets.pulse(1, 0, 0);
        end
      join
      expected = !slverr && done_time > u_resets.core_release_time ? new_value : FRAME_ADDR_INIT;
      if (done_time > u_resets.core_release_time) begin
        for (int tries = 0; tries < 100; tries++) begin
          try_access(0, REG_FRAME_ADDR, '0, data, slverr);
          if (!slverr) break;
        end
        if (data !== expected)
          fail($sformatf("FRAME_ADDR %h after a core reset at cycle %0d of a write, expected %h", data, k,
                         expected));
      end else begin
        first_access_after_core_reset($urandom() & 32'hFFFF_FFF8);
      end
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  task automatic print_perf();
    logic [31:0] dec_busy;
    logic [31:0] dec_records;
    logic [31:0] merge_records;
    logic [31:0] merge_span;
    logic [31:0] lat_index_ar;
    logic [31:0] lat_record_desc;
    logic [31:0] records;
    read_reg(REG_DEC_BUSY, dec_busy);
    read_reg(REG_DEC_RECORDS, dec_records);
    read_reg(REG_MERGE_RECORDS, merge_records);
    read_reg(REG_MERGE_SPAN, merge_span);
    read_reg(REG_LAT_INDEX_AR, lat_index_ar);
    read_reg(REG_LAT_RECORD_DESC, lat_record_desc);
    $display("[test] DEC_BUSY %0d DEC_RECORDS %0d MERGE_RECORDS %0d MERGE_SPAN %0d", dec_busy, dec_records,
             merge_records, merge_span);
    $display("[test] LAT_INDEX_AR max %0d count %0d, LAT_RECORD_DESC max %0d count %0d",
             lat_index_ar[7:0], lat_index_ar[31:8], lat_record_desc[7:0], lat_record_desc[31:8]);

    records = meta("dci4k", META_RECORDS) + meta("cprl2k", META_RECORDS);
    if (dec_records != records) fail($sformatf("DEC_RECORDS %0d, the model counts %0d", dec_records, records));
    if (merge_records != records) fail($sformatf("MERGE_RECORDS %0d, the model counts %0d", merge_records, records));
    if (lat_index_ar[31:8] == 0) fail("no qualified index-to-AR sample");
    if (lat_record_desc[31:8] == 0) fail("no qualified record-to-descriptor sample");
    if (lat_index_ar[7:0] > 4) fail($sformatf("index-to-AR latency %0d exceeds 4", lat_index_ar[7:0]));
    if (lat_record_desc[7:0] > 6) fail($sformatf("record-to-descriptor latency %0d exceeds 6", lat_record_desc[7:0]));
    if (dec_records == 0 || merge_span == 0) begin
      fail("performance counters are zero");
      return;
    end

    $display("FIGURE index_to_ar_cycles %0d", lat_index_ar[7:0]);
    $display("FIGURE record_to_desc_cycles %0d", lat_record_desc[7:0]);
    $display("FIGURE decoder_cycles_per_record %.3f", real'(dec_busy) / real'(dec_records));
    $display("FIGURE records_per_kcycle %.1f", real'(merge_records) * 1000.0 / real'(merge_span));
  endtask

  // A decoder takes its next packet while it decodes the current one, so the
  // first fetch of the next packet often goes out while its ID still owes
  // beats. Every busy decoder ID must show that.
  task automatic check_overlap();
    for (int id = 1; id <= MAX_ARID; id++) begin
      if (u_fabric.first_fetches[id] == 0) continue;
      $display("[test] ID %0d: %0d packet fetches, %0d while the ID owed beats", id, u_fabric.first_fetches[id],
               u_fabric.overlapped[id]);
      if (u_fabric.first_fetches[id] >= 50 && u_fabric.overlapped[id] * 10 < u_fabric.first_fetches[id])
        fail($sformatf("decoder of ID %0d overlaps only %0d of %0d packet fetches", id, u_fabric.overlapped[id],
                       u_fabric.first_fetches[id]));
    end
  endtask

  // Sustained workload: 4K frame with POC, then a 2K frame with five layers
  task automatic test_workload();
    longint      start_cycle;
    logic [31:0] descriptors;
    u_checker.ready_pct  = 95;
    u_fabric.ready_pct   = 85;
    u_fabric.latency_min = 6;
    u_fabric.latency_max = 40;
    u_fabric.gap_pct     = 5;
    power_up();
    start_cycle = core_cycle;
    queue_frame("dci4k", 0, BASE_A);
    queue_frame("cprl2k", 1, BASE_B);
    wait_descriptors("workload");
    $display("FIGURE cycles %0d", u_checker.last_accept_cycle - start_cycle);
    close_frames(meta("dci4k", META_IRQ) | meta("cprl2k", META_IRQ), meta("cprl2k", META_PACKETS));
    check_reg(REG_FRAME_COUNT, 32'd2, 32'hFFFF_FFFF, "FRAME_COUNT");
    descriptors = meta("dci4k", META_DESCRIPTORS) + meta("cprl2k", META_DESCRIPTORS);
    check_reg(REG_DESC_COUNT, descriptors, 32'hFFFF_FFFF, "DESC_COUNT");
    print_perf();
    check_overlap();
  endtask

  // Core reset alone in mid-frame with bursts owed on several IDs
  task automatic test_core_reset();
    int length;
    power_up();
    queue_frame("cprl2k", 0, BASE_A);
    wait_received("cprl2k", 4);
    reset_with_debt(1, 0, 0, 3);
    first_access_after_core_reset(BASE_B);
    configure();
    queue_frame("stuffing", 1, BASE_B);
    wait_descriptors("frame after the core reset");
    close_frames(meta("stuffing", META_IRQ), meta("stuffing", META_PACKETS));
    $display("[test] stale beats %0d (after release %0d, with SLVERR %0d)", u_fabric.stale_beats,
             u_fabric.stale_beats_after_release, u_fabric.stale_slverr_beats);
    if (u_fabric.stale_beats_after_release == 0) fail("no owed beat arrived after the core reset ended");

    measure_write(length);
    $display("[test] a crossing write takes %0d pclk cycles", length);
    sweep_core_reset(length);
    configure();
    sweep_held_ar(6);
    run_frame("small", 0, BASE_A);
  endtask

  // APB reset alone while a frame runs, swept across a crossing write
  task automatic test_apb_reset();
    int length;
    power_up();
    measure_write(length);
    $display("[test] a crossing write takes %0d pclk cycles", length);
    queue_frame("stuffing", 0, BASE_A);
    wait_received("stuffing", 10);
    sweep_apb_reset(length);
    wait_descriptors("frame under APB resets");
    close_frames(meta("stuffing", META_IRQ), meta("stuffing", META_PACKETS));
    run_frame("small", 1, BASE_B);
  endtask

  // Both block resets together with bursts owed, then the fabric reset alone
  // and all three together
  task automatic test_both_resets();
    power_up();
    queue_frame("stuffing", 0, BASE_A);
    wait_received("stuffing", 4);
    reset_with_debt(1, 1, 0, 2);
    first_access_after_core_reset(BASE_B);
    configure();
    run_frame("small", 1, BASE_B);
    if (u_fabric.stale_beats_after_release == 0) fail("no owed beat arrived after the resets ended");

    queue_frame("stuffing", 0, BASE_A);
    wait_received("stuffing", 4);
    reset_with_debt(0, 0, 1, 2);
    first_access_after_core_reset(BASE_A);
    configure();
    run_frame("small", 1, BASE_B);

    queue_frame("stuffing", 0, BASE_A);
    wait_received("stuffing", 4);
    reset_with_debt(1, 1, 1, 2);
    wait_core_ready();
    configure();
    run_frame("small", 1, BASE_B);
  endtask

  // Error response: interrupt, no new AR, then a core reset and a good frame
  task automatic test_bus_error();
    logic [31:0] data;
    power_up();
    u_fabric.stop_grace = STOP_GRACE;
    u_fabric.inject_error($urandom_range(300, 60));
    queue_frame("cprl2k", 0, BASE_A);
    while (!u_fabric.error_injected) core_cycles(1);
    wait_irq(32'h1 << IRQ_BUS_ERROR);
    read_reg(REG_STATUS, data);
    if (!data[STATUS_STOPPED]) fail($sformatf("STATUS %h does not show stopped", data));
    pclk_cycles(IRQ_DELAY);
    if (apb_irq !== 1'b1) fail("apb_irq low after the bus error");
    core_cycles(3000);
    if (u_fabric.ar_after_error != 0) fail("AR issued after the error response");
    $display("[test] last AR presented %0d cycles after the error beat", u_fabric.last_ar_after_error);
    u_resets.pulse(1, 0, 0);
    wait_core_ready();
    check_reg(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after the core reset");
    check_reg(REG_STATUS, 32'h0, 32'h1 << STATUS_STOPPED, "STATUS after the core reset");
    configure();
    run_frame("small", 1, BASE_B);
  endtask

  // Streams outside the supported set, then 42 layers
  task automatic test_unsupported();
    power_up();
    run_rejected_frame("unsupported", 0, BASE_A);
    run_rejected_frame("syn43", 1, BASE_B);
    run_frame("syn42", 0, BASE_A);
    check_reg(REG_DESC_COUNT, meta("syn42", META_DESCRIPTORS), 32'hFFFF_FFFF, "DESC_COUNT");
  endtask

  // Malformed streams. Without COD, with a QCD short of one subband, with a
  // TLM length that disagrees with Psot, with a second SIZ, with a packet
  // that runs past the end of its tile-part, with a second COD or QCD in the
  // main header and with two CODs or QCDs in a tile-part header, a frame is
  // dropped without stopping the block, and the next frame runs. The short QCD
  // case is parsed while the frame before it is still dispatched. A PLT entry
  // one byte longer than its packet stops the block until a core reset.
  task automatic test_malformed();
    power_up();
    run_rejected_frame("no_cod", 0, BASE_A);
    check_running("no_cod");

    queue_frame("small", 1, BASE_B);
    queue_frame("short_qcd", 0, BASE_A);
    parity_next = !parity_next;
    wait_irq(32'h1 << IRQ_UNSUPPORTED);
    $display("[test] short_qcd rejected with %0d descriptors of small still owed", u_checker.outstanding());
    if (u_checker.outstanding() == 0) fail("short_qcd was rejected only after small had ended");
    wait_descriptors("small ahead of short_qcd");
    close_frames(meta("small", META_IRQ) | meta("short_qcd", META_IRQ), -1);
    check_running("short_qcd");

    run_rejected_frame("bad_tlm", 0, BASE_A);
    check_running("bad_tlm");
    run_rejected_frame("second_siz", 1, BASE_B);
    check_running("second_siz");
    run_rejected_frame("past_end", 0, BASE_A);
    check_running("past_end");

    // second COD or QCD: stream error in the main header, unsupported in a
    // tile-part header
    run_rejected_frame("dup_cod", 1, BASE_B, 32'h1 << IRQ_STREAM_ERROR);
    check_running("dup_cod");
    run_rejected_frame("dup_qcd", 0, BASE_A, 32'h1 << IRQ_STREAM_ERROR);
    check_running("dup_qcd");
    run_rejected_frame("tile_cod", 1, BASE_B, 32'h1 << IRQ_UNSUPPORTED);
    check_running("tile_cod");
    run_rejected_frame("tile_qcd", 0, BASE_A, 32'h1 << IRQ_UNSUPPORTED);
    check_running("tile_qcd");

    run_frame("small", 0, BASE_A);
    check_reg(REG_FRAME_COUNT, 32'd2, 32'hFFFF_FFFF, "FRAME_COUNT");
    check_reg(REG_DESC_COUNT, 2 * meta("small", META_DESCRIPTORS), 32'hFFFF_FFFF, "DESC_COUNT");

    run_stopping_frame("bad_plt", 1, BASE_B);
    u_resets.pulse(1, 0, 0);
    wait_core_ready();
    configure();
    run_frame("small", 0, BASE_A);
  endtask

  task automatic check_running(input string name);
    logic [31:0] data;
    read_reg(REG_STATUS, data);
    if (data[STATUS_STOPPED] || !data[STATUS_START_READY])
      fail($sformatf("STATUS %h after %s, expected running and ready for a frame", data, name));
  endtask

  // A frame that must stop the block: its interrupt, STATUS.stopped and no
  // new AR. Descriptors built before the stop may still be sent, so they are
  // counted and not checked.
  task automatic run_stopping_frame(input string name, input int slot, input logic [31:0] base);
    logic [31:0] data;
    logic [31:0] frames_before;
    longint      ar_before;
    load_meta(name);
    read_reg(REG_FRAME_COUNT, frames_before);
    if (meta(name, META_IRQ) != (32'h1 << IRQ_HEADER_ERROR))
      fail($sformatf("case %s expects interrupt bits %h", name, meta(name, META_IRQ)));
    u_checker.unchecked = 1;
    queue_frame(name, slot, base);
    wait_irq(meta(name, META_IRQ));
    read_reg(REG_STATUS, data);
    if (!data[STATUS_STOPPED]) fail($sformatf("STATUS %h does not show stopped after %s", data, name));
    ar_before = u_fabric.ar_count;
    core_cycles(1000);
    if (u_fabric.ar_count != ar_before)
      fail($sformatf("%0d AR issued while stopped after %s", u_fabric.ar_count - ar_before, name));
    read_reg(REG_IRQ_STATUS, data);
    if (data !== meta(name, META_IRQ)) fail($sformatf("IRQ_STATUS %h after %s, expected %h", data, name,
                                                      meta(name, META_IRQ)));
    pclk_cycles(IRQ_DELAY);
    if (apb_irq !== 1'b1) fail("apb_irq low with header_error set");
    check_reg(REG_FRAME_COUNT, frames_before, 32'hFFFF_FFFF, "FRAME_COUNT after the stop");
    $display("[test] %s stopped the block, %0d descriptors sent before the stop", name, u_checker.unchecked_count);
  endtask

  // test_mode rises in mid-frame with no reset and the frame completes. In
  // test mode every reset pin drives its logic directly: a core reset, an APB
  // reset swept across a crossing write and a core reset with bursts owed.
  // Then test_mode falls and a frame runs in functional mode.
  task automatic test_test_mode();
    int length;
    power_up();
    measure_write(length);
    queue_frame("stuffing", 0, BASE_A);
    wait_received("stuffing", 4);
    #($urandom_range(7000, 0) / 1000.0);
    test_mode = 1;
    wait_descriptors("frame with test_mode raised");
    close_frames(meta("stuffing", META_IRQ), meta("stuffing", META_PACKETS));

    queue_frame("stuffing", 1, BASE_B);
    wait_received("stuffing", 4);
    core_reset_at_once();
    wait_core_ready();
    configure();
    run_frame("small", 0, BASE_A);

    queue_frame("stuffing", 1, BASE_B);
    wait_received("stuffing", 10);
    sweep_apb_reset(length);
    wait_descriptors("frame under APB resets in test mode");
    close_frames(meta("stuffing", META_IRQ), meta("stuffing", META_PACKETS));

    queue_frame("stuffing", 0, BASE_A);
    wait_received("stuffing", 4);
    reset_with_debt(1, 0, 0, 2);
    wait_core_ready();
    configure();
    run_frame("small", 1, BASE_B);

    #($urandom_range(7000, 0) / 1000.0);
    test_mode = 0;
    u_resets.pulse(1, 0, 0);
    wait_core_ready();
    configure();
    run_frame("small", 0, BASE_A);
  endtask

  // With the core synchronizer passed by, the descriptor port falls idle
  // within the cycle in which core_rst_n falls. Through the synchronizer it
  // would stay valid for two more edges.
  task automatic core_reset_at_once();
    longint edges;
    bit     found;
    found = 0;
    for (int n = 0; n < 20000 && !found; n++) begin
      @(negedge core_clk);
      found = desc_valid === 1'b1;
    end
    if (!found) fail("no descriptor offered to reset against in test mode");
    #(1.0);
    edges = core_cycle;
    fork
      u_resets.pulse(1, 0, 0);
      begin
        #(0.5);
        if (core_cycle != edges) fail("a core_clk edge came before the test-mode reset was judged");
        if (desc_valid !== 1'b0) fail("desc_valid still high 0.5 ns after core_rst_n fell in test mode");
        else $display("[test] desc_valid low 0.5 ns after core_rst_n fell in test mode, cycle %0d", core_cycle);
      end
    join
  endtask

  // Index overflow, then empty packets with the first fetch probed
  task automatic test_overflow();
    power_up();
    run_rejected_frame("overflow", 0, BASE_A);
    run_probed_frame("empty", 1, BASE_B);
  endtask

  // First fetch probed, then long descriptor back-pressure
  task automatic test_backpressure();
    power_up();
    u_checker.long_stall  = 1;
    u_checker.stall_count = 4;
    u_checker.ready_pct   = 90;
    u_checker.stall_min   = 1500;
    u_checker.stall_max   = 3000;
    u_checker.burst_min   = 300;
    u_checker.burst_max   = 1500;
    u_fabric.ready_pct   = 60;
    u_fabric.latency_max = 60;
    run_probed_frame("cprl2k", 0, BASE_A);
    $display("[test] desc_ready low for %0d cycles", u_checker.stall_cycles);
  endtask

  // Marker reader seeks at each SOD while the decoders of the frame before
  // keep the AR channel busy. Each burst that reaches past an SOD starts a
  // stall of decoder ARs, so the reader's next request is still waiting when
  // it seeks back, and its beats must be dropped.
  task automatic test_seek();
    power_up();
    u_fabric.seek_stall  = 1;
    u_fabric.latency_max = 60;
    queue_frame("syn42", 0, BASE_A);
    queue_frame("empty", 1, BASE_B);
    wait_descriptors("seek");
    close_frames(meta("syn42", META_IRQ) | meta("empty", META_IRQ), meta("empty", META_PACKETS));
    $display("[test] %0d seek stalls", u_fabric.seek_stalls);
    if (u_fabric.seek_stalls < 6) fail($sformatf("only %0d seek stalls", u_fabric.seek_stalls));
  endtask

  // Register behaviour, then small and stuffing, from a random state
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    longint      ar_count_before;
    logic [11:0] unmapped [10] = '{12'h002, 12'h011, 12'h028, 12'h02C, 12'h03C, 12'h05C, 12'h060, 12'h100,
                                   12'h800, 12'hFFC};
    logic [11:0] read_only [12] = '{REG_ID, REG_STATUS, REG_FRAME_COUNT, REG_PACKET_COUNT, REG_DESC_COUNT,
                                    REG_DEC_BUSY, REG_DEC_RECORDS, REG_MERGE_RECORDS, REG_MERGE_SPAN,
                                    REG_LAT_INDEX_AR, REG_LAT_RECORD_DESC, REG_ID};

    // Random state: part of a frame, then both block resets at random offsets
    power_up();
    queue_frame("small", 0, BASE_A);
    core_cycles($urandom_range(1000, 50));
    fork
      begin
        #($urandom_range(7000, 0) / 1000.0);
        u_resets.pulse(1, 0, 0);
      end
      begin
        #($urandom_range(90000, 0) / 1000.0);
        u_resets.pulse(0, 1, 0);
      end
    join
    wait_core_ready();

    // Reset values
    for (int polls = 0; polls < 50; polls++) begin
      read_reg(REG_STATUS, data);
      if (data == 32'h8) break;
    end
    if (data !== 32'h8) fail($sformatf("STATUS %h after reset, expected 8", data));
    check_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after reset");
    check_reg(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after reset");
    check_reg(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after reset");
    check_reg(REG_FRAME_ADDR, FRAME_ADDR_INIT, 32'hFFFF_FFFF, "FRAME_ADDR after reset");
    check_reg(REG_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT after reset");
    check_reg(REG_PACKET_COUNT, 32'h0, 32'hFFFF_FFFF, "PACKET_COUNT after reset");
    check_reg(REG_DESC_COUNT, 32'h0, 32'hFFFF_FFFF, "DESC_COUNT after reset");

    // Read/write fields, reserved bits read 0
    write_reg(REG_CTRL, 32'hFFFF_FFFF);
    check_reg(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after writing all ones");
    write_reg(REG_CTRL, 32'h0);
    check_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after writing 0");
    for (int n = 0; n < 4; n++) begin
      value = n == 0 ? 32'h15 : n == 1 ? 32'h2A : n == 2 ? 32'hFFFF_FFFF : 32'h0;
      write_reg(REG_IRQ_ENABLE, value);
      check_reg(REG_IRQ_ENABLE, value & IRQ_ALL, 32'hFFFF_FFFF, "IRQ_ENABLE");
    end
    for (int n = 0; n < 4; n++) begin
      value = n == 0 ? 32'hA5A5_5A58 : n == 1 ? 32'h5A5A_A5A0 : n == 2 ? 32'hFFFF_FFF8 : $urandom() & 32'hFFFF_FFF8;
      write_reg(REG_FRAME_ADDR, value);
      check_reg(REG_FRAME_ADDR, value, 32'hFFFF_FFFF, "FRAME_ADDR");
    end
    write_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    check_reg(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a write with nothing pending");

    // Refused accesses: unmapped, read-only, partial strobes
    foreach (unmapped[n]) begin
      expect_slverr(0, unmapped[n], 4'h0);
      expect_slverr(1, unmapped[n], 4'hF);
    end
    foreach (read_only[n]) expect_slverr(1, read_only[n], 4'hF);
    check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a refused write");
    for (int n = 0; n < 4; n++) expect_slverr(1, REG_FRAME_ADDR, n == 0 ? 4'h1 : n == 1 ? 4'h7 : n == 2 ? 4'hE : 4'h0);
    check_reg(REG_FRAME_ADDR, value, 32'hFFFF_FFFF, "FRAME_ADDR after refused writes");

    // Write-only registers read 0
    check_reg(REG_FRAME_START, 32'h0, 32'hFFFF_FFFF, "FRAME_START read");
    check_reg(REG_PERF_CTRL, 32'h0, 32'hFFFF_FFFF, "PERF_CTRL read");

    // FRAME_START is taken with the enable low, and the frame waits for it.
    // A later FRAME_ADDR write does not move the queued frame.
    write_reg(REG_IRQ_ENABLE, IRQ_ALL);
    ar_count_before = u_fabric.ar_count;
    queue_frame("small", 0, BASE_A, 1);
    if (start_refused) begin
      write_reg(REG_CTRL, 32'h1);
      queue_frame("small", 0, BASE_A);
    end else begin
      write_reg(REG_FRAME_ADDR, BASE_B);
      core_cycles(2000);
      if (u_fabric.ar_count != ar_count_before) fail("AR issued with CTRL.enable clear");
      write_reg(REG_CTRL, 32'h1);
    end
    wait_descriptors("small");
    close_frames(meta("small", META_IRQ), meta("small", META_PACKETS));

    // Performance counters count, then clear
    read_reg(REG_MERGE_RECORDS, data);
    if (data != meta("small", META_RECORDS))
      fail($sformatf("MERGE_RECORDS %0d after small, the model counts %0d", data, meta("small", META_RECORDS)));
    write_reg(REG_PERF_CTRL, 32'h1);
    for (logic [11:0] addr = REG_DEC_BUSY; addr <= REG_LAT_RECORD_DESC; addr += 4)
      check_reg(addr, 32'h0, 32'hFFFF_FFFF, $sformatf("performance register %h after clear", addr));

    // Interrupt line with the enable clear, then set
    write_reg(REG_IRQ_ENABLE, 32'h0);
    run_frame_masked("stuffing", 1, BASE_B);

    check_reg(REG_FRAME_COUNT, 32'd2, 32'hFFFF_FFFF, "FRAME_COUNT");
    check_reg(REG_DESC_COUNT, 32'(descriptors_since_reset), 32'hFFFF_FFFF, "DESC_COUNT");
  endtask

  // Frame with every interrupt masked: the line stays low until enabled
  task automatic run_frame_masked(input string name, input int slot, input logic [31:0] base);
    logic [31:0] data;
    queue_frame(name, slot, base);
    wait_descriptors(name);
    wait_irq(meta(name, META_IRQ));
    pclk_cycles(IRQ_DELAY);
    if (apb_irq !== 1'b0) fail("apb_irq high with IRQ_ENABLE clear");
    write_reg(REG_IRQ_ENABLE, 32'h1 << IRQ_FRAME_DONE);
    pclk_cycles(IRQ_DELAY);
    if (apb_irq !== 1'b1) fail("apb_irq low with frame_done enabled");
    write_reg(REG_IRQ_ENABLE, IRQ_ALL);
    close_frames(meta(name, META_IRQ), meta(name, META_PACKETS));
  endtask

  // ===========================================================================
  // Run control
  // ===========================================================================
  int watchdog_us;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", cases_root)) cases_root = "build/cases";
    void'($urandom(seed));
    case (test_name)
      "workload":     watchdog_us = 4000;
      "backpressure": watchdog_us = 3000;
      default:        watchdog_us = 2000;
    endcase
    if ($value$plusargs("watchdog_us=%d", watchdog_us)) ;
    $display("[test] %s, seed %0d, core_clk %.4f ns", test_name, seed, core_period_ns);

    case (test_name)
      "workload":     test_workload();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "both_resets":  test_both_resets();
      "bus_error":    test_bus_error();
      "unsupported":  test_unsupported();
      "malformed":    test_malformed();
      "overflow":     test_overflow();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      "seek":         test_seek();
      "test_mode":    test_test_mode();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    core_cycles(500);
    if (!u_checker.idle()) fail("descriptors still expected at the end");
    $display("[test] %0d frames, %0d descriptors, %0d AR, %0d beats, %0d APB accesses, up to %0d IDs busy",
             frames_started, u_checker.accepted_total, u_fabric.ar_count, u_fabric.beat_count,
             u_apb.accesses, u_fabric.max_ids_busy);
    finish();
  end

  initial begin
    #1;
    #(real'(watchdog_us) * 1000.0);
    fail($sformatf("watchdog: %s still running after %0d us", test_name, watchdog_us));
    finish();
  end

  task automatic finish();
    if (test_name != "workload") $display("FIGURE cycles %0d", core_cycle);
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", total_errors());
    $finish;
  endtask

endmodule
