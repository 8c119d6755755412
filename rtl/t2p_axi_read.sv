// -----------------------------------------------------------------------------
// t2p_axi_read.sv : AXI4 read master, arbiter and response routing
// -----------------------------------------------------------------------------

module t2p_axi_read
  import t2p_pkg::*;
#(
  parameter int NUM_DECODERS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          fabric_rst_n,
  input  logic                          core_run,
  input  logic [3:0]                    stamp,
  input  logic                          stop,

  // AXI4 read address channel
  output logic [3:0]                    m_axi_arid,
  output logic [31:0]                   m_axi_araddr,
  output logic [7:0]                    m_axi_arlen,
  output logic [2:0]                    m_axi_arsize,
  output logic [1:0]                    m_axi_arburst,
  output logic                          m_axi_arlock,
  output logic [3:0]                    m_axi_arcache,
  output logic [2:0]                    m_axi_arprot,
  output logic                          m_axi_arvalid,
  input  logic                          m_axi_arready,

  // AXI4 read data channel
  input  logic [3:0]                    m_axi_rid,
  input  logic [63:0]                   m_axi_rdata,
  input  logic [1:0]                    m_axi_rresp,
  input  logic                          m_axi_rlast,
  input  logic                          m_axi_rvalid,
  output logic                          m_axi_rready,

  // marker reader requests, ID 0
  input  logic                          mrk_req_valid,
  output logic                          mrk_req_ready,
  input  logic [31:0]                   mrk_req_addr,
  input  logic [4:0]                    mrk_req_beats,

  // dispatcher first fetches, ID 1 + disp_req_dec
  input  logic                          disp_req_valid,
  output logic                          disp_req_ready,
  input  logic [3:0]                    disp_req_dec,
  input  logic [31:0]                   disp_req_addr,
  input  logic [3:0]                    disp_req_beats,
  input  logic                          disp_req_probe,
  input  logic [3:0]                    disp_req_stamp,
  output logic [NUM_DECODERS-1:0]       disp_grant,

  // decoder refills, ID 1 + d
  input  logic [NUM_DECODERS-1:0]       dec_req_valid,
  output logic [NUM_DECODERS-1:0]       dec_req_ready,
  input  logic [NUM_DECODERS-1:0][31:0] dec_req_addr,
  input  logic [NUM_DECODERS-1:0][3:0]  dec_req_beats,

  // read data by ID
  output logic [NUM_DECODERS:0]         rd_valid,
  output logic [63:0]                   rd_data,
  output logic                          rd_last,

  // status and probe
  output logic                          bus_error,
  output logic                          ar_idle,
  output logic                          lat_ia_valid,
  output logic [3:0]                    lat_ia_cycles
);

  localparam int NUM_IDS     = NUM_DECODERS + 1;
  localparam int NUM_REQ     = NUM_DECODERS + 2;
  localparam int COUNT_BITS  = 7;

  // ===========================================================================
  // Fixed AR attributes
  // ===========================================================================
  assign m_axi_arsize  = 3'd3;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arlock  = 1'b0;
  assign m_axi_arcache = 4'b0010;
  assign m_axi_arprot  = 3'b000;
  assign m_axi_rready  = 1'b1;

  // ===========================================================================
  // Core reset seen from the fabric side
  // ===========================================================================
  // The core reset asserts asynchronously, so its level is synchronized before
  // it steers the burst counts. Until the synchronized level falls no AR is
  // loaded from a requester, which covers the two cycles after release too.
  logic core_in_reset;

  t2p_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (fabric_rst_n),
    .d     (~rst_n),
    .q     (core_in_reset)
  );

  // ===========================================================================
  // Requests
  // ===========================================================================
  logic [NUM_REQ-1:0]        req_valid;
  logic [NUM_REQ-1:0][31:0]  req_addr;
  logic [NUM_REQ-1:0][4:0]   req_beats;
  logic [NUM_REQ-1:0][3:0]   req_id;
  logic [NUM_REQ-1:0]        req_blocked;
  logic [NUM_REQ-1:0]        req_eligible;
  logic [NUM_REQ-1:0]        req_cross;
  logic [NUM_REQ-1:0][3:0]   req_len;
  logic [NUM_REQ-1:0][3:0]   req_rem_len;
  logic [NUM_DECODERS-1:0]   disp_dec_hit;
  logic [NUM_IDS-1:0]        stale_busy_q;

  always_comb begin
    req_valid[0] = mrk_req_valid;
    req_addr[0]  = mrk_req_addr;
    req_beats[0] = mrk_req_beats;
    req_id[0]    = 4'd0;
    req_valid[1] = disp_req_valid;
    req_addr[1]  = disp_req_addr;
    req_beats[1] = {1'b0, disp_req_beats};
    req_id[1]    = disp_req_dec + 4'd1;
    for (int d = 0; d < NUM_DECODERS; d++) begin
      req_valid[2+d] = dec_req_valid[d];
      req_addr[2+d]  = dec_req_addr[d];
      req_beats[2+d] = {1'b0, dec_req_beats[d]};
      req_id[2+d]    = 4'(d + 1);
    end
  end

  // An ID with stale bursts takes no new AR. The dispatcher's decoder number
  // is decoded against the flags, so no adder or index lies on this path.
  for (genvar d = 0; d < NUM_DECODERS; d++) begin : g_disp_hit
    assign disp_dec_hit[d] = (disp_req_dec == 4'(d));
  end

  always_comb begin
    req_blocked    = '0;
    req_blocked[0] = stale_busy_q[0];
    req_blocked[1] = |(disp_dec_hit & stale_busy_q[NUM_IDS-1:1]);
    for (int d = 0; d < NUM_DECODERS; d++) begin
      req_blocked[2+d] = stale_busy_q[1+d];
    end
  end

  assign req_eligible = req_valid & ~req_blocked;

  // 4 KB split, per requester ahead of the grant mux. A burst of at most 16
  // beats can only cross when it starts in the last 128 bytes of a page, and
  // then its first part runs to the page end.
  for (genvar r = 0; r < NUM_REQ; r++) begin : g_split
    logic [5:0] end_beat;

    assign end_beat       = {2'b00, req_addr[r][6:3]} + {1'b0, req_beats[r]};
    assign req_cross[r]   = (&req_addr[r][11:7]) & (end_beat > 6'd16);
    assign req_len[r]     = req_cross[r] ? ~req_addr[r][6:3] : 4'(req_beats[r] - 5'd1);
    assign req_rem_len[r] = end_beat[3:0] - 4'd1;
  end

  // ===========================================================================
  // Round-robin grant
  // ===========================================================================
  // after_q marks the requesters behind the last grant, which come first.
  // The pairwise priority below is built from that register alone, so a
  // request only passes one AND and one OR tree to its one-hot grant.
  logic [NUM_REQ-1:0]              after_q;
  logic [NUM_REQ-1:0][NUM_REQ-1:0] ahead;
  logic [NUM_REQ-1:0]              grant;
  logic [NUM_REQ-1:0]              grant_after;
  logic                            can_load;
  logic                            load_request;
  logic                            load_remainder;
  logic                            rem_valid_q;
  logic                            ar_valid_q;

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      for (int j = 0; j < NUM_REQ; j++) begin
        if (j < r) begin
          ahead[r][j] = after_q[j] | ~after_q[r];
        end else if (j > r) begin
          ahead[r][j] = after_q[j] & ~after_q[r];
        end else begin
          ahead[r][j] = 1'b0;
        end
      end
    end
  end

  for (genvar r = 0; r < NUM_REQ; r++) begin : g_grant
    assign grant[r] = req_eligible[r] & ~|(req_eligible & ahead[r]);
  end

  always_comb begin
    grant_after = '0;
    for (int r = 1; r < NUM_REQ; r++) begin
      grant_after[r] = grant_after[r-1] | grant[r-1];
    end
  end

  assign can_load       = ~ar_valid_q & ~rem_valid_q & ~stop & ~core_in_reset & core_run;
  assign load_request   = can_load & (|req_eligible);
  assign load_remainder = ~ar_valid_q & rem_valid_q & ~core_in_reset;

  assign mrk_req_ready  = can_load & grant[0];
  assign disp_req_ready = can_load & grant[1];

  for (genvar d = 0; d < NUM_DECODERS; d++) begin : g_ready
    assign dec_req_ready[d] = can_load & grant[2+d];
    assign disp_grant[d]    = disp_req_ready & disp_dec_hit[d];
  end

  assign ar_idle = ~ar_valid_q & ~rem_valid_q & ~(|req_valid);

  // ===========================================================================
  // Granted request
  // ===========================================================================
  logic [31:0] sel_addr;
  logic [3:0]  sel_len;
  logic [3:0]  sel_id;
  logic        sel_cross;
  logic [3:0]  sel_rem_len;

  always_comb begin
    sel_addr    = '0;
    sel_len     = '0;
    sel_id      = '0;
    sel_cross   = 1'b0;
    sel_rem_len = '0;
    for (int r = 0; r < NUM_REQ; r++) begin
      sel_addr    = sel_addr    | (req_addr[r]    & {32{grant[r]}});
      sel_len     = sel_len     | (req_len[r]     & {4{grant[r]}});
      sel_id      = sel_id      | (req_id[r]      & {4{grant[r]}});
      sel_cross   = sel_cross   | (req_cross[r]   & grant[r]);
      sel_rem_len = sel_rem_len | (req_rem_len[r] & {4{grant[r]}});
    end
  end

  // ===========================================================================
  // AR output register and split remainder (fabric reset only)
  // ===========================================================================
  // The address and length load whenever the register is empty, from the
  // grant mux or the remainder, and count only with ar_valid_q. Their enable
  // is thus made of registers, and the late grant only reaches their data
  // pins. While core_run is low they hold, since the requesters' registers
  // are then cleared by the core reset tree, whose clear arcs are not timed.
  logic [3:0]  ar_id_q;
  logic [31:0] ar_addr_q;
  logic [7:0]  ar_len_q;
  logic        ar_stale_q;
  logic [3:0]  rem_len_q;
  logic        ar_fire;

  assign ar_fire = ar_valid_q & m_axi_arready;

  always_ff @(posedge clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      ar_valid_q  <= 1'b0;
      ar_id_q     <= '0;
      ar_addr_q   <= '0;
      ar_len_q    <= '0;
      ar_stale_q  <= 1'b0;
      rem_valid_q <= 1'b0;
      rem_len_q   <= '0;
      after_q     <= ~NUM_REQ'(1);
    end else begin
      ar_valid_q <= load_request | load_remainder | (ar_valid_q & ~m_axi_arready);

      // An AR held through a core reset belongs to the old requester.
      ar_stale_q <= ar_valid_q & (ar_stale_q | core_in_reset);

      if (!ar_valid_q) begin
        if (rem_valid_q) begin
          ar_addr_q <= {ar_addr_q[31:12] + 20'd1, 12'h000};
          ar_len_q  <= {4'd0, rem_len_q};
        end else if (core_run) begin
          ar_id_q   <= sel_id;
          ar_addr_q <= sel_addr;
          ar_len_q  <= {4'd0, sel_len};
          rem_len_q <= sel_rem_len;
        end
      end

      if (load_request) begin
        rem_valid_q <= sel_cross;
        after_q     <= grant_after;
      end else if (load_remainder | core_in_reset) begin
        rem_valid_q <= 1'b0;
      end
    end
  end

  assign m_axi_arvalid = ar_valid_q;
  assign m_axi_arid    = ar_id_q;
  assign m_axi_araddr  = ar_addr_q;
  assign m_axi_arlen   = ar_len_q;

  // ===========================================================================
  // R input register (fabric reset only)
  // ===========================================================================
  logic        r_valid_q;
  logic [3:0]  r_id_q;
  logic [63:0] r_data_q;
  logic [1:0]  r_resp_q;
  logic        r_last_q;

  always_ff @(posedge clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= m_axi_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_rvalid) begin
      r_id_q   <= m_axi_rid;
      r_data_q <= m_axi_rdata;
      r_resp_q <= m_axi_rresp;
      r_last_q <= m_axi_rlast;
    end
  end

  // ===========================================================================
  // Outstanding and stale bursts per ID (fabric reset only)
  // ===========================================================================
  // A core reset moves every outstanding burst of an ID to its stale count.
  // Stale bursts are older than any later burst of the same ID, so the beats
  // seen while the stale count is nonzero are theirs and are dropped.
  // ARREADY arrives late in the cycle, so an accepted burst is first held in
  // a flag of its ID and added to its count one cycle later. The stale flag
  // takes it at once and keeps the ID blocked without a gap. An R beat can't
  // retire that burst before the flag has been added.
  logic [NUM_IDS-1:0] r_id_match;

  for (genvar i = 0; i < NUM_IDS; i++) begin : g_count
    logic [COUNT_BITS-1:0] outstanding_q;
    logic [COUNT_BITS-1:0] stale_q;
    logic                  add_live_q;
    logic                  add_stale_q;
    logic                  busy_q;
    logic                  add_here;
    logic                  add;
    logic                  add_live;
    logic                  add_stale;
    logic                  retire;
    logic                  retire_stale;
    logic                  retire_live;
    logic [COUNT_BITS-1:0] live_next;
    logic [COUNT_BITS-1:0] stale_next;

    assign stale_busy_q[i] = busy_q;
    assign r_id_match[i]   = (r_id_q == 4'(i));
    assign add_here        = ar_valid_q & (ar_id_q == 4'(i));
    assign add             = add_here & m_axi_arready;
    assign add_live        = add & ~core_in_reset & ~ar_stale_q;
    assign add_stale       = add & (core_in_reset | ar_stale_q);
    assign retire          = r_valid_q & r_last_q & r_id_match[i];
    assign retire_stale    = retire & busy_q;
    assign retire_live     = retire & ~busy_q & ((outstanding_q != '0) | add_live_q);

    always_comb begin
      if (core_in_reset) begin
        live_next  = '0;
        stale_next = stale_q + outstanding_q + COUNT_BITS'(add_live_q) + COUNT_BITS'(add_stale_q)
                   - COUNT_BITS'(retire_stale | retire_live);
      end else begin
        live_next  = outstanding_q + COUNT_BITS'(add_live_q) - COUNT_BITS'(retire_live);
        stale_next = stale_q + COUNT_BITS'(add_stale_q) - COUNT_BITS'(retire_stale);
      end
    end

    always_ff @(posedge clk or negedge fabric_rst_n) begin
      if (!fabric_rst_n) begin
        outstanding_q <= '0;
        stale_q       <= '0;
        add_live_q    <= 1'b0;
        add_stale_q   <= 1'b0;
        busy_q        <= 1'b0;
      end else begin
        outstanding_q <= live_next;
        stale_q       <= stale_next;
        add_live_q    <= add_live;
        add_stale_q   <= add_stale;
        busy_q        <= add_stale | (stale_next != '0);
      end
    end

    a_stale_busy : assert property (@(posedge clk) disable iff (fabric_rst_n !== 1'b1)
      busy_q == ((stale_q != '0) | add_stale_q));

    property p_no_wrap;
      @(posedge clk) disable iff (fabric_rst_n !== 1'b1)
        !((&outstanding_q) && add_live_q) && !((&stale_q) && add_stale_q);
    endproperty
    a_no_wrap : assert property (p_no_wrap);
  end

  // ===========================================================================
  // Routed read data
  // ===========================================================================
  logic                discard;
  logic [1:0]          release_q;
  logic [NUM_IDS-1:0]  rd_valid_q;
  logic [63:0]         rd_data_q;
  logic                rd_last_q;

  assign discard = |(r_id_match & stale_busy_q);

  always_ff @(posedge clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      rd_valid_q <= '0;
    end else begin
      rd_valid_q <= r_id_match & {NUM_IDS{r_valid_q & ~discard & ~core_in_reset}};
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid_q) begin
      rd_last_q <= r_last_q;
    end
  end

  // The data word has no reset, so it keeps its load under the gate. The gate
  // takes the core reset, never fabric_rst_n, as its open term.
  logic rd_data_q_load;
  logic rd_data_q_clk;

  assign rd_data_q_load = r_valid_q;

  t2p_clock_gate u_rd_data_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (rd_data_q_load),
    .test_en (1'b0),
    .gclk    (rd_data_q_clk)
  );

  always_ff @(posedge rd_data_q_clk) begin
    if (rd_data_q_load) begin
      rd_data_q <= r_data_q;
    end
  end

  assign rd_valid = rd_valid_q & {NUM_IDS{release_q[1]}};
  assign rd_data  = rd_data_q;
  assign rd_last  = rd_last_q;

  // ===========================================================================
  // Bus error and latency probe (core reset)
  // ===========================================================================
  // A beat routed before the synchronized reset level rose may still be in
  // the output register when a short core reset ends, so delivery waits two
  // cycles after the release.
  logic disp_waited_q;
  logic bus_error_q;
  logic lat_valid_q;
  logic [3:0] lat_cycles_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q     <= 2'b00;
      disp_waited_q <= 1'b0;
      bus_error_q   <= 1'b0;
      lat_valid_q   <= 1'b0;
      lat_cycles_q  <= '0;
    end else begin
      release_q     <= {release_q[0], 1'b1};
      disp_waited_q <= disp_req_valid & ~disp_req_ready;
      bus_error_q   <= release_q[1] & r_valid_q & ~discard & ~core_in_reset & (r_resp_q != 2'b00);
      lat_valid_q   <= disp_req_ready & disp_req_probe & ~disp_waited_q;
      lat_cycles_q  <= stamp + 4'd1 - disp_req_stamp;
    end
  end

  assign bus_error     = bus_error_q;
  assign lat_ia_valid  = lat_valid_q;
  assign lat_ia_cycles = lat_cycles_q;

  // ===========================================================================
  // Checks
  // ===========================================================================
  a_mrk_request : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    mrk_req_valid |-> (mrk_req_beats != 5'd0 && mrk_req_beats <= 5'd16 && mrk_req_addr[2:0] == 3'd0));

  a_disp_request : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    disp_req_valid |-> (disp_req_beats != 4'd0 && disp_req_beats <= 4'd8 && disp_req_addr[2:0] == 3'd0 && disp_req_dec < 4'(NUM_DECODERS)));

  a_ar_stable : assert property (@(posedge clk) disable iff (fabric_rst_n !== 1'b1)
    (ar_valid_q && !m_axi_arready) |=> (ar_valid_q && $stable(ar_addr_q) && $stable(ar_id_q) && $stable(ar_len_q)));

  a_no_4k_cross : assert property (@(posedge clk) disable iff (fabric_rst_n !== 1'b1)
    ar_valid_q |-> ({1'b0, ar_addr_q[11:3]} + {2'b00, ar_len_q} < 10'd512));

endmodule
