// -----------------------------------------------------------------------------
// sacile_t2p_frames_tb.sv : frame end and busy testbench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sacile_t2p_frames_tb;

  // ===========================================================================
  // Bench constants
  // ===========================================================================
  localparam real         CORE_RESET_NS      = 80.0;
  localparam real         APB_RESET_NS       = 40.0;
  localparam real         FABRIC_RESET_NS    = 80.0;
  localparam int          RESET_SAMPLE_EDGES = 2;
  localparam real         PCLK_NS            = 20.0;
  localparam real         PCLK_PHASE_NS      = 3.3;
  localparam int          HANG_CYCLES        = 50000;
  localparam int          RESYNC_CYCLES      = 3000;
  localparam int          MAX_ARID           = 8;
  localparam logic [31:0] ID_VALUE           = 32'h5432_0001;

  // Every case is placed three times in the fabric model, so that the frames
  // in flight together never share a base
  localparam logic [31:0] REGION_BASE_0      = 32'h1000_0F28;
  localparam logic [31:0] REGION_BASE_1      = 32'h2345_6A40;
  localparam int          IMAGE_WORDS        = 16384;
  localparam int          COPIES             = 3;
  localparam int          MAX_IMAGES         = 64;

  localparam int          MAX_FRAMES         = 2048;
  localparam int          MAX_READS          = 8192;
  localparam int          SHOWN_FAULTS       = 10;

  // apb_irq follows IRQ_STATUS within one core_clk cycle and four pclk
  // cycles, but a clear takes effect in the core before its write completes
  // at the port by a crossing of unknown length, so the pin is judged only
  // from 20 pclk cycles after the clear
  localparam real         IRQ_SETTLE_NS      = 400.0;

  // straight_end: descriptors left when Tier-1 stops, and the stall
  localparam int          HELD_LEFT          = 4;
  localparam int          HELD_CYCLES        = 20000;
  localparam int          LAST_HOLD_CYCLES   = 3000;

  // descriptors that may still pass once desc_ready is taken low
  localparam int          STOP_MARGIN        = 6;

  // five_in_flight: Tier-1 rate while the frames gather, and the hold
  localparam int          SLOW_READY_PCT     = 2;
  localparam int          FIVE_FRAMES        = 5;
  localparam int          FIVE_HOLD_CYCLES   = 1500;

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

  localparam int          IRQ_FRAME_DONE      = 0;
  localparam logic [31:0] IRQ_ALL             = 32'h3F;
  localparam int          STATUS_BUSY         = 0;
  localparam int          STATUS_PARSE_BUSY   = 1;
  localparam int          STATUS_START_READY  = 3;

  localparam int          META_WORDS          = 0;
  localparam int          META_DESCRIPTORS    = 1;
  localparam int          META_PACKETS        = 2;
  localparam int          META_IRQ            = 3;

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
  bit               parity_next;
  logic [7:0][31:0] meta_of [string];

  int               early_done      = 0;
  int               busy_gaps       = 0;
  int               busy_judged     = 0;
  int               idle_faults     = 0;
  int               rounds_run      = 0;
  int               wrong_base      = 0;
  int               round_refused   = 0;
  int               starts_refused  = 0;
  int               flight_peak     = 0;
  int               count_in_flight = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 4 * SHOWN_FAULTS) $error("[frames] %s", text);
    else if (errors == 4 * SHOWN_FAULTS + 1) $error("[frames] further faults are counted only");
  endfunction

  function automatic int total_errors();
    return errors + u_fabric.errors + u_apb.errors + u_checker.errors;
  endfunction

  function automatic string at_time(input real when);
    return $sformatf("%.1f ns", when);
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
  // Codestream images in the fabric model
  // ===========================================================================
  // The fabric model holds one region per slot. The first image of a slot is
  // loaded by the model itself, which sets the region's base; the others are
  // written into the region's memory behind it.
  logic [63:0] image_words [0:IMAGE_WORDS-1];
  logic [31:0] image_base  [MAX_IMAGES];
  int          image_count = 0;
  int          first_image [string];
  int          next_copy   [string];

  task automatic place_case(input string name);
    string       path;
    int          words;
    int          slot;
    int          row;
    logic [31:0] base;
    logic [63:0] word;
    if (first_image.exists(name)) return;
    load_meta(name);
    path  = {case_dir(name), "/mem.hex"};
    words = int'(meta(name, META_WORDS));
    if (words == 0 || words > IMAGE_WORDS) begin
      fail($sformatf("case %s has %0d words, an image holds %0d", name, words, IMAGE_WORDS));
      return;
    end
    if (image_count + COPIES > MAX_IMAGES) begin
      fail($sformatf("no room for the images of %s", name));
      return;
    end
    first_image[name] = image_count;
    next_copy[name]   = 0;
    for (int copy = 0; copy < COPIES; copy++) begin
      slot = image_count % 2;
      row  = image_count / 2;
      base = (slot == 0 ? REGION_BASE_0 : REGION_BASE_1) + 32'(row * IMAGE_WORDS * 8);
      image_base[image_count] = base;
      if (row == 0) begin
        u_fabric.load(slot, path, base, words);
      end else begin
        $readmemh(path, image_words, 0, words - 1);
        for (int i = 0; i < IMAGE_WORDS; i++) begin
          word = i < words ? image_words[i] : 64'h0;
          if (slot == 0) u_fabric.mem_0[row * IMAGE_WORDS + i] = word;
          else           u_fabric.mem_1[row * IMAGE_WORDS + i] = word;
        end
      end
      image_count++;
    end
  endtask

  function automatic logic [31:0] take_image(input string name);
    int copy;
    copy            = next_copy[name];
    next_copy[name] = (copy + 1) % COPIES;
    return image_base[first_image[name] + copy];
  endfunction

  // ===========================================================================
  // Frames
  // ===========================================================================
  // Frames are numbered in the order of their FRAME_START, which is the
  // checker's order. Frames that end with frame_done are also numbered in
  // the order of their completion, which FRAME_COUNT counts.
  string       frame_name        [MAX_FRAMES];
  logic [31:0] frame_base        [MAX_FRAMES];
  int          frame_descriptors [MAX_FRAMES];
  int          frame_words       [MAX_FRAMES];
  logic [31:0] frame_irq         [MAX_FRAMES];
  int          frame_done_index  [MAX_FRAMES];
  real         frame_begin       [MAX_FRAMES];
  real         frame_queued      [MAX_FRAMES];
  real         frame_last        [MAX_FRAMES];
  real         frame_until       [MAX_FRAMES];
  int          done_frame        [MAX_FRAMES];
  logic [2:0]  frame_reported    [MAX_FRAMES];
  int          frame_total       = 0;
  int          completing_total  = 0;
  logic [31:0] round_irq         = '0;

  // Descriptors are counted at the port, whatever the checker makes of
  // them, and frame f owns the transfers up to frame_end[f]. The time of a
  // frame's last transfer is kept; a frame without descriptors has none.
  // A core reset that resynchronizes the bench after a fault clears
  // FRAME_COUNT, so its count is shifted.
  longint transfers      = 0;
  longint queued_total   = 0;
  longint frame_end      [MAX_FRAMES];
  int     last_seen      = 0;
  int     count_shift    = 0;

  // Every descriptor must address its own frame's codestream, which no
  // other frame's image overlaps
  always @(posedge core_clk) begin
    if (block_rst_n === 1'b1 && desc_valid === 1'b1 && desc_ready === 1'b1) begin
      if (last_seen < frame_total) check_base(last_seen, desc_data[31:0]);
      transfers++;
    end
    while (last_seen < frame_total && transfers >= frame_end[last_seen]) begin
      frame_last[last_seen] = $realtime;
      last_seen++;
    end
  end

  function automatic void check_base(input int f, input logic [31:0] address);
    logic [31:0] offset;
    int          owner;
    offset = address - frame_base[f];
    if (offset < 32'(frame_words[f] * 8)) return;
    owner = -1;
    for (int g = 0; g < frame_total; g++)
      if (address - frame_base[g] < 32'(frame_words[g] * 8)) owner = g;
    wrong_base++;
    if (wrong_base <= SHOWN_FAULTS)
      fail($sformatf("descriptor %0d of frame %0d (%s, base %h) has seg_addr %h, %s", frame_descriptors[f] - remaining(f),
                     f, frame_name[f], frame_base[f], address,
                     owner < 0 ? "in no frame's codestream"
                               : $sformatf("in the codestream of frame %0d (%s, base %h)", owner, frame_name[owner],
                                           frame_base[owner])));
    else
      errors++;
  endfunction

  // Descriptors of frame f still to be transferred
  function automatic int remaining(input int f);
    longint left;
    left = frame_end[f] - transfers;
    if (left > longint'(frame_descriptors[f])) left = longint'(frame_descriptors[f]);
    return left < 0 ? 0 : int'(left);
  endfunction

  function automatic bit complete(input int f);
    return transfers >= frame_end[f];
  endfunction

  // Last moment at which frame f is known to be still in flight
  function automatic real flight_end(input int f);
    real bound;
    bound = frame_until[f];
    if (frame_descriptors[f] != 0 && f < last_seen && frame_last[f] > bound) bound = frame_last[f];
    return bound;
  endfunction

  // Frames known to be in flight together at 'when'. At the present time a
  // frame with descriptors still to come counts as well.
  function automatic int known_in_flight(input real when, input bit now);
    int known;
    known = 0;
    for (int f = judge_first; f < frame_total; f++)
      if (frame_queued[f] <= when && (flight_end(f) >= when || (now && frame_descriptors[f] != 0 && !complete(f))))
        known++;
    if (known > flight_peak) flight_peak = known;
    return known;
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

  // A read with the times that bound its sampling in the core: after the
  // pclk edge that starts its setup, before the edge that completes it
  task automatic timed_read(input logic [11:0] addr, output logic [31:0] data, output real started,
                            output real ended);
    @(posedge pclk);
    started = $realtime;
    u_apb.read(addr, data);
    ended = $realtime;
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    for (int tries = 0; tries < 200; tries++) begin
      @(posedge pclk);
      u_apb.transfer(0, REG_ID, '0, 4'h0, data, slverr, aborted);
      if (!slverr && !aborted) begin
        if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
        return;
      end
      pclk_cycles(2);
    end
    fail("register file still answers PSLVERR 200 accesses after reset");
  endtask

  logic [31:0] irq_enable_value;

  task automatic power_up(input logic [31:0] irq_enable);
    #(1.7);
    u_resets.pulse(1, 1, 1);
    irq_enable_value = irq_enable;
    wait_core_ready();
    write_reg(REG_IRQ_ENABLE, irq_enable);
    write_reg(REG_CTRL, 32'h1);
  endtask

  // ===========================================================================
  // STATUS reads and end-of-frame probes
  // ===========================================================================
  real         read_started [MAX_READS];
  real         read_ended   [MAX_READS];
  logic [31:0] read_value   [MAX_READS];
  int          read_count   = 0;
  int          judge_first  = 0;

  real         last_clear_end   = -1.0;
  int          irq_done_floor   = 0;
  logic [31:0] last_count       = '0;
  bit          pin_watch        = 0;
  real         pin_armed        = 0.0;
  logic [2:0]  surplus_reported = '0;

  task automatic read_status(output logic [31:0] value);
    real started;
    real ended;
    timed_read(REG_STATUS, value, started, ended);
    if (read_count < MAX_READS) begin
      read_started[read_count] = started;
      read_ended[read_count]   = ended;
      read_value[read_count]   = value;
      read_count++;
    end
  endtask

  // frame_done of the completing frame with index 'order' was seen by
  // 'source' (0 FRAME_COUNT, 1 IRQ_STATUS, 2 apb_irq) at time 'when': its
  // last descriptor must have been transferred. Each source reports a frame
  // once.
  function automatic void done_seen(input int order, input int source, input string shown, input real when);
    int f;
    if (order >= completing_total) begin
      if (!surplus_reported[source])
        fail($sformatf("%s shows frame_done at %s, but only %0d frames that complete were queued", shown,
                       at_time(when), completing_total - count_shift));
      surplus_reported[source] = 1'b1;
      return;
    end
    f = done_frame[order];
    if (!complete(f)) begin
      if (frame_reported[f] == 0) early_done++;
      if (!frame_reported[f][source])
        fail($sformatf("%s shows frame_done of frame %0d (%s) at %s with %0d of its %0d descriptors not yet transferred",
                       shown, f, frame_name[f], at_time(when), remaining(f), frame_descriptors[f]));
      frame_reported[f][source] = 1'b1;
    end
  endfunction

  // FRAME_COUNT k: the first k completing frames are done, the others are
  // still in flight at the read's start
  task automatic probe_count(output logic [31:0] count);
    real started;
    real ended;
    timed_read(REG_FRAME_COUNT, count, started, ended);
    last_count = count;
    if (count != 0) done_seen(count_shift + int'(count) - 1, 0, $sformatf("FRAME_COUNT %0d", count), ended);
    for (int f = judge_first; f < frame_total; f++)
      if (frame_done_index[f] >= count_shift + int'(count) && started > frame_until[f]) frame_until[f] = started;
    count_in_flight = known_in_flight(started, 0);
  endtask

  // IRQ_STATUS: a clear bit shows that the event of every frame started
  // since the last clear has not happened at the read's start. frame_done
  // set comes first from the frame that follows the count at the last clear.
  task automatic probe_irq(output logic [31:0] value);
    real started;
    real ended;
    timed_read(REG_IRQ_STATUS, value, started, ended);
    if (value[IRQ_FRAME_DONE]) done_seen(irq_done_floor, 1, $sformatf("IRQ_STATUS %h", value), ended);
    for (int f = judge_first; f < frame_total; f++)
      if (frame_begin[f] > last_clear_end && (value & frame_irq[f]) == 0 && started > frame_until[f])
        frame_until[f] = started;
  endtask

  task automatic clear_irq();
    logic [31:0] count;
    pin_armed = 1.0e30;
    probe_count(count);
    irq_done_floor = count_shift + int'(count);
    write_reg(REG_IRQ_STATUS, IRQ_ALL);
    last_clear_end = $realtime;
    pin_armed      = last_clear_end + IRQ_SETTLE_NS;
    round_irq      = '0;
  endtask

  // apb_irq carries frame_done alone in the frame end tests
  always @(posedge pclk)
    if (pin_watch && apb_irq === 1'b1 && $realtime > pin_armed) done_seen(irq_done_floor, 2, "apb_irq", $realtime);

  // Probes alternate through a hold of Tier-1
  task automatic probe_for(input int cycles);
    logic [31:0] value;
    longint      deadline;
    deadline = core_cycle + longint'(cycles);
    while (core_cycle < deadline) begin
      probe_count(value);
      probe_irq(value);
    end
  endtask

  // Every STATUS read that starts after a frame was queued and ends while
  // that frame is known to be in flight must read busy
  task automatic judge_status(input string what);
    int  shown;
    int  owner;
    real bound;
    shown = 0;
    for (int r = 0; r < read_count; r++) begin
      owner = -1;
      for (int f = judge_first; f < frame_total && owner < 0; f++) begin
        bound = flight_end(f);
        if (frame_queued[f] <= read_started[r] && read_ended[r] < bound) owner = f;
      end
      if (owner < 0) continue;
      busy_judged++;
      if (!read_value[r][STATUS_BUSY]) begin
        busy_gaps++;
        if (shown < SHOWN_FAULTS)
          fail($sformatf("%s: STATUS %h read from %s to %s, busy low while frame %0d (%s) is in flight (queued at %s, in flight at least until %s)",
                         what, read_value[r], at_time(read_started[r]), at_time(read_ended[r]), owner,
                         frame_name[owner], at_time(frame_queued[owner]), at_time(flight_end(owner))));
        else
          errors++;
        shown++;
      end
    end
    read_count = 0;
  endtask

  // ===========================================================================
  // Frame start and end
  // ===========================================================================
  task automatic start_frame(input string name, output int number);
    logic [31:0] data;
    logic [31:0] base;
    bit          slverr;
    bit          aborted;
    real         started;
    place_case(name);
    base   = take_image(name);
    number = frame_total;
    if (number >= MAX_FRAMES) begin
      fail("frame table full");
      return;
    end
    frame_name[number]        = name;
    frame_base[number]        = base;
    frame_descriptors[number] = int'(meta(name, META_DESCRIPTORS));
    frame_words[number]       = int'(meta(name, META_WORDS));
    frame_irq[number]         = meta(name, META_IRQ);
    frame_until[number]       = -1.0;
    frame_last[number]        = -1.0;
    frame_begin[number]       = 1.0e30;
    frame_queued[number]      = 1.0e30;
    frame_done_index[number]  = frame_irq[number][IRQ_FRAME_DONE] ? completing_total : -1;
    frame_reported[number]    = '0;
    queued_total              = queued_total + longint'(frame_descriptors[number]);
    frame_end[number]         = queued_total;
    if (frame_irq[number][IRQ_FRAME_DONE]) begin
      done_frame[completing_total] = number;
      completing_total++;
    end
    frame_total++;
    round_irq = round_irq | frame_irq[number];

    u_checker.expect_frame(case_dir(name), base, parity_next, frame_descriptors[number]);
    if (frame_irq[number][IRQ_FRAME_DONE]) parity_next = !parity_next;
    write_reg(REG_FRAME_ADDR, base);
    for (int tries = 0; tries < 4000; tries++) begin
      @(posedge pclk);
      started = $realtime;
      u_apb.transfer(1, REG_FRAME_START, 32'h1, 4'hF, data, slverr, aborted);
      if (aborted) fail("FRAME_START aborted");
      if (!slverr) begin
        frame_begin[number]  = started;
        frame_queued[number] = $realtime;
        void'(known_in_flight(frame_queued[number], 1));
        return;
      end
      starts_refused++;
      pclk_cycles(16);
    end
    fail($sformatf("FRAME_START for %s refused 4000 times", name));
  endtask

  // Wait until every queued frame has all its descriptors. Once the checker
  // has refused a descriptor the frame can never complete, so the wait is
  // then short.
  task automatic wait_descriptors(input string what, input int refused_before, output bit hung);
    longint last_count_seen;
    longint quiet;
    longint limit;
    last_count_seen = u_checker.accepted_total;
    quiet           = 0;
    hung            = 0;
    while (!u_checker.idle() && !hung) begin
      core_cycles(16);
      if (u_checker.accepted_total != last_count_seen) begin
        last_count_seen = u_checker.accepted_total;
        quiet           = 0;
      end else begin
        quiet += 16;
      end
      limit = u_checker.errors > refused_before ? longint'(RESYNC_CYCLES) : longint'(HANG_CYCLES);
      if (quiet > limit) begin
        fail($sformatf("%s: no descriptor for %0d cycles, %0d still expected", what, quiet, u_checker.outstanding()));
        u_checker.report_missing();
        hung = 1;
      end
    end
  endtask

  // After a fault the checker and the block no longer agree on the frames,
  // so a core reset starts both afresh and the next round runs on its own
  task automatic resync(input string what);
    $display("[frames] %s: core reset to resynchronize after a fault, cycle %0d", what, core_cycle);
    u_resets.pulse(1, 0, 0);
    wait_core_ready();
    write_reg(REG_IRQ_ENABLE, irq_enable_value);
    write_reg(REG_CTRL, 32'h1);
    core_cycles(4);
    queued_total   = transfers;
    last_seen      = frame_total;
    count_shift    = completing_total;
    parity_next    = 0;
    last_clear_end = $realtime;
    pin_armed      = last_clear_end + IRQ_SETTLE_NS;
    irq_done_floor = completing_total;
    round_irq      = '0;
  endtask

  // Every frame of the round has ended: descriptors, FRAME_COUNT and the
  // interrupt bits. Then STATUS must read idle.
  task automatic finish_round(input string what);
    logic [31:0] count;
    logic [31:0] irq;
    logic [31:0] status;
    bit          ended;
    bit          hung;
    wait_descriptors(what, round_refused, hung);
    if (hung || u_checker.errors != round_refused) begin
      judge_status(what);
      resync(what);
      judge_first   = frame_total;
      round_refused = u_checker.errors;
      rounds_run++;
      return;
    end
    ended = 0;
    for (int polls = 0; polls < 400 && !ended; polls++) begin
      probe_count(count);
      probe_irq(irq);
      ended = count_shift + int'(count) >= completing_total && (irq & round_irq) == round_irq;
      if (!ended) pclk_cycles(10);
    end
    if (!ended) fail($sformatf("%s: FRAME_COUNT %0d of %0d, IRQ_STATUS %h of %h", what, count, completing_total, irq,
                               round_irq));
    if (count_shift + int'(count) != completing_total)
      fail($sformatf("%s: FRAME_COUNT %0d, %0d frames completed", what, count, completing_total - count_shift));
    if (irq != round_irq) fail($sformatf("%s: IRQ_STATUS %h, expected %h", what, irq, round_irq));
    judge_status(what);

    @(posedge pclk);
    u_apb.read(REG_STATUS, status);
    if (status[STATUS_BUSY]) begin
      idle_faults++;
      fail($sformatf("%s: STATUS %h busy after every queued frame is done or dropped", what, status));
    end
    judge_first   = frame_total;
    round_refused = u_checker.errors;
    rounds_run++;
  endtask

  // ===========================================================================
  // Tier-1 control
  // ===========================================================================
  task automatic set_ready(input int percent);
    @(negedge core_clk);
    u_checker.ready_pct = percent;
  endtask

  // desc_ready high for one cycle at a time until count descriptors of
  // frame f have been taken
  task automatic take_one_by_one(input int f, input int count);
    int target;
    target = remaining(f) - count;
    for (int tries = 0; tries < 20000 && remaining(f) > target; tries++) begin
      @(negedge core_clk);
      u_checker.ready_pct = 100;
      @(negedge core_clk);
      u_checker.ready_pct = 0;
      @(negedge core_clk);
    end
    if (remaining(f) != target)
      fail($sformatf("frame %0d (%s): %0d descriptors left, %0d wanted", f, frame_name[f], remaining(f), target));
  endtask

  // Tier-1 stops with exactly 'left' descriptors of frame f to come
  task automatic stop_before_end(input int f, input int left);
    bit near;
    near = 0;
    for (int n = 0; n < 4 * HANG_CYCLES && !near; n++) begin
      @(negedge core_clk);
      near = remaining(f) <= left + STOP_MARGIN;
    end
    u_checker.ready_pct = 0;
    if (!near) fail($sformatf("frame %0d (%s) never came within %0d descriptors of its end", f, frame_name[f],
                              left + STOP_MARGIN));
    core_cycles(4);
    if (remaining(f) < left) fail($sformatf("frame %0d (%s): %0d descriptors left at the stop, %0d wanted", f,
                                            frame_name[f], remaining(f), left));
    else take_one_by_one(f, remaining(f) - left);
  endtask

  // ===========================================================================
  // Frame end under a stalled Tier-1
  // ===========================================================================
  // Frame A stops with four descriptors to come, B and C are queued during
  // the hold, and A's records and the end of A meet in the drain. The
  // first trial lets desc_ready stay high after the hold, the second takes
  // A's descriptors one at a time and holds again with one left, which is
  // where an early frame_done can be seen at the registers and the pin.
  task automatic test_straight_end();
    int a;
    int b;
    int c;
    power_up(32'h1);
    pin_watch = 1;
    for (int trial = 0; trial < 2; trial++) begin
      clear_irq();
      set_ready(100);
      start_frame("tail_one", a);
      stop_before_end(a, HELD_LEFT);
      start_frame("tail_layer", b);
      start_frame("tail_one", c);
      probe_for(HELD_CYCLES);
      if (remaining(a) != HELD_LEFT)
        fail($sformatf("trial %0d: %0d descriptors of frame A left after the hold", trial, remaining(a)));
      if (trial == 1) begin
        take_one_by_one(a, HELD_LEFT - 1);
        probe_for(LAST_HOLD_CYCLES);
      end
      set_ready(100);
      finish_round($sformatf("straight_end trial %0d", trial));
      $display("[frames] straight_end trial %0d: bases %h %h %h, cycle %0d", trial, frame_base[a], frame_base[b],
               frame_base[c], core_cycle);
    end
    pin_watch = 0;
  endtask

  // Random small frames, each stopped near its end with two frames queued
  // behind it
  task automatic test_frame_end_random();
    string ends    [5] = '{"tail_one", "tail_wide", "tail_void", "tail_layer", "small"};
    string follows [7] = '{"tail_one", "tail_wide", "tail_void", "tail_layer", "small", "no_blocks", "no_cod"};
    int    lefts   [7] = '{2, 3, 4, 4, 4, 5, 6};
    int    rounds;
    int    x;
    int    y;
    int    z;
    int    left;
    int    hold;
    bit    early_follow;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 100;
    power_up(32'h1);
    pin_watch = 1;
    foreach (follows[n]) place_case(follows[n]);
    for (int round = 0; round < rounds; round++) begin
      clear_irq();
      set_ready($urandom_range(100, 70));
      start_frame(ends[$urandom_range(4, 0)], x);
      left         = lefts[$urandom_range(6, 0)];
      early_follow = $urandom_range(2, 0) == 0;
      if (early_follow) start_frame(follows[$urandom_range(6, 0)], y);
      stop_before_end(x, left);
      core_cycles($urandom_range(300, 0));
      if (!early_follow) start_frame(follows[$urandom_range(6, 0)], y);
      core_cycles($urandom_range(300, 0));
      start_frame(follows[$urandom_range(6, 0)], z);
      hold = $urandom_range(6000, 2500);
      probe_for(hold);
      if ($urandom_range(3, 0) != 0 && remaining(x) > 1) begin
        take_one_by_one(x, remaining(x) - 1);
        probe_for($urandom_range(2000, 800));
      end
      set_ready($urandom_range(100, 80));
      finish_round($sformatf("frame_end_random round %0d", round));
      $display("[frames] round %0d: %s with %0d left held %0d cycles, then %s and %s, cycle %0d", round,
               frame_name[x], left, hold, frame_name[y], frame_name[z], core_cycle);
    end
    pin_watch = 0;
  endtask

  // ===========================================================================
  // STATUS.busy
  // ===========================================================================
  // Dropped frame: STATUS and IRQ_STATUS alternate until the drop is seen,
  // and busy must then read low
  task automatic dropped_frame(input string name);
    logic [31:0] value;
    int          f;
    clear_irq();
    start_frame(name, f);
    value = '0;
    for (int n = 0; n < 400 && (value & frame_irq[f]) == 0; n++) begin
      read_status(value);
      probe_irq(value);
    end
    finish_round($sformatf("dropped %s", name));
  endtask

  // Frames started with desc_ready low, STATUS read every few hundred
  // cycles through the stall; then the same in mid-frame. A frame of few
  // precincts is dispatched whole while Tier-1 stalls, one of many
  // precincts is not.
  task automatic test_busy_stall();
    string       names [2] = '{"stuffing", "small"};
    logic [31:0] value;
    int          f;
    power_up(IRQ_ALL);
    foreach (names[k]) begin
      clear_irq();
      set_ready(0);
      start_frame(names[k], f);
      for (int n = 0; n < 50; n++) begin
        core_cycles($urandom_range(400, 200));
        read_status(value);
        if (n % 5 == 4) probe_count(value);
      end
      if (remaining(f) != frame_descriptors[f]) fail("descriptors passed while desc_ready was low");
      set_ready(95);
      finish_round($sformatf("busy_stall, %s from the start", names[k]));
    end

    clear_irq();
    set_ready(95);
    start_frame("stuffing", f);
    while (remaining(f) > frame_descriptors[f] / 2) core_cycles(1);
    set_ready(0);
    for (int n = 0; n < 40; n++) begin
      core_cycles($urandom_range(400, 200));
      read_status(value);
      if (n % 5 == 4) probe_count(value);
    end
    set_ready(95);
    finish_round("busy_stall in mid-frame");

    dropped_frame("no_cod");
  endtask

  // A frame without descriptors. STATUS and FRAME_COUNT alternate until
  // the frame is counted. Then STATUS is read until it shows neither busy nor
  // parse_busy, and IRQ_STATUS 200 cycles later.
  task automatic test_busy_empty();
    logic [31:0] value;
    logic [31:0] count;
    int          f;
    bit          idle;
    power_up(IRQ_ALL);
    for (int trial = 0; trial < 3; trial++) begin
      clear_irq();
      start_frame("no_blocks", f);
      count = last_count;
      for (int n = 0; n < 2000 && count_shift + int'(count) <= frame_done_index[f]; n++) begin
        read_status(value);
        probe_count(count);
      end
      finish_round($sformatf("busy_empty counted, trial %0d", trial));
    end

    for (int trial = 0; trial < 3; trial++) begin
      clear_irq();
      start_frame("no_blocks", f);
      idle = 0;
      for (int n = 0; n < 2000 && !idle; n++) begin
        read_status(value);
        idle = !value[STATUS_BUSY] && !value[STATUS_PARSE_BUSY];
      end
      core_cycles(200);
      probe_irq(value);
      probe_count(count);
      finish_round($sformatf("busy_empty until idle, trial %0d", trial));
    end

    dropped_frame("unsupported");
  endtask

  // STATUS read across the end of a parse, one core cycle later each trial,
  // with a calm fabric and Tier-1 so that each trial runs alike
  task automatic sweep_parse_end(input string name, input int trials);
    logic [31:0] value;
    int          f;
    int          offset;
    int          first;
    u_fabric.calm  = 1;
    u_checker.calm = 1;
    clear_irq();
    start_frame(name, f);
    offset = -1;
    for (int n = 0; n < 2000 && offset < 0; n++) begin
      read_status(value);
      if (!value[STATUS_PARSE_BUSY]) offset = int'((read_started[read_count - 1] - frame_queued[f]) / core_period_ns);
    end
    finish_round($sformatf("parse end of %s", name));
    if (offset < 0) fail($sformatf("%s: STATUS never showed the end of the parse", name));
    first = offset - 30 < 0 ? 0 : offset - 30;
    $display("[frames] %s: parse seen ended %0d cycles after FRAME_START, sweep from %0d", name, offset, first);
    for (int trial = 0; trial < trials; trial++) begin
      clear_irq();
      start_frame(name, f);
      #(real'(first + trial) * core_period_ns);
      read_status(value);
      read_status(value);
      finish_round($sformatf("parse end of %s, trial %0d", name, trial));
    end
    u_fabric.calm  = 0;
    u_checker.calm = 0;
  endtask

  // Frames back to back with STATUS read at random times. Some rounds start
  // with CTRL.enable low, so that the start waits in the register file.
  task automatic test_busy_random();
    string       names [7] = '{"tail_one", "tail_wide", "tail_void", "tail_layer", "small", "no_blocks", "no_cod"};
    logic [31:0] value;
    int          rounds;
    int          f;
    int          frames;
    bit          disabled;
    longint      next_start;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 60;
    power_up(IRQ_ALL);
    sweep_parse_end("tail_one", 48);
    sweep_parse_end("no_blocks", 24);

    for (int round = 0; round < rounds; round++) begin
      clear_irq();
      set_ready($urandom_range(100, 60));
      frames   = $urandom_range(3, 1);
      disabled = $urandom_range(4, 0) == 0;
      if (disabled) write_reg(REG_CTRL, 32'h0);
      for (int n = 0; n < frames; n++) begin
        start_frame(names[$urandom_range(round % 6 == 5 ? 6 : 5, 0)], f);
        if (disabled && n == 0) begin
          for (int k = 0; k < 6; k++) read_status(value);
          write_reg(REG_CTRL, 32'h1);
        end
        next_start = core_cycle + longint'($urandom_range(3000, 0));
        while (core_cycle < next_start) begin
          pclk_cycles($urandom_range(12, 0));
          if ($urandom_range(5, 0) == 0) probe_count(value);
          else read_status(value);
        end
      end
      for (int k = 0; k < 40 && !u_checker.idle(); k++) begin
        pclk_cycles($urandom_range(40, 0));
        read_status(value);
        if (k % 4 == 3) probe_count(value);
      end
      finish_round($sformatf("busy_random round %0d", round));
    end
  endtask

  // ===========================================================================
  // Frames in flight
  // ===========================================================================
  int gather_first = -1;
  int gather_stops = 0;

  // While the five frames gather, Tier-1 stops with at least one descriptor
  // of the first still to come. desc_ready is registered from ready_pct, so
  // one more transfer can pass after the stop.
  always @(negedge core_clk)
    if (gather_first >= 0 && remaining(gather_first) <= 2 && u_checker.ready_pct != 0) begin
      u_checker.ready_pct = 0;
      gather_stops++;
    end

  task automatic wait_start_ready(input string what);
    logic [31:0] value;
    value = '0;
    for (int n = 0; n < 4000 && !value[STATUS_START_READY]; n++) read_status(value);
    if (!value[STATUS_START_READY]) fail($sformatf("%s: STATUS shows no start_ready in 4000 reads", what));
  endtask

  // Tier-1 takes about one descriptor in fifty cycles, and each frame starts
  // at the first STATUS read with start_ready, so that A and B hold the back
  // end, C waits for the dispatcher in the index half that A released, D is
  // parsed into the half that B released and the start of E is queued.
  task automatic test_five_in_flight();
    string       names  [4] = '{"tail_one", "tail_wide", "tail_void", "tail_layer"};
    int          uses   [4];
    int          frames [FIVE_FRAMES];
    int          pick;
    int          rounds;
    int          refused;
    int          first_left;
    int          stops;
    int          known;
    longint      deadline;
    logic [31:0] count;
    logic [31:0] value;
    string       what;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 20;
    power_up(32'h1);
    pin_watch = 1;
    foreach (names[n]) place_case(names[n]);
    for (int round = 0; round < rounds; round++) begin
      what = $sformatf("five_in_flight round %0d", round);
      clear_irq();
      set_ready(SLOW_READY_PCT);
      stops = gather_stops;

      // A case is taken at most COPIES times a round, so that no two frames
      // of the round share a base
      uses = '{default: 0};
      for (int n = 0; n < FIVE_FRAMES; n++) begin
        do pick = $urandom_range(3, 0); while (uses[pick] == COPIES);
        uses[pick]++;
        wait_start_ready(what);
        refused = starts_refused;
        start_frame(names[pick], frames[n]);
        if (n == 0) gather_first = frames[0];
        if (starts_refused != refused)
          fail($sformatf("%s: FRAME_START of frame %0d refused %0d times after STATUS showed start_ready", what, n,
                         starts_refused - refused));
      end
      gather_first = -1;
      first_left   = remaining(frames[0]);

      // None of the five counted at a FRAME_COUNT read that starts after the
      // fifth FRAME_START completed
      probe_count(count);
      known = count_in_flight;
      if (known < FIVE_FRAMES)
        fail($sformatf("%s: FRAME_COUNT %0d read after the fifth FRAME_START, %0d frames known in flight", what,
                       count, known));

      set_ready(SLOW_READY_PCT);
      deadline = core_cycle + longint'(FIVE_HOLD_CYCLES);
      while (core_cycle < deadline) begin
        core_cycles($urandom_range(120, 40));
        read_status(value);
        if ($urandom_range(3, 0) == 0) probe_count(value);
      end

      set_ready($urandom_range(100, 80));
      finish_round(what);
      $display("[frames] %s: %s %s %s %s %s, fifth start at %s with %0d of %0d descriptors of the first left%s, %0d known in flight, cycle %0d",
               what, frame_name[frames[0]], frame_name[frames[1]], frame_name[frames[2]], frame_name[frames[3]],
               frame_name[frames[4]], at_time(frame_queued[frames[4]]), first_left, frame_descriptors[frames[0]],
               gather_stops != stops ? " (Tier-1 stopped)" : "", known, core_cycle);
    end
    pin_watch = 0;
    $display("[frames] five_in_flight: Tier-1 stopped for the fifth start in %0d of %0d rounds", gather_stops, rounds);
  endtask

  // ===========================================================================
  // Run control
  // ===========================================================================
  int watchdog_us;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "straight_end";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", cases_root)) cases_root = "build/cases";
    void'($urandom(seed));
    case (test_name)
      "frame_end_random": watchdog_us = 30000;
      "busy_random":      watchdog_us = 30000;
      default:            watchdog_us = 5000;
    endcase
    if ($value$plusargs("watchdog_us=%d", watchdog_us)) ;
    $display("[frames] %s, seed %0d, core_clk %.4f ns", test_name, seed, core_period_ns);

    case (test_name)
      "straight_end":     test_straight_end();
      "frame_end_random": test_frame_end_random();
      "busy_stall":       test_busy_stall();
      "busy_empty":       test_busy_empty();
      "busy_random":      test_busy_random();
      "five_in_flight":   test_five_in_flight();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    core_cycles(500);
    if (!u_checker.idle()) fail("descriptors still expected at the end");
    if (rounds_run == 0) fail("no frame was checked");
    $display("[frames] %0d frames, %0d descriptors, %0d AR, %0d APB accesses", frame_total,
             u_checker.accepted_total, u_fabric.ar_count, u_apb.accesses);
    finish();
  end

  initial begin
    #1;
    #(real'(watchdog_us) * 1000.0);
    fail($sformatf("watchdog: %s still running after %0d us", test_name, watchdog_us));
    finish();
  end

  task automatic finish();
    $display("FIGURE rounds %0d", rounds_run);
    $display("FIGURE frame_done_early %0d", early_done);
    $display("FIGURE descriptors_off_base %0d", wrong_base);
    $display("FIGURE status_reads_in_flight %0d", busy_judged);
    $display("FIGURE status_idle_in_flight %0d", busy_gaps);
    $display("FIGURE status_busy_after_end %0d", idle_faults);
    $display("FIGURE frames_in_flight_max %0d", flight_peak);
    $display("FIGURE cycles %0d", core_cycle);
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", total_errors());
    $finish;
  endtask

endmodule
