// -----------------------------------------------------------------------------
// t2p_header_decoder.sv : packet header decoder of one precinct stream
// -----------------------------------------------------------------------------

module t2p_header_decoder
  import t2p_pkg::*;
#(
  parameter int DEC_ID = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prec_valid,
  output logic        prec_ready,
  input  prec_t       prec_info,
  input  logic        pkt_valid,
  output logic        pkt_room,
  input  pkt_t        pkt_info,
  input  logic        disp_grant,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [31:0] req_addr,
  output logic [4:0]  req_beats,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  output record_t     rec_data,
  output logic        busy,
  output logic        header_error
);

  // ===========================================================================
  // Engine phases
  // ===========================================================================
  typedef enum logic [4:0] {
    PH_IDLE,
    PH_START,
    PH_SOP1,
    PH_SOP2,
    PH_BIT0,
    PH_INCL,
    PH_ZBP,
    PH_PASSES,
    PH_LBLOCK,
    PH_LEN,
    PH_END_A,
    PH_END_B,
    PH_END_C,
    PH_END_D,
    PH_CHECK,
    PH_HAND,
    PH_ERR
  } phase_t;

  typedef enum logic [2:0] {
    K_NONE,
    K_BIT,
    K_TREE,
    K_PASSES,
    K_LBLOCK,
    K_SHIFT
  } kind_t;

  localparam int WIN = 48;

  phase_t phase_q;
  phase_t phase_d;

  // ===========================================================================
  // Precinct queue
  // ===========================================================================
  prec_t      prec_cur_q;
  prec_t      prec_nxt_q;
  logic       prec_cur_valid_q;
  logic       prec_nxt_valid_q;
  logic [5:0] layer_q;
  logic       last_layer;
  logic       prec_accept;
  logic       hand_done;
  logic       finish_prec;

  logic       pkt_cur_valid_q;

  assign last_layer  = (layer_q == prec_cur_q.layers - 6'd1);
  assign prec_ready  = !prec_cur_valid_q ||
                       (pkt_cur_valid_q && last_layer && !prec_nxt_valid_q && (phase_q != PH_ERR));
  assign prec_accept = prec_valid && prec_ready;
  assign finish_prec = hand_done && last_layer;

  logic prec_cur_load;
  logic prec_nxt_load;

  assign prec_cur_load = (finish_prec && (prec_nxt_valid_q || prec_accept)) ||
                         (prec_accept && !prec_cur_valid_q);
  assign prec_nxt_load = prec_accept && prec_cur_valid_q && !finish_prec;

  t2p_hd_load_reg #(
    .WIDTH ($bits(prec_t))
  ) u_prec_cur (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (prec_cur_load),
    .d     (prec_nxt_valid_q ? prec_nxt_q : prec_info),
    .q     (prec_cur_q)
  );

  t2p_hd_load_reg #(
    .WIDTH ($bits(prec_t))
  ) u_prec_nxt (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (prec_nxt_load),
    .d     (prec_info),
    .q     (prec_nxt_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prec_cur_valid_q <= 1'b0;
      prec_nxt_valid_q <= 1'b0;
      layer_q          <= '0;
    end else begin
      if (finish_prec) begin
        if (prec_nxt_valid_q) begin
          prec_nxt_valid_q <= 1'b0;
        end else if (!prec_accept) begin
          prec_cur_valid_q <= 1'b0;
        end
      end else if (prec_accept) begin
        if (!prec_cur_valid_q) begin
          prec_cur_valid_q <= 1'b1;
        end else begin
          prec_nxt_valid_q <= 1'b1;
        end
      end

      if (hand_done) begin
        layer_q <= last_layer ? 6'd0 : layer_q + 6'd1;
      end
    end
  end

  // ===========================================================================
  // Packet queue, buffer halves and fetches
  // ===========================================================================
  pkt_t        pkt_nxt_q;
  logic        pkt_nxt_valid_q;
  logic        pkt_nxt_half_q;
  logic        cur_half_q;
  logic [23:0] cur_offset_q;
  logic [23:0] cur_length_q;
  logic [2:0]  cur_first_byte_q;
  logic [28:0] cur_fetch_q;
  logic [21:0] cur_rem_q;
  logic        promote;

  logic [1:0]  half_used_q;
  logic [3:0]  half_inflight_q [2];
  logic [3:0]  half_avail_q    [2];
  logic [2:0]  half_wr_q       [2];
  logic [2:0]  half_rd_q       [2];
  logic [1:0]  half_free;
  logic        alloc_half;

  // bursts in acceptance order
  logic        flight_half_q  [4];
  logic [3:0]  flight_beats_q [4];
  logic [1:0]  flight_rd_q;
  logic [1:0]  flight_wr_q;
  logic [2:0]  flight_num_q;
  logic        flight_push;
  logic        flight_push_half;
  logic [3:0]  flight_push_beats;
  logic        flight_pop;
  logic        arrive;
  logic        arrive_half;
  logic [3:0]  arrive_slot;

  logic        disp_pending_q;
  logic        disp_half_q;
  logic [3:0]  disp_beats_q;

  logic        req_valid_q;
  logic        req_accept;
  logic [28:0] fetch_base;
  logic [3:0]  fetch_step;
  logic [21:0] rem_base;
  logic [4:0]  req_beats_q;
  logic        pkt_room_q;
  logic        refill_want;
  logic        refill_issue;
  logic [4:0]  refill_room;
  logic [4:0]  refill_beats;
  logic        feed_active;
  logic        fb_load;

  logic [24:0] nxt_total_bytes;
  logic [21:0] nxt_total_beats;

  assign req_valid = req_valid_q;
  assign req_addr  = {cur_fetch_q, 3'b000};
  assign req_beats = req_beats_q;
  assign pkt_room  = pkt_room_q;

  // A refill keeps its address in cur_fetch_q until it is accepted, so the
  // next packet waits for that.
  assign promote    = pkt_nxt_valid_q && !pkt_cur_valid_q && !req_valid_q;
  assign req_accept = req_valid_q && req_ready;

  // one adder for the packet start and for each accepted refill
  always_comb begin
    fetch_base = promote ? pkt_nxt_q.addr[31:3] : cur_fetch_q;
    fetch_step = promote ? pkt_nxt_q.first_beats : req_beats_q[3:0];
    rem_base   = promote ? nxt_total_beats : cur_rem_q;
  end

  assign nxt_total_bytes = {22'd0, pkt_nxt_q.addr[2:0]} + {1'b0, pkt_nxt_q.length} + 25'd7;
  assign nxt_total_beats = nxt_total_bytes[24:3];

  assign half_free[0] = !half_used_q[0] && (half_inflight_q[0] == 4'd0);
  assign half_free[1] = !half_used_q[1] && (half_inflight_q[1] == 4'd0);
  assign alloc_half   = !half_free[0];

  assign arrive      = rd_valid && (flight_num_q != 3'd0);
  assign arrive_half = flight_half_q[flight_rd_q];
  assign arrive_slot = {arrive_half, half_wr_q[arrive_half]};
  assign flight_pop  = arrive && (flight_beats_q[flight_rd_q] == 4'd1);

  // refill for the current packet: never past its last beat, only into free slots
  always_comb begin
    refill_room  = 5'd8 - {1'b0, half_avail_q[cur_half_q]} - {1'b0, half_inflight_q[cur_half_q]};
    refill_beats = (cur_rem_q < {17'd0, refill_room}) ? cur_rem_q[4:0] : refill_room;
    refill_want  = pkt_cur_valid_q && feed_active && (cur_rem_q != 22'd0) && (refill_room != 5'd0) &&
                   ((refill_room >= 5'd4) || ({17'd0, refill_room} >= cur_rem_q));
    refill_issue = refill_want && !req_valid_q && !pkt_room_q && !disp_pending_q &&
                   (flight_num_q <= 3'd2);
  end

  // The dispatcher's first fetch and the refills are never pending together:
  // pkt_room is low while a refill waits, and no refill starts while a first
  // fetch waits for its grant. Beats therefore arrive in reservation order.
  always_comb begin
    flight_push       = 1'b0;
    flight_push_half  = cur_half_q;
    flight_push_beats = req_beats_q[3:0];
    if (disp_grant) begin
      flight_push       = 1'b1;
      flight_push_half  = pkt_valid ? alloc_half : disp_half_q;
      flight_push_beats = pkt_valid ? pkt_info.first_beats : disp_beats_q;
    end else if (req_valid_q && req_ready) begin
      flight_push = 1'b1;
    end
  end

  logic [1:0] half_used_d;
  logic [3:0] half_inflight_d [2];
  logic [2:0] flight_num_d;
  logic       pkt_nxt_valid_d;
  logic       disp_pending_d;
  logic       req_valid_d;

  t2p_hd_load_reg #(
    .WIDTH ($bits(pkt_t))
  ) u_pkt_nxt (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (pkt_valid),
    .d     (pkt_info),
    .q     (pkt_nxt_q)
  );

  t2p_hd_load_reg #(
    .WIDTH (51)
  ) u_pkt_cur (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (promote),
    .d     ({pkt_nxt_q.offset, pkt_nxt_q.length, pkt_nxt_q.addr[2:0]}),
    .q     ({cur_offset_q, cur_length_q, cur_first_byte_q})
  );

  always_comb begin
    half_used_d = half_used_q;
    for (int h = 0; h < 2; h++) begin
      half_inflight_d[h] = half_inflight_q[h];
      if (arrive && (arrive_half == 1'(h))) begin
        half_inflight_d[h] = half_inflight_d[h] - 4'd1;
      end
      if (refill_issue && (cur_half_q == 1'(h))) begin
        half_inflight_d[h] = half_inflight_d[h] + refill_beats[3:0];
      end
    end
    if (hand_done) begin
      half_used_d[cur_half_q] = 1'b0;
    end
    if (pkt_valid) begin
      half_used_d[alloc_half]     = 1'b1;
      half_inflight_d[alloc_half] = pkt_info.first_beats;
    end
    flight_num_d    = flight_num_q + {2'd0, flight_push} - {2'd0, flight_pop};
    pkt_nxt_valid_d = (pkt_nxt_valid_q && !promote) || pkt_valid;
    disp_pending_d  = (disp_pending_q || pkt_valid) && !disp_grant;
    req_valid_d     = req_valid_q ? !req_ready : refill_issue;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_nxt_valid_q  <= 1'b0;
      pkt_nxt_half_q   <= 1'b0;
      pkt_cur_valid_q  <= 1'b0;
      cur_half_q       <= 1'b0;
      half_used_q      <= '0;
      for (int h = 0; h < 2; h++) begin
        half_inflight_q[h] <= '0;
        half_avail_q[h]    <= '0;
        half_wr_q[h]       <= '0;
        half_rd_q[h]       <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        flight_half_q[i]  <= 1'b0;
        flight_beats_q[i] <= '0;
      end
      flight_rd_q    <= '0;
      flight_wr_q    <= '0;
      flight_num_q   <= '0;
      disp_pending_q <= 1'b0;
      disp_half_q    <= 1'b0;
      disp_beats_q   <= '0;
      req_valid_q    <= 1'b0;
      req_beats_q    <= '0;
      pkt_room_q     <= 1'b0;
    end else begin
      // packet intake
      if (pkt_valid) begin
        pkt_nxt_half_q           <= alloc_half;
        disp_half_q              <= alloc_half;
        disp_beats_q             <= pkt_info.first_beats;
        half_avail_q[alloc_half] <= '0;
        half_wr_q[alloc_half]    <= '0;
        half_rd_q[alloc_half]    <= '0;
      end
      pkt_nxt_valid_q <= pkt_nxt_valid_d;
      disp_pending_q  <= disp_pending_d;

      // next packet becomes current
      if (promote) begin
        pkt_cur_valid_q  <= 1'b1;
        cur_half_q       <= pkt_nxt_half_q;
      end else if (hand_done) begin
        pkt_cur_valid_q <= 1'b0;
      end

      // refill request
      if (refill_issue) begin
        req_beats_q <= refill_beats;
      end
      req_valid_q <= req_valid_d;

      // slot accounting of both halves
      half_used_q <= half_used_d;
      for (int h = 0; h < 2; h++) begin
        half_inflight_q[h] <= half_inflight_d[h];
      end
      for (int h = 0; h < 2; h++) begin
        if (!(pkt_valid && (alloc_half == 1'(h)))) begin
          half_avail_q[h] <= half_avail_q[h] + {3'd0, arrive && (arrive_half == 1'(h))}
                             - {3'd0, fb_load && (cur_half_q == 1'(h))};
          if (arrive && (arrive_half == 1'(h))) begin
            half_wr_q[h] <= half_wr_q[h] + 3'd1;
          end
          if (fb_load && (cur_half_q == 1'(h))) begin
            half_rd_q[h] <= half_rd_q[h] + 3'd1;
          end
        end
      end

      // burst order
      if (flight_push) begin
        flight_half_q[flight_wr_q]  <= flight_push_half;
        flight_beats_q[flight_wr_q] <= flight_push_beats;
        flight_wr_q                 <= flight_wr_q + 2'd1;
      end
      if (arrive) begin
        if (flight_pop) begin
          flight_rd_q <= flight_rd_q + 2'd1;
        end else begin
          flight_beats_q[flight_rd_q] <= flight_beats_q[flight_rd_q] - 4'd1;
        end
      end
      flight_num_q <= flight_num_d;

      // a wanted refill takes pkt_room down for a cycle so that it can start
      pkt_room_q <= !pkt_nxt_valid_d && (flight_num_d <= 3'd3) && !req_valid_d && !disp_pending_d &&
                    !refill_want &&
                    ((!half_used_d[0] && (half_inflight_d[0] == 4'd0)) ||
                     (!half_used_d[1] && (half_inflight_d[1] == 4'd0)));
    end
  end

  // fetch address and beats left
  logic        cur_fetch_load;
  logic [28:0] cur_fetch_next;
  logic        cur_fetch_clk;
  logic        cur_rem_load;
  logic [21:0] cur_rem_next;
  logic        cur_rem_clk;

  assign cur_fetch_load = promote || req_accept;
  assign cur_fetch_next = fetch_base + {25'd0, fetch_step};
  assign cur_rem_load   = promote || req_accept;
  assign cur_rem_next   = rem_base - {18'd0, fetch_step};

  t2p_clock_gate u_cur_fetch_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (cur_fetch_load),
    .test_en (1'b0),
    .gclk    (cur_fetch_clk)
  );

  always_ff @(posedge cur_fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_fetch_q <= '0;
    end else begin
      cur_fetch_q <= cur_fetch_next;
    end
  end

  t2p_clock_gate u_cur_rem_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (cur_rem_load),
    .test_en (1'b0),
    .gclk    (cur_rem_clk)
  );

  always_ff @(posedge cur_rem_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_rem_q <= '0;
    end else begin
      cur_rem_q <= cur_rem_next;
    end
  end

  // ===========================================================================
  // Header buffer, 16 beats
  // ===========================================================================
  logic [63:0] beat_q [16];
  logic [63:0] beat_rd;

  for (genvar i = 0; i < 16; i++) begin : g_beat
    logic beat_en;
    logic beat_clk;

    assign beat_en = arrive && (arrive_slot == 4'(i));

    t2p_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (beat_en),
      .test_en (1'b0),
      .gclk    (beat_clk)
    );

    logic [63:0] data_q;

    always_ff @(posedge beat_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= rd_data;
      end
    end

    assign beat_q[i] = data_q;
  end

  assign beat_rd = beat_q[{cur_half_q, half_rd_q[cur_half_q]}];

  // ===========================================================================
  // Byte feeder and bit unstuffing
  // ===========================================================================
  logic        pkt_begin;
  logic [63:0] fb_q;
  logic        fb_valid_q;
  logic [2:0]  fb_pos_q;
  logic        first_beat_q;
  logic [23:0] bytes_left_q;
  logic [2:0]  byte_index_q;
  logic        prev_ff_q;
  logic        byte0_ff_q;
  logic        sop_found_q;
  logic        sop_decided_q;

  logic [15:0] s_bits_q;
  logic [4:0]  s_count_q;
  logic        s_valid_q;

  logic [WIN-1:0] w_q;
  logic [5:0]     v_q;
  logic           merge;

  logic        take;
  logic        take_two;
  logic        beat_done;
  logic [7:0]  byte_a;
  logic [7:0]  byte_b;
  logic        short_a;
  logic        short_b;
  logic [7:0]  stream_a;
  logic [7:0]  stream_b;
  logic [15:0] s_bits_d;
  logic [4:0]  s_count_d;
  logic [23:0] bytes_left_d;
  logic        feeder_done;
  logic        exhausted;
  logic [4:0]  track_count_q;

  assign feed_active = pkt_cur_valid_q && (phase_q != PH_IDLE) && (phase_q != PH_HAND) && (phase_q != PH_ERR);
  assign merge       = s_valid_q && (v_q <= 6'd32);
  assign feeder_done = (bytes_left_q == 24'd0);
  assign exhausted   = feeder_done && !s_valid_q;

  always_comb begin
    take_two  = (fb_pos_q != 3'd7) && (bytes_left_q != 24'd1);
    take      = feed_active && fb_valid_q && !feeder_done && (!s_valid_q || merge) &&
                (track_count_q <= 5'd14);
    beat_done = (fb_pos_q == 3'd7) || (take_two && (fb_pos_q == 3'd6));
    byte_a    = fb_q[{fb_pos_q, 3'b000} +: 8];
    byte_b    = fb_q[{fb_pos_q + 3'd1, 3'b000} +: 8];

    // a byte after 0xFF gives 7 bits, unless its top bit is set (a marker)
    short_a = ((byte_index_q == 3'd6) && sop_found_q) ? 1'b0 : (prev_ff_q && !byte_a[7]);
    short_b = ((byte_index_q == 3'd5) && sop_found_q) ? 1'b0 : ((byte_a == 8'hFF) && !byte_b[7]);

    for (int i = 0; i < 8; i++) begin
      stream_a[i] = short_a ? ((i < 7) ? byte_a[6-i] : 1'b0) : byte_a[7-i];
      stream_b[i] = short_b ? ((i < 7) ? byte_b[6-i] : 1'b0) : byte_b[7-i];
    end
    if (!take_two) begin
      stream_b = '0;
    end
    s_bits_d  = short_a ? ({1'b0, stream_b, 7'd0} | {8'd0, stream_a}) : ({stream_b, 8'd0} | {8'd0, stream_a});
    s_count_d = (short_a ? 5'd7 : 5'd8) + (take_two ? (short_b ? 5'd7 : 5'd8) : 5'd0);
    bytes_left_d = bytes_left_q - (take_two ? 24'd2 : 24'd1);
    fb_load   = feed_active && (!fb_valid_q || (take && beat_done)) &&
                (half_avail_q[cur_half_q] != 4'd0) && (take ? (bytes_left_d != 24'd0) : !feeder_done);
  end

  t2p_hd_load_reg #(
    .WIDTH (64)
  ) u_feed_beat (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (fb_load),
    .d     (beat_rd),
    .q     (fb_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_valid_q    <= 1'b0;
      fb_pos_q      <= '0;
      first_beat_q  <= 1'b0;
      byte_index_q  <= '0;
      prev_ff_q     <= 1'b0;
      byte0_ff_q    <= 1'b0;
      sop_found_q   <= 1'b0;
      sop_decided_q <= 1'b0;
      s_count_q     <= '0;
      s_valid_q     <= 1'b0;
    end else if (pkt_begin) begin
      fb_valid_q    <= 1'b0;
      first_beat_q  <= 1'b1;
      byte_index_q  <= '0;
      prev_ff_q     <= 1'b0;
      byte0_ff_q    <= 1'b0;
      sop_found_q   <= 1'b0;
      sop_decided_q <= !prec_cur_q.sop;
      s_count_q     <= '0;
      s_valid_q     <= 1'b0;
    end else begin
      if (take) begin
        fb_pos_q     <= fb_pos_q + (take_two ? 3'd2 : 3'd1);
        prev_ff_q    <= take_two ? (byte_b == 8'hFF) : (byte_a == 8'hFF);
        if (byte_index_q != 3'd7) begin
          byte_index_q <= byte_index_q + ((take_two && (byte_index_q != 3'd6)) ? 3'd2 : 3'd1);
        end
        if (byte_index_q == 3'd0) begin
          byte0_ff_q <= (byte_a == 8'hFF);
          if (take_two) begin
            sop_found_q   <= prec_cur_q.sop && (byte_a == 8'hFF) && (byte_b == 8'h91);
            sop_decided_q <= 1'b1;
          end
        end
        if (byte_index_q == 3'd1) begin
          sop_found_q   <= prec_cur_q.sop && byte0_ff_q && (byte_a == 8'h91);
          sop_decided_q <= 1'b1;
        end
        if (bytes_left_d == 24'd0) begin
          sop_decided_q <= 1'b1;
        end
        s_count_q <= s_count_d;
        s_valid_q <= 1'b1;
      end else if (merge) begin
        s_valid_q <= 1'b0;
        s_count_q <= '0;
      end

      if (fb_load) begin
        fb_valid_q   <= 1'b1;
        fb_pos_q     <= first_beat_q ? cur_first_byte_q : 3'd0;
        first_beat_q <= 1'b0;
      end else if (take && (beat_done || (bytes_left_d == 24'd0))) begin
        fb_valid_q <= 1'b0;
      end
    end
  end

  // bytes left in the packet
  logic        bytes_left_load;
  logic [23:0] bytes_left_next;
  logic        bytes_left_clk;

  assign bytes_left_load = pkt_begin || take;
  assign bytes_left_next = pkt_begin ? cur_length_q : bytes_left_d;

  t2p_clock_gate u_bytes_left_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (bytes_left_load),
    .test_en (1'b0),
    .gclk    (bytes_left_clk)
  );

  always_ff @(posedge bytes_left_clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_left_q <= '0;
    end else begin
      bytes_left_q <= bytes_left_next;
    end
  end

  // unstuffed bits waiting for the window
  logic        s_bits_load;
  logic [15:0] s_bits_next;
  logic        s_bits_clk;

  assign s_bits_load = pkt_begin || take || merge;
  assign s_bits_next = (!pkt_begin && take) ? s_bits_d : '0;

  t2p_clock_gate u_s_bits_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (s_bits_load),
    .test_en (1'b0),
    .gclk    (s_bits_clk)
  );

  always_ff @(posedge s_bits_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_bits_q <= '0;
    end else begin
      s_bits_q <= s_bits_next;
    end
  end

  // ===========================================================================
  // Byte tracker: attributes consumed bits to bytes (lags one cycle)
  // ===========================================================================
  // Each entry is {byte is 0xFF, byte gave 7 bits}.
  logic [1:0]  track_q [16];
  logic [3:0]  track_rd_q;
  logic [3:0]  track_wr_q;
  logic [7:0]  track_bits_q;
  logic [15:0] track_bytes_q;
  logic        track_last_ff_q;
  logic [5:0]  c_q;
  logic [1:0]  track_e0;
  logic [1:0]  track_e1;
  logic [3:0]  track_s0;
  logic [3:0]  track_s1;
  logic        track_pop0;
  logic        track_pop1;
  logic        settled;

  always_comb begin
    track_e0   = track_q[track_rd_q];
    track_e1   = track_q[track_rd_q + 4'd1];
    track_s0   = track_e0[0] ? 4'd7 : 4'd8;
    track_s1   = track_e1[0] ? 4'd7 : 4'd8;
    track_pop0 = (track_count_q != 5'd0) && (track_bits_q >= {4'd0, track_s0});
    track_pop1 = track_pop0 && (track_count_q >= 5'd2) &&
                 (track_bits_q >= ({4'd0, track_s0} + {4'd0, track_s1}));
    settled    = (c_q == 6'd0) && !track_pop0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        track_q[i] <= '0;
      end
      track_rd_q      <= '0;
      track_wr_q      <= '0;
      track_count_q   <= '0;
      track_bits_q    <= '0;
      track_bytes_q   <= '0;
      track_last_ff_q <= 1'b0;
    end else if (pkt_begin) begin
      track_rd_q      <= '0;
      track_wr_q      <= '0;
      track_count_q   <= '0;
      track_bits_q    <= '0;
      track_bytes_q   <= '0;
      track_last_ff_q <= 1'b0;
    end else begin
      if (take) begin
        track_q[track_wr_q] <= {byte_a == 8'hFF, short_a};
        if (take_two) begin
          track_q[track_wr_q + 4'd1] <= {byte_b == 8'hFF, short_b};
        end
        track_wr_q <= track_wr_q + (take_two ? 4'd2 : 4'd1);
      end
      track_count_q <= track_count_q + (take ? (take_two ? 5'd2 : 5'd1) : 5'd0)
                       - {4'd0, track_pop0} - {4'd0, track_pop1};
      track_rd_q    <= track_rd_q + {3'd0, track_pop0} + {3'd0, track_pop1};
      track_bits_q  <= track_bits_q + {2'd0, c_q} - (track_pop0 ? {4'd0, track_s0} : 8'd0)
                       - (track_pop1 ? {4'd0, track_s1} : 8'd0);
      track_bytes_q <= track_bytes_q + {15'd0, track_pop0} + {15'd0, track_pop1};
      if (track_pop1) begin
        track_last_ff_q <= track_e1[1];
      end else if (track_pop0) begin
        track_last_ff_q <= track_e0[1];
      end
    end
  end

  // ===========================================================================
  // Code-block order
  // ===========================================================================
  function automatic logic band_used(input prec_t p, input logic [1:0] b);
    band_used = ((b == 2'd0) || !p.res0) && (b != 2'd3) && (p.cbw[b] != 3'd0) && (p.cbh[b] != 3'd0);
  endfunction

  function automatic logic [6:0] cb_first(input prec_t p);
    cb_first = '0;
    for (int b = 2; b >= 0; b--) begin
      if (band_used(p, 2'(b))) begin
        cb_first = {1'b1, 2'(b), 4'd0};
      end
    end
  endfunction

  function automatic logic [6:0] cb_next(input prec_t p, input logic [5:0] cb);
    logic [1:0] b;
    logic [1:0] y;
    logic [1:0] x;
    b = cb[5:4];
    y = cb[3:2];
    x = cb[1:0];
    cb_next = '0;
    if (({1'b0, x} + 3'd1) < p.cbw[b]) begin
      cb_next = {1'b1, b, y, x + 2'd1};
    end else if (({1'b0, y} + 3'd1) < p.cbh[b]) begin
      cb_next = {1'b1, b, y + 2'd1, 2'd0};
    end else begin
      for (int n = 2; n >= 1; n--) begin
        if ((2'(n) > b) && band_used(p, 2'(n))) begin
          cb_next = {1'b1, 2'(n), 4'd0};
        end
      end
    end
  endfunction

  function automatic logic [1:0] tree_levels(input logic [2:0] w, input logic [2:0] h);
    logic [2:0] m;
    m = (w > h) ? w : h;
    tree_levels = (m >= 3'd3) ? 2'd3 : ((m == 3'd2) ? 2'd2 : 2'd1);
  endfunction

  // ===========================================================================
  // Tag trees and path preparation
  // ===========================================================================
  // The path of the next code-block is read one cycle ahead. A prepared path
  // is used only if no write to its tree happened in the cycle it was read.
  logic        tree_clear;
  logic [5:0]  cur_q;
  logic [5:0]  cur_d;
  logic        started_q;
  logic        started_d;
  logic [5:0]  tgt_inc_q;
  logic [5:0]  tgt_zbp_q;
  logic [5:0]  thr_q;

  logic [2:0]       inc_rd_known;
  logic [2:0][5:0]  inc_rd_low;
  logic [2:0]       zbp_rd_known;
  logic [2:0][4:0]  zbp_rd_low;
  logic [1:0]       inc_rd_levels;
  logic [1:0]       zbp_rd_levels;

  // Lblock lives in the low field of the inclusion tree's leaf, which is no
  // longer needed once the code-block has been included.
  logic             lblock_wr;
  logic [4:0]       lblock_wr_value;
  logic             inc_wr_en;
  logic [1:0]       inc_wr_level;
  logic             inc_wr_known;
  logic [5:0]       inc_wr_low;
  logic             inc_wr_children;
  logic             zbp_wr_en;
  logic [1:0]       zbp_wr_level;
  logic             zbp_wr_known;
  logic [4:0]       zbp_wr_low;
  logic             zbp_wr_children;

  assign inc_rd_levels = tree_levels(prec_cur_q.cbw[tgt_inc_q[5:4]], prec_cur_q.cbh[tgt_inc_q[5:4]]);
  assign zbp_rd_levels = tree_levels(prec_cur_q.cbw[tgt_zbp_q[5:4]], prec_cur_q.cbh[tgt_zbp_q[5:4]]);

  t2p_hd_tag_tree #(
    .LOW_W (6),
    .KEEP  (1'b1)
  ) u_inc_tree (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (tree_clear),
    .rd_band     (tgt_inc_q[5:4]),
    .rd_y        (tgt_inc_q[3:2]),
    .rd_x        (tgt_inc_q[1:0]),
    .rd_levels   (inc_rd_levels),
    .rd_known    (inc_rd_known),
    .rd_low      (inc_rd_low),
    .wr_en       (inc_wr_en || lblock_wr),
    .wr_level    (inc_wr_level),
    .wr_band     (cur_q[5:4]),
    .wr_y        (cur_q[3:2]),
    .wr_x        (cur_q[1:0]),
    .wr_known    (inc_wr_known),
    .wr_low      (inc_wr_low),
    .wr_children (inc_wr_children)
  );

  t2p_hd_tag_tree #(
    .LOW_W (5),
    .KEEP  (1'b0)
  ) u_zbp_tree (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (tree_clear),
    .rd_band     (tgt_zbp_q[5:4]),
    .rd_y        (tgt_zbp_q[3:2]),
    .rd_x        (tgt_zbp_q[1:0]),
    .rd_levels   (zbp_rd_levels),
    .rd_known    (zbp_rd_known),
    .rd_low      (zbp_rd_low),
    .wr_en       (zbp_wr_en),
    .wr_level    (zbp_wr_level),
    .wr_band     (cur_q[5:4]),
    .wr_y        (cur_q[3:2]),
    .wr_x        (cur_q[1:0]),
    .wr_known    (zbp_wr_known),
    .wr_low      (zbp_wr_low),
    .wr_children (zbp_wr_children)
  );

  // prepared paths
  logic [2:0]       pi_known_q;
  logic [2:0][5:0]  pi_low_q;
  logic [2:0][6:0]  pi_n_q;
  logic [2:0][7:0]  pi_mask_q;
  logic [5:0]       pi_tag_q;
  logic             pi_valid_q;
  logic [2:0]       pz_known_q;
  logic [2:0][4:0]  pz_low_q;
  logic [5:0]       pz_tag_q;
  logic             pz_valid_q;
  logic             pi_ok;
  logic             pz_ok;

  logic             go;
  logic             pi_hold;
  logic             pz_hold;

  assign pi_ok = pi_valid_q && (pi_tag_q == cur_q);
  assign pz_ok = pz_valid_q && (pz_tag_q == cur_q);

  // keep a prepared first node while its step waits for bits
  assign pi_hold = (phase_q == PH_INCL) && !started_q && pi_ok && !go;
  assign pz_hold = (phase_q == PH_ZBP) && !started_q && pz_ok && !go;

  logic [2:0][6:0] pi_n_d;
  logic [2:0][7:0] pi_mask_d;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      pi_n_d[l] = {1'b0, thr_q} - {1'b0, inc_rd_low[l]};
      for (int j = 0; j < 8; j++) begin
        pi_mask_d[l][j] = !pi_n_d[l][6] && (pi_n_d[l][5:0] > 6'(j));
      end
    end
  end

  t2p_hd_load_reg #(
    .WIDTH (3 + 18 + 21 + 24 + 6)
  ) u_inc_path (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (!pi_hold),
    .d     ({inc_rd_known, inc_rd_low, pi_n_d, pi_mask_d, tgt_inc_q}),
    .q     ({pi_known_q, pi_low_q, pi_n_q, pi_mask_q, pi_tag_q})
  );

  t2p_hd_load_reg #(
    .WIDTH (3 + 15 + 6)
  ) u_zbp_path (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (!pz_hold),
    .d     ({zbp_rd_known, zbp_rd_low, tgt_zbp_q}),
    .q     ({pz_known_q, pz_low_q, pz_tag_q})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pi_valid_q <= 1'b0;
      pz_valid_q <= 1'b0;
    end else begin
      if (!pi_hold) begin
        pi_valid_q <= !inc_wr_en && !lblock_wr && !tree_clear && (phase_q != PH_IDLE);
      end
      if (!pz_hold) begin
        pz_valid_q <= !zbp_wr_en && !tree_clear && (phase_q != PH_IDLE);
      end
    end
  end

  // ===========================================================================
  // Decode step
  // ===========================================================================
  logic [6:0]  first_cb;
  logic [6:0]  next_cb;

  // working path
  logic [1:0]  tw_level_q;
  logic [6:0]  tw_low_q;
  logic [6:0]  tw_n_q;
  logic [7:0]  tw_mask_q;

  // field registers
  logic        first_q;
  logic [4:0]  zbp_q;
  logic [4:0]  pclass_q;
  logic [15:0] praw_q;
  logic [7:0]  passes_q;
  logic [2:0]  plog_q;
  logic [6:0]  lblk_q;
  logic [5:0]  nbits_q;
  logic [47:0] pkt_mask_q;
  logic [4:0]  end_amount_q;
  logic [24:0] body_left_q;
  logic [23:0] base_q;

  // length pipeline
  logic        lp1_valid_q;
  logic [31:0] lp1_bits_q;
  logic [5:0]  lp1_nbits_q;
  logic [5:0]  lp1_index_q;
  logic        lp1_first_q;
  logic [4:0]  lp1_zbp_q;
  logic        lp1_over_q;
  logic [15:0] lp1_value;
  logic        len_over;
  logic [7:0]  lp1_passes_q;

  logic [47:0] slot_busy;
  logic        rs_load_ready;

  // step controls
  kind_t       kind;
  logic [5:0]  need;
  logic        wait_other;
  logic [16:1] sel;
  logic        use_amount;
  logic [5:0]  amount;
  logic [5:0]  c;
  logic        err_now;
  logic        error_q;

  // tree step
  logic [1:0]  st_level;
  logic [6:0]  st_low;
  logic [6:0]  st_n;
  logic [7:0]  st_mask;
  logic        st_inf;
  logic [7:0]  hits;
  logic [7:0]  hit_first;
  logic        hit_none;
  logic [2:0]  hit_z;
  logic [7:0]  mask_last;
  logic [6:0]  st_value;
  logic        st_resolved;
  logic        st_stay;
  logic [6:0]  st_n_left;
  logic [7:0]  st_mask_left;

  // passes and Lblock
  logic [4:0]  pclass;
  logic [2:0]  plog;
  logic [3:0]  ones;
  logic [6:0]  lblk_new;
  logic [6:0]  nbits_new;
  logic        len_blocked;
  logic        need_bits;

  assign first_cb = cb_first(prec_cur_q);
  assign next_cb  = cb_next(prec_cur_q, cur_q);

  always_comb begin
    // tree step source: the prepared path for the first node, then the working path
    st_inf = (phase_q == PH_ZBP);
    if (phase_q == PH_ZBP) begin
      if (!started_q) begin
        st_level = pz_known_q[2] ? (pz_known_q[1] ? 2'd0 : 2'd1) : 2'd2;
        st_low   = {2'd0, pz_low_q[st_level]};
      end else begin
        st_level = tw_level_q;
        st_low   = tw_low_q;
      end
      st_n    = 7'd127;
      st_mask = 8'hFF;
    end else begin
      if (!started_q) begin
        st_level = pi_known_q[2] ? (pi_known_q[1] ? 2'd0 : 2'd1) : 2'd2;
        st_low   = {1'b0, pi_low_q[st_level]};
        st_n     = pi_n_q[st_level];
        st_mask  = pi_mask_q[st_level];
      end else begin
        st_level = tw_level_q;
        st_low   = tw_low_q;
        st_n     = tw_n_q;
        st_mask  = tw_mask_q;
      end
    end

    hits      = w_q[7:0] & st_mask;
    hit_first = '0;
    hit_z     = '0;
    for (int j = 7; j >= 0; j--) begin
      if (hits[j]) begin
        hit_first    = '0;
        hit_first[j] = 1'b1;
        hit_z        = 3'(j);
      end
    end
    hit_none = (hits == 8'd0);
    for (int k = 0; k < 8; k++) begin
      mask_last[k] = st_mask[k] && ((k == 7) || !st_mask[(k + 1) % 8]);
    end
    st_value    = st_low + {4'd0, hit_z};
    st_resolved = !hit_none;
    st_stay     = hit_none && (st_inf || (st_n > 7'd8));
    st_n_left   = st_resolved ? (st_n - {4'd0, hit_z}) : (st_n - 7'd8);
    for (int j = 0; j < 8; j++) begin
      st_mask_left[j] = st_inf || (st_n_left > 7'(j));
    end

    // number of passes (B.10.6 codeword)
    if (!w_q[0]) begin
      pclass = 5'b00001;
    end else if (!w_q[1]) begin
      pclass = 5'b00010;
    end else if (!(w_q[2] && w_q[3])) begin
      pclass = 5'b00100;
    end else if (w_q[8:4] != 5'b11111) begin
      pclass = 5'b01000;
    end else begin
      pclass = 5'b10000;
    end
    // floor(log2(passes))
    if (pclass[0]) begin
      plog = 3'd0;
    end else if (pclass[1]) begin
      plog = 3'd1;
    end else if (pclass[2]) begin
      plog = (w_q[2] || w_q[3]) ? 3'd2 : 3'd1;
    end else if (pclass[3]) begin
      if ({w_q[4], w_q[5], w_q[6], w_q[7], w_q[8]} <= 5'd1) begin
        plog = 3'd2;
      end else if ({w_q[4], w_q[5], w_q[6], w_q[7], w_q[8]} <= 5'd9) begin
        plog = 3'd3;
      end else if ({w_q[4], w_q[5], w_q[6], w_q[7], w_q[8]} <= 5'd25) begin
        plog = 3'd4;
      end else begin
        plog = 3'd5;
      end
    end else begin
      if ({w_q[9], w_q[10], w_q[11], w_q[12], w_q[13], w_q[14], w_q[15]} <= 7'd26) begin
        plog = 3'd5;
      end else if ({w_q[9], w_q[10], w_q[11], w_q[12], w_q[13], w_q[14], w_q[15]} <= 7'd90) begin
        plog = 3'd6;
      end else begin
        plog = 3'd7;
      end
    end

    // Lblock increment: leading ones
    ones = 4'd8;
    for (int j = 7; j >= 0; j--) begin
      if (!w_q[j]) begin
        ones = 4'(j);
      end
    end
    lblk_new  = lblk_q + {3'd0, ones};
    nbits_new = lblk_q + {4'd0, plog_q} + {3'd0, ones};

    len_blocked = slot_busy[cur_q];
  end

  // step selection
  always_comb begin
    kind       = K_NONE;
    need       = 6'd0;
    wait_other = 1'b0;
    amount     = 6'd0;
    case (phase_q)
      PH_SOP1, PH_SOP2: begin
        kind   = K_SHIFT;
        amount = 6'd24;
        need   = 6'd24;
      end
      PH_BIT0: begin
        kind = K_BIT;
        need = 6'd1;
      end
      PH_INCL: begin
        if (!started_q && !pi_ok) begin
          wait_other = 1'b1;
        end else if (!started_q && pi_known_q[0]) begin
          kind = K_BIT;
          need = 6'd1;
        end else if (!started_q && (st_mask == 8'd0)) begin
          kind = K_NONE;
        end else begin
          kind = K_TREE;
          need = 6'd8;
        end
      end
      PH_ZBP: begin
        if (!started_q && !pz_ok) begin
          wait_other = 1'b1;
        end else begin
          kind = K_TREE;
          need = 6'd8;
        end
      end
      PH_PASSES: begin
        kind = K_PASSES;
        need = 6'd16;
      end
      PH_LBLOCK: begin
        kind = K_LBLOCK;
        need = 6'd8;
      end
      PH_LEN: begin
        kind       = K_SHIFT;
        amount     = nbits_q;
        need       = nbits_q;
        wait_other = len_blocked;
      end
      PH_END_B: begin
        kind   = K_SHIFT;
        amount = {1'b0, end_amount_q};
        need   = {1'b0, end_amount_q};
      end
      PH_END_C: begin
        kind   = K_SHIFT;
        amount = 6'd16;
        need   = 6'd16;
        wait_other = !settled;
      end
      default: begin
        kind = K_NONE;
      end
    endcase

    // Near the packet's end a step may run on fewer bits than its worst case.
    // It is an error if it then uses bits that never came.
    need_bits  = (v_q < need);
    go         = !wait_other && !error_q && (!need_bits || (exhausted && (v_q != 6'd0) &&
                 (kind != K_SHIFT)));
    use_amount = (kind == K_SHIFT);

    sel = '0;
    case (kind)
      K_BIT: begin
        sel[1] = 1'b1;
      end
      K_TREE: begin
        for (int j = 0; j < 8; j++) begin
          if (hit_first[j] || (hit_none && mask_last[j])) begin
            sel[j+1] = 1'b1;
          end
        end
      end
      K_PASSES: begin
        sel[1]  = pclass[0];
        sel[2]  = pclass[1];
        sel[4]  = pclass[2];
        sel[9]  = pclass[3];
        sel[16] = pclass[4];
      end
      K_LBLOCK: begin
        for (int j = 0; j < 8; j++) begin
          if (ones == 4'(j)) begin
            sel[j+1] = 1'b1;
          end
        end
        if (ones == 4'd8) begin
          sel[8] = 1'b1;
        end
      end
      default: begin
        sel = '0;
      end
    endcase
    if (!go) begin
      sel = '0;
    end

    c = '0;
    if (go && use_amount) begin
      c = amount;
    end else begin
      for (int k = 1; k <= 16; k++) begin
        if (sel[k]) begin
          c = c | 6'(k);
        end
      end
    end
  end

  // ===========================================================================
  // Bit window
  // ===========================================================================
  logic [WIN-1:0] x_bits;
  logic [WIN-1:0] w_next;
  logic [5:0]     v_next;

  always_comb begin
    x_bits = w_q;
    if (merge) begin
      x_bits = w_q | (WIN'({32'd0, s_bits_q}) << v_q);
    end
    w_next = x_bits >> c;
    v_next = v_q + (merge ? {1'b0, s_count_q} : 6'd0) - c;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_q <= '0;
      v_q <= '0;
      c_q <= '0;
    end else if (pkt_begin) begin
      w_q <= '0;
      v_q <= '0;
      c_q <= '0;
    end else begin
      w_q <= w_next;
      v_q <= v_next;
      c_q <= c;
    end
  end

  // ===========================================================================
  // Engine state
  // ===========================================================================
  logic        stall_beats;
  logic        stall_record;
  logic        header_error_q;
  logic [4:0]  end_amount_d;
  logic        end_ready;
  logic        end_missing;
  logic        lp_idle;
  logic        eph_match;

  assign pkt_begin  = (phase_q == PH_IDLE) && pkt_cur_valid_q && prec_cur_valid_q;
  assign tree_clear = pkt_begin && (layer_q == 6'd0);
  assign lp_idle    = !lp1_valid_q;
  assign eph_match  = (w_q[15:0] == 16'h49FF) && !track_e0[0] && !track_e1[0];

  // byte alignment at the header end, plus the byte after a final 0xFF
  always_comb begin
    end_amount_d = '0;
    end_ready    = 1'b0;
    end_missing  = 1'b0;
    if (track_bits_q != 8'd0) begin
      if (track_e0[1]) begin
        if (track_count_q >= 5'd2) begin
          end_ready    = 1'b1;
          end_amount_d = {1'b0, track_s0 - track_bits_q[3:0]} + {1'b0, track_s1};
        end else begin
          end_missing = 1'b1;
        end
      end else begin
        end_ready    = 1'b1;
        end_amount_d = {1'b0, track_s0 - track_bits_q[3:0]};
      end
    end else if (track_last_ff_q) begin
      if (track_count_q >= 5'd1) begin
        end_ready    = 1'b1;
        end_amount_d = {1'b0, track_s0};
      end else begin
        end_missing = 1'b1;
      end
    end else begin
      end_ready = 1'b1;
    end
  end

  always_comb begin
    phase_d   = phase_q;
    cur_d     = cur_q;
    started_d = started_q;
    err_now   = 1'b0;

    // a step that consumed bits beyond the packet's end
    if (go && (c > v_q)) begin
      err_now = 1'b1;
    end
    if (need_bits && exhausted && (v_q == 6'd0 || kind == K_SHIFT) && !wait_other &&
        (kind != K_NONE)) begin
      err_now = 1'b1;
    end

    case (phase_q)
      PH_IDLE: begin
        if (pkt_begin) begin
          phase_d   = PH_START;
          cur_d     = first_cb[5:0];
          started_d = 1'b0;
        end
      end
      PH_START: begin
        if (sop_decided_q) begin
          phase_d = sop_found_q ? PH_SOP1 : PH_BIT0;
        end
      end
      PH_SOP1: begin
        if (go) begin
          phase_d = PH_SOP2;
        end
      end
      PH_SOP2: begin
        if (go) begin
          phase_d = PH_BIT0;
        end
      end
      PH_BIT0: begin
        if (go) begin
          phase_d = (w_q[0] && first_cb[6]) ? PH_INCL : PH_END_A;
        end
      end
      PH_INCL: begin
        if (kind == K_BIT && go) begin
          if (w_q[0]) begin
            phase_d = PH_PASSES;
          end else if (next_cb[6]) begin
            cur_d = next_cb[5:0];
          end else begin
            phase_d = PH_END_A;
          end
        end else if (kind == K_NONE && !wait_other) begin
          if (next_cb[6]) begin
            cur_d = next_cb[5:0];
          end else begin
            phase_d = PH_END_A;
          end
        end else if (kind == K_TREE && go) begin
          if (st_resolved && (st_level == 2'd0)) begin
            phase_d   = PH_ZBP;
            started_d = 1'b0;
          end else if (st_resolved || st_stay) begin
            started_d = 1'b1;
          end else if (next_cb[6]) begin
            cur_d     = next_cb[5:0];
            started_d = 1'b0;
          end else begin
            phase_d = PH_END_A;
          end
        end
      end
      PH_ZBP: begin
        if (kind == K_TREE && go) begin
          if (st_resolved && (st_level == 2'd0)) begin
            phase_d   = PH_PASSES;
            started_d = 1'b0;
            if (st_value > 7'd31) begin
              err_now = 1'b1;
            end
          end else begin
            started_d = 1'b1;
            if (st_stay && (st_low > 7'd23)) begin
              err_now = 1'b1;
            end
          end
        end
      end
      PH_PASSES: begin
        if (go) begin
          phase_d = PH_LBLOCK;
        end
      end
      PH_LBLOCK: begin
        if (go) begin
          if (lblk_new > 7'd31) begin
            err_now = 1'b1;
          end
          if (ones != 4'd8) begin
            phase_d = PH_LEN;
            if (nbits_new > 7'd32) begin
              err_now = 1'b1;
            end
          end
        end
      end
      PH_LEN: begin
        if (go) begin
          if (next_cb[6]) begin
            phase_d   = PH_INCL;
            cur_d     = next_cb[5:0];
            started_d = 1'b0;
          end else begin
            phase_d = PH_END_A;
          end
        end
      end
      PH_END_A: begin
        if (settled) begin
          if (end_ready) begin
            phase_d = (end_amount_d != 5'd0) ? PH_END_B : (prec_cur_q.eph ? PH_END_C : PH_END_D);
          end else if (end_missing && feeder_done) begin
            err_now = 1'b1;
          end
        end
      end
      PH_END_B: begin
        if (go) begin
          phase_d = prec_cur_q.eph ? PH_END_C : PH_END_D;
        end
      end
      PH_END_C: begin
        if (settled && !need_bits) begin
          if (eph_match) begin
            phase_d = PH_END_D;
          end else begin
            err_now = 1'b1;
          end
        end
      end
      PH_END_D: begin
        if (settled && lp_idle) begin
          phase_d = PH_CHECK;
        end
      end
      PH_CHECK: begin
        if (body_left_q != {9'd0, track_bytes_q}) begin
          err_now = 1'b1;
        end else begin
          phase_d = PH_HAND;
        end
      end
      PH_HAND: begin
        if (rs_load_ready) begin
          phase_d = PH_IDLE;
        end
      end
      default: begin
        phase_d = phase_q;
      end
    endcase

    if (error_q || (lp1_valid_q && lp1_over_q)) begin
      err_now = !error_q;
    end
    if (err_now || error_q) begin
      phase_d = PH_ERR;
    end
  end

  // tree writes
  always_comb begin
    inc_wr_en       = 1'b0;
    inc_wr_level    = st_level;
    inc_wr_known    = st_resolved;
    inc_wr_low      = st_resolved ? st_value[5:0] : (st_low[5:0] + st_n[5:0]);
    inc_wr_children = st_resolved && (st_level != 2'd0);
    zbp_wr_en       = 1'b0;
    zbp_wr_level    = st_level;
    zbp_wr_known    = 1'b1;
    zbp_wr_low      = st_value[4:0];
    zbp_wr_children = st_level != 2'd0;
    if ((phase_q == PH_INCL) && (kind == K_TREE) && go && !st_stay) begin
      inc_wr_en = 1'b1;
    end
    if ((phase_q == PH_ZBP) && (kind == K_TREE) && go && st_resolved) begin
      zbp_wr_en = 1'b1;
    end
    lblock_wr       = (phase_q == PH_LBLOCK) && go && (ones != 4'd8);
    lblock_wr_value = lblk_new[4:0];
    // the write data follow the phase alone, the enables carry the late terms
    if (phase_q == PH_LBLOCK) begin
      inc_wr_level    = 2'd0;
      inc_wr_known    = 1'b1;
      inc_wr_low      = {1'b0, lblock_wr_value};
      inc_wr_children = 1'b0;
    end
  end

  // next prepare targets follow the state being entered
  logic       pi_ok_d;
  logic       pz_ok_d;
  logic       pre_cb_d;
  logic [6:0] next_of_d;

  always_comb begin
    pre_cb_d  = (phase_d == PH_START) || (phase_d == PH_SOP1) || (phase_d == PH_SOP2) ||
                (phase_d == PH_BIT0) || (phase_d == PH_IDLE);
    pi_ok_d   = !inc_wr_en && !lblock_wr && !tree_clear && (tgt_inc_q == cur_d) && (phase_q != PH_IDLE);
    pz_ok_d   = !zbp_wr_en && !tree_clear && (tgt_zbp_q == cur_d) && (phase_q != PH_IDLE);
    next_of_d = cb_next(prec_cur_q, cur_d);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q        <= PH_IDLE;
      cur_q          <= '0;
      started_q      <= 1'b0;
      tgt_inc_q      <= '0;
      tgt_zbp_q      <= '0;
      thr_q          <= '0;
      tw_level_q     <= '0;
      tw_low_q       <= '0;
      tw_n_q         <= '0;
      tw_mask_q      <= '0;
      first_q        <= 1'b0;
      zbp_q          <= '0;
      passes_q       <= '0;
      lblk_q         <= '0;
      nbits_q        <= '0;
      end_amount_q   <= '0;
      error_q        <= 1'b0;
      header_error_q <= 1'b0;
      lp1_valid_q    <= 1'b0;
    end else begin
      phase_q        <= phase_d;
      cur_q          <= cur_d;
      started_q      <= started_d;
      header_error_q <= err_now;
      if (err_now) begin
        error_q <= 1'b1;
      end

      // prepare targets
      if (pre_cb_d || ((phase_d == PH_INCL) && !started_d && !pi_ok_d)) begin
        tgt_inc_q <= cur_d;
      end else begin
        tgt_inc_q <= next_of_d[5:0];
      end
      if (pre_cb_d || (phase_d == PH_INCL) || ((phase_d == PH_ZBP) && !started_d && !pz_ok_d)) begin
        tgt_zbp_q <= cur_d;
      end else begin
        tgt_zbp_q <= next_of_d[5:0];
      end

      if (pkt_begin) begin
        thr_q <= layer_q + 6'd1;
      end

      // working path
      if ((kind == K_TREE) && go) begin
        tw_level_q <= st_resolved ? (st_level - 2'd1) : st_level;
        tw_low_q   <= st_resolved ? st_value : (st_low + 7'd8);
        tw_n_q     <= st_n_left;
        tw_mask_q  <= st_mask_left;
      end

      // fields of the current code-block
      if (phase_q == PH_INCL && go) begin
        first_q <= (kind == K_TREE);
        lblk_q  <= (kind == K_TREE) ? 7'd3 : {1'b0, pi_low_q[0]};
      end
      if (phase_q == PH_ZBP && go && st_resolved && (st_level == 2'd0)) begin
        zbp_q <= st_value[4:0];
      end
      if (phase_q == PH_LBLOCK && go) begin
        lblk_q  <= lblk_new;
        nbits_q <= nbits_new[5:0];
      end
      // passes value, one cycle after the codeword
      if (pclass_q[0]) begin
        passes_q <= 8'd1;
      end else if (pclass_q[1]) begin
        passes_q <= 8'd2;
      end else if (pclass_q[2]) begin
        passes_q <= 8'd3 + {6'd0, praw_q[2], praw_q[3]};
      end else if (pclass_q[3]) begin
        passes_q <= 8'd6 + {3'd0, praw_q[4], praw_q[5], praw_q[6], praw_q[7], praw_q[8]};
      end else begin
        passes_q <= 8'd37 + {1'b0, praw_q[9], praw_q[10], praw_q[11], praw_q[12], praw_q[13],
                             praw_q[14], praw_q[15]};
      end

      // length field: capture, align, then commit
      lp1_valid_q <= (phase_q == PH_LEN) && go;

      // header end
      if (phase_q == PH_END_A) begin
        end_amount_q <= end_amount_d;
      end
    end
  end

  // included code-blocks of the packet
  logic        pkt_mask_load;
  logic [47:0] pkt_mask_next;
  logic        pkt_mask_clk;

  assign pkt_mask_load = pkt_begin || ((phase_q == PH_LEN) && go);

  always_comb begin
    pkt_mask_next = pkt_mask_q;
    if (pkt_begin) begin
      pkt_mask_next = '0;
    end
    if ((phase_q == PH_LEN) && go) begin
      pkt_mask_next[cur_q] = 1'b1;
    end
  end

  t2p_clock_gate u_pkt_mask_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (pkt_mask_load),
    .test_en (1'b0),
    .gclk    (pkt_mask_clk)
  );

  always_ff @(posedge pkt_mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_mask_q <= '0;
    end else begin
      pkt_mask_q <= pkt_mask_next;
    end
  end

  // body bytes left after the committed lengths
  logic        body_left_load;
  logic [24:0] body_left_next;
  logic        body_left_clk;

  assign body_left_load = pkt_begin || lp1_valid_q;

  always_comb begin
    body_left_next = body_left_q;
    if (pkt_begin) begin
      body_left_next = {1'b0, cur_length_q};
    end
    if (lp1_valid_q) begin
      body_left_next = body_left_q - {9'd0, lp1_value};
    end
  end

  t2p_clock_gate u_body_left_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (body_left_load),
    .test_en (1'b0),
    .gclk    (body_left_clk)
  );

  always_ff @(posedge body_left_clk or negedge rst_n) begin
    if (!rst_n) begin
      body_left_q <= '0;
    end else begin
      body_left_q <= body_left_next;
    end
  end

  t2p_hd_load_reg #(
    .WIDTH (5 + 16 + 3)
  ) u_passes_capture (
    .clk   (clk),
    .rst_n (rst_n),
    .load  ((phase_q == PH_PASSES) && go),
    .d     ({pclass, w_q[15:0], plog}),
    .q     ({pclass_q, praw_q, plog_q})
  );

  t2p_hd_load_reg #(
    .WIDTH (24)
  ) u_body_base (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (phase_q == PH_END_D),
    .d     (cur_offset_q + {8'd0, track_bytes_q}),
    .q     (base_q)
  );

  logic [31:0] lp1_bits_d;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      lp1_bits_d[31-i] = w_q[i];
    end
  end

  t2p_hd_load_reg #(
    .WIDTH (32 + 6 + 6 + 1 + 5 + 8 + 1)
  ) u_len_capture (
    .clk   (clk),
    .rst_n (rst_n),
    .load  ((phase_q == PH_LEN) && go),
    .d     ({lp1_bits_d, nbits_q, cur_q, first_q, first_q ? zbp_q : 5'd0, passes_q, len_over}),
    .q     ({lp1_bits_q, lp1_nbits_q, lp1_index_q, lp1_first_q, lp1_zbp_q, lp1_passes_q, lp1_over_q})
  );

  // The field is MSB first from w_q[0]. Bits above the 16 of seg_length are
  // flagged when the field is captured.
  always_comb begin
    len_over = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (w_q[i] && ((7'(i) + 7'd16) < {1'b0, nbits_q})) begin
        len_over = 1'b1;
      end
    end
    lp1_value = 16'(lp1_bits_q >> (6'd32 - lp1_nbits_q));
    if (lp1_nbits_q == 6'd0) begin
      lp1_value = '0;
    end
  end

  assign header_error = header_error_q;
  assign hand_done    = (phase_q == PH_HAND) && rs_load_ready;

  // ===========================================================================
  // Records
  // ===========================================================================
  t2p_hd_record_store u_records (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_en      (lp1_valid_q && !lp1_over_q && !error_q),
    .wr_index   (lp1_index_q),
    .wr_data    ({lp1_first_q, lp1_zbp_q, lp1_passes_q, lp1_value}),
    .slot_busy  (slot_busy),
    .load_valid (phase_q == PH_HAND),
    .load_ready (rs_load_ready),
    .load_mask  (pkt_mask_q),
    .load_base  (base_q),
    .load_layer (layer_q[1:0]),
    .load_res0  (prec_cur_q.res0),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data)
  );

  // ===========================================================================
  // Activity
  // ===========================================================================
  // Waiting for read beats and waiting on rec_ready do not count as busy.
  always_comb begin
    stall_beats  = (need_bits || (phase_q == PH_START && !sop_decided_q) ||
                    (phase_q == PH_END_A && end_missing)) &&
                   !s_valid_q && !fb_valid_q && !feeder_done && (half_avail_q[cur_half_q] == 4'd0);
    stall_record = ((phase_q == PH_LEN && len_blocked) || (phase_q == PH_HAND && !rs_load_ready)) &&
                   rec_valid && !rec_ready;
  end

  assign busy = (phase_q != PH_IDLE) && (phase_q != PH_ERR) && !stall_beats && !stall_record;

endmodule
