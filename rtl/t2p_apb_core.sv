// -----------------------------------------------------------------------------
// t2p_apb_core.sv : core-domain registers and crossing end
// -----------------------------------------------------------------------------

module t2p_apb_core #(
  parameter int NUM_DECODERS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // request from the APB half
  input  logic                    req_toggle,
  input  logic                    req_write,
  input  logic [11:0]             req_addr,
  input  logic [31:0]             req_wdata,
  input  logic [3:0]              req_strb,
  input  logic                    port_alive,

  // response and state to the APB half
  output logic                    ack_toggle,
  output logic [31:0]             resp_rdata,
  output logic                    resp_slverr,
  output logic                    core_alive,
  output logic                    core_ready,
  output logic                    core_irq,

  // control to the core
  output logic                    enable,
  output logic                    start_valid,
  input  logic                    start_ready,
  output logic [31:0]             start_addr,
  output logic                    stop,
  output logic [3:0]              dec_mask,

  // status levels
  input  logic                    parse_busy,
  input  logic [10:0]             last_packets,

  // events
  input  logic                    evt_frame_done,
  input  logic                    evt_bus_error,
  input  logic                    evt_unsupported,
  input  logic                    evt_index_overflow,
  input  logic                    evt_stream_error,
  input  logic                    evt_header_error,
  input  logic                    evt_frame_dropped,
  input  logic                    desc_sent,

  // performance and latency probes
  input  logic [NUM_DECODERS-1:0] dec_busy,
  input  logic [NUM_DECODERS-1:0] dec_rec,
  input  logic                    merge_rec,
  input  logic                    lat_ia_valid,
  input  logic [3:0]              lat_ia_cycles,
  input  logic                    lat_rd_valid,
  input  logic [3:0]              lat_rd_cycles
);

  localparam int SUM_BITS = $clog2(NUM_DECODERS + 1);

  // ===========================================================================
  // Register map
  // ===========================================================================
  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CTRL            = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE      = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_ADDR      = 12'h010;
  localparam logic [11:0] ADDR_FRAME_START     = 12'h014;
  localparam logic [11:0] ADDR_STATUS          = 12'h018;
  localparam logic [11:0] ADDR_FRAME_COUNT     = 12'h01C;
  localparam logic [11:0] ADDR_PACKET_COUNT    = 12'h020;
  localparam logic [11:0] ADDR_DESC_COUNT      = 12'h024;
  localparam logic [11:0] ADDR_DEC_MASK        = 12'h030;
  localparam logic [11:0] ADDR_PERF_CTRL       = 12'h040;
  localparam logic [11:0] ADDR_DEC_BUSY        = 12'h044;
  localparam logic [11:0] ADDR_DEC_RECORDS     = 12'h048;
  localparam logic [11:0] ADDR_MERGE_RECORDS   = 12'h04C;
  localparam logic [11:0] ADDR_MERGE_SPAN      = 12'h050;
  localparam logic [11:0] ADDR_LAT_INDEX_AR    = 12'h054;
  localparam logic [11:0] ADDR_LAT_RECORD_DESC = 12'h058;

  localparam logic [31:0] ID_VALUE = 32'h5432_0001;

  logic                port_run;
  logic                req_seen;
  logic                strobe;

  logic                hit_writable;
  logic                hit_read_only;
  logic                hit_write_only;
  logic                full_strobe;
  logic                start_accept;
  logic                start_refused;
  logic                access_error;
  logic                write_ok;
  logic [31:0]         read_data;

  logic                write_ctrl;
  logic                write_irq_status;
  logic                write_irq_enable;
  logic                write_frame_addr;
  logic                write_frame_start;
  logic                write_dec_mask;
  logic                perf_clear;

  logic [5:0]          irq_status;
  logic [5:0]          irq_enable;
  logic [5:0]          irq_events;
  logic [5:0]          irq_cleared;
  logic [31:0]         frame_addr;
  logic [31:0]         frame_count;
  logic [31:0]         desc_count;
  logic [2:0]          frames_in_flight;
  logic                busy;

  logic [NUM_DECODERS-1:0] dec_busy_q;
  logic [NUM_DECODERS-1:0] dec_rec_q;
  logic [SUM_BITS-1:0] busy_sum;
  logic [SUM_BITS-1:0] rec_sum;
  logic                merge_rec_q;
  logic                desc_sent_q;
  logic                lat_ia_valid_q;
  logic [3:0]          lat_ia_cycles_q;
  logic                lat_rd_valid_q;
  logic [3:0]          lat_rd_cycles_q;

  logic [31:0]         dec_busy_total;
  logic [31:0]         dec_rec_total;
  logic [31:0]         merge_rec_total;
  logic                span_started;
  logic [31:0]         span_cycles;
  logic [31:0]         merge_span;
  logic [7:0]          lat_ia_max;
  logic [23:0]         lat_ia_count;
  logic [7:0]          lat_rd_max;
  logic [23:0]         lat_rd_count;

  // ===========================================================================
  // Crossing end
  // ===========================================================================
  // The request toggle takes one stage more than the APB reset state, so a
  // toggle that an APB reset clears is never taken as a request.
  t2p_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_seen)
  );

  t2p_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_alive),
    .q     (port_run)
  );

  assign strobe = port_run & (req_seen ^ ack_toggle);

  // An APB reset, once seen, returns the acknowledge toggle to its reset value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (!port_run) begin
      ack_toggle <= 1'b0;
    end else if (strobe) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      core_ready <= port_run;
    end
  end

  // ===========================================================================
  // Address decode
  // ===========================================================================
  always_comb begin
    hit_writable   = 1'b0;
    hit_read_only  = 1'b0;
    hit_write_only = 1'b0;
    read_data      = '0;
    case (req_addr)
      ADDR_ID: begin
        hit_read_only = 1'b1;
        read_data     = ID_VALUE;
      end
      ADDR_CTRL: begin
        hit_writable = 1'b1;
        read_data    = {31'd0, enable};
      end
      ADDR_IRQ_STATUS: begin
        hit_writable = 1'b1;
        read_data    = {26'd0, irq_status};
      end
      ADDR_IRQ_ENABLE: begin
        hit_writable = 1'b1;
        read_data    = {26'd0, irq_enable};
      end
      ADDR_FRAME_ADDR: begin
        hit_writable = 1'b1;
        read_data    = frame_addr;
      end
      ADDR_FRAME_START: begin
        hit_write_only = 1'b1;
      end
      ADDR_STATUS: begin
        hit_read_only = 1'b1;
        read_data     = {28'd0, start_accept, stop, parse_busy, busy};
      end
      ADDR_FRAME_COUNT: begin
        hit_read_only = 1'b1;
        read_data     = frame_count;
      end
      ADDR_PACKET_COUNT: begin
        hit_read_only = 1'b1;
        read_data     = {21'd0, last_packets};
      end
      ADDR_DESC_COUNT: begin
        hit_read_only = 1'b1;
        read_data     = desc_count;
      end
      ADDR_DEC_MASK: begin
        hit_writable = 1'b1;
        read_data    = {28'd0, dec_mask};
      end
      ADDR_PERF_CTRL: begin
        hit_write_only = 1'b1;
      end
      ADDR_DEC_BUSY: begin
        hit_read_only = 1'b1;
        read_data     = dec_busy_total;
      end
      ADDR_DEC_RECORDS: begin
        hit_read_only = 1'b1;
        read_data     = dec_rec_total;
      end
      ADDR_MERGE_RECORDS: begin
        hit_read_only = 1'b1;
        read_data     = merge_rec_total;
      end
      ADDR_MERGE_SPAN: begin
        hit_read_only = 1'b1;
        read_data     = merge_span;
      end
      ADDR_LAT_INDEX_AR: begin
        hit_read_only = 1'b1;
        read_data     = {lat_ia_count, lat_ia_max};
      end
      ADDR_LAT_RECORD_DESC: begin
        hit_read_only = 1'b1;
        read_data     = {lat_rd_count, lat_rd_max};
      end
      default: begin
        read_data = '0;
      end
    endcase
  end

  // ===========================================================================
  // Access checks
  // ===========================================================================
  // Writes must use all four byte lanes, and writes to read-only registers
  // are refused. A frame start is queued while none waits for the marker
  // reader, and refused otherwise.
  assign full_strobe   = req_strb == 4'hF;
  assign start_accept  = ~start_valid;
  assign start_refused = req_write & (req_addr == ADDR_FRAME_START) & ~start_accept;

  always_comb begin
    access_error = 1'b0;
    if (!(hit_writable | hit_read_only | hit_write_only)) begin
      access_error = 1'b1;
    end else if (req_write & (hit_read_only | !full_strobe)) begin
      access_error = 1'b1;
    end
  end

  assign write_ok          = strobe & req_write & ~access_error;
  assign write_ctrl        = write_ok & (req_addr == ADDR_CTRL);
  assign write_irq_status  = write_ok & (req_addr == ADDR_IRQ_STATUS);
  assign write_irq_enable  = write_ok & (req_addr == ADDR_IRQ_ENABLE);
  assign write_frame_addr  = write_ok & (req_addr == ADDR_FRAME_ADDR);
  assign write_frame_start = write_ok & (req_addr == ADDR_FRAME_START) & start_accept;
  assign write_dec_mask    = write_ok & (req_addr == ADDR_DEC_MASK);
  assign perf_clear        = write_ok & (req_addr == ADDR_PERF_CTRL) & req_wdata[0];

  // Response, held until the next request
  always_ff @(posedge clk) begin
    if (strobe) begin
      resp_slverr <= access_error | start_refused;
      resp_rdata  <= read_data;
    end
  end

  // ===========================================================================
  // Control registers
  // ===========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable     <= 1'b0;
      irq_enable <= '0;
      dec_mask   <= '0;
    end else begin
      if (write_ctrl) begin
        enable <= req_wdata[0];
      end
      if (write_irq_enable) begin
        irq_enable <= req_wdata[5:0];
      end
      if (write_dec_mask) begin
        dec_mask <= req_wdata[3:0];
      end
    end
  end

  logic        frame_addr_load;
  logic [31:0] frame_addr_next;
  logic        frame_addr_clk;

  assign frame_addr_load = write_frame_addr;
  assign frame_addr_next = req_wdata;

  t2p_clock_gate u_frame_addr_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (frame_addr_load),
    .test_en (1'b0),
    .gclk    (frame_addr_clk)
  );

  always_ff @(posedge frame_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_addr <= '0;
    end else begin
      frame_addr <= frame_addr_next;
    end
  end

  // The queued frame keeps the address it was started with. The register has
  // no reset, so it keeps its load under the gate.
  logic        start_addr_load;
  logic [31:0] start_addr_next;
  logic        start_addr_clk;

  assign start_addr_load = write_frame_start;
  assign start_addr_next = frame_addr;

  t2p_clock_gate u_start_addr_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (start_addr_load),
    .test_en (1'b0),
    .gclk    (start_addr_clk)
  );

  always_ff @(posedge start_addr_clk) begin
    if (start_addr_load) begin
      start_addr <= start_addr_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else if (write_frame_start) begin
      start_valid <= 1'b1;
    end else if (start_ready) begin
      start_valid <= 1'b0;
    end
  end

  // Frames in flight
  // A frame counts from the write that queues it until its frame_done or the
  // marker reader's event that drops it. At most five are in flight: one
  // queued start, one in the marker reader (parsing it, or holding it parsed
  // for the dispatcher), one in the dispatcher until its walk starts, and two
  // in the back end from the walk's start to frame_done.
  assign busy = frames_in_flight != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_in_flight <= '0;
    end else begin
      frames_in_flight <= frames_in_flight + 3'(write_frame_start) - 3'(evt_frame_done)
                      - 3'(evt_frame_dropped);
    end
  end

  // Cleared by a core reset alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop <= 1'b0;
    end else if (evt_bus_error | evt_header_error) begin
      stop <= 1'b1;
    end
  end

  // ===========================================================================
  // Interrupt status
  // ===========================================================================
  // An event in the cycle of its own clear stays set
  assign irq_events  = {evt_header_error, evt_stream_error, evt_index_overflow,
                        evt_unsupported, evt_bus_error, evt_frame_done};
  assign irq_cleared = write_irq_status ? req_wdata[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      core_irq   <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_cleared) | irq_events;
      core_irq   <= |(irq_status & irq_enable);
    end
  end

  // ===========================================================================
  // Frame and descriptor counts
  // ===========================================================================
  logic        frame_count_load;
  logic [31:0] frame_count_next;
  logic        frame_count_clk;

  assign frame_count_load = evt_frame_done;
  assign frame_count_next = frame_count + 32'd1;

  t2p_clock_gate u_frame_count_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (frame_count_load),
    .test_en (1'b0),
    .gclk    (frame_count_clk)
  );

  always_ff @(posedge frame_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_count <= '0;
    end else if (desc_sent_q) begin
      desc_count <= desc_count + 32'd1;
    end
  end

  // ===========================================================================
  // Performance probes
  // ===========================================================================
  // Probe inputs are registered first, so the decoders' pulses, the sums and
  // the descriptor port's ready stay off the counters' carry chains. The
  // totals lag the events by a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_busy_q      <= '0;
      dec_rec_q       <= '0;
      merge_rec_q     <= 1'b0;
      desc_sent_q     <= 1'b0;
      lat_ia_valid_q  <= 1'b0;
      lat_ia_cycles_q <= '0;
      lat_rd_valid_q  <= 1'b0;
      lat_rd_cycles_q <= '0;
    end else begin
      dec_busy_q      <= dec_busy;
      dec_rec_q       <= dec_rec;
      merge_rec_q     <= merge_rec;
      desc_sent_q     <= desc_sent;
      lat_ia_valid_q  <= lat_ia_valid;
      lat_ia_cycles_q <= lat_ia_cycles;
      lat_rd_valid_q  <= lat_rd_valid;
      lat_rd_cycles_q <= lat_rd_cycles;
    end
  end

  always_comb begin
    busy_sum = '0;
    rec_sum  = '0;
    for (int d = 0; d < NUM_DECODERS; d++) begin
      busy_sum = busy_sum + SUM_BITS'(dec_busy_q[d]);
      rec_sum  = rec_sum + SUM_BITS'(dec_rec_q[d]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_busy_total  <= '0;
      dec_rec_total   <= '0;
      merge_rec_total <= '0;
    end else if (perf_clear) begin
      dec_busy_total  <= '0;
      dec_rec_total   <= '0;
      merge_rec_total <= '0;
    end else begin
      dec_busy_total  <= dec_busy_total + 32'(busy_sum);
      dec_rec_total   <= dec_rec_total + 32'(rec_sum);
      merge_rec_total <= merge_rec_total + 32'(merge_rec_q);
    end
  end

  // Span counts core cycles from the first merge record after a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_started <= 1'b0;
      span_cycles  <= '0;
      merge_span   <= '0;
    end else if (perf_clear) begin
      span_started <= 1'b0;
      span_cycles  <= '0;
      merge_span   <= '0;
    end else begin
      if (merge_rec_q) begin
        span_started <= 1'b1;
        merge_span   <= span_cycles;
      end
      if (span_started | merge_rec_q) begin
        span_cycles <= span_cycles + 32'd1;
      end
    end
  end

  // ===========================================================================
  // Latency probes
  // ===========================================================================
  logic        lat_ia_count_load;
  logic [23:0] lat_ia_count_next;
  logic        lat_ia_count_clk;
  logic        lat_ia_max_load;
  logic [7:0]  lat_ia_max_next;
  logic        lat_ia_max_clk;
  logic        lat_rd_count_load;
  logic [23:0] lat_rd_count_next;
  logic        lat_rd_count_clk;
  logic        lat_rd_max_load;
  logic [7:0]  lat_rd_max_next;
  logic        lat_rd_max_clk;

  assign lat_ia_count_load = perf_clear | lat_ia_valid_q;
  assign lat_ia_count_next = perf_clear ? 24'd0 : lat_ia_count + 24'd1;
  assign lat_ia_max_load   = perf_clear | (lat_ia_valid_q & ({4'd0, lat_ia_cycles_q} > lat_ia_max));
  assign lat_ia_max_next   = perf_clear ? 8'd0 : {4'd0, lat_ia_cycles_q};

  assign lat_rd_count_load = perf_clear | lat_rd_valid_q;
  assign lat_rd_count_next = perf_clear ? 24'd0 : lat_rd_count + 24'd1;
  assign lat_rd_max_load   = perf_clear | (lat_rd_valid_q & ({4'd0, lat_rd_cycles_q} > lat_rd_max));
  assign lat_rd_max_next   = perf_clear ? 8'd0 : {4'd0, lat_rd_cycles_q};

  t2p_clock_gate u_lat_ia_count_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (lat_ia_count_load),
    .test_en (1'b0),
    .gclk    (lat_ia_count_clk)
  );

  always_ff @(posedge lat_ia_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      lat_ia_count <= '0;
    end else begin
      lat_ia_count <= lat_ia_count_next;
    end
  end

  t2p_clock_gate u_lat_ia_max_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (lat_ia_max_load),
    .test_en (1'b0),
    .gclk    (lat_ia_max_clk)
  );

  always_ff @(posedge lat_ia_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      lat_ia_max <= '0;
    end else begin
      lat_ia_max <= lat_ia_max_next;
    end
  end

  t2p_clock_gate u_lat_rd_count_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (lat_rd_count_load),
    .test_en (1'b0),
    .gclk    (lat_rd_count_clk)
  );

  always_ff @(posedge lat_rd_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      lat_rd_count <= '0;
    end else begin
      lat_rd_count <= lat_rd_count_next;
    end
  end

  t2p_clock_gate u_lat_rd_max_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (lat_rd_max_load),
    .test_en (1'b0),
    .gclk    (lat_rd_max_clk)
  );

  always_ff @(posedge lat_rd_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      lat_rd_max <= '0;
    end else begin
      lat_rd_max <= lat_rd_max_next;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  a_flight_count : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (4'(frames_in_flight) + 4'(write_frame_start) >= 4'(evt_frame_done) + 4'(evt_frame_dropped))
    && (frames_in_flight <= 3'd5));

endmodule
