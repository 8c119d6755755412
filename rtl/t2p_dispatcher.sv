// -----------------------------------------------------------------------------
// t2p_dispatcher.sv : progression walk, precinct assignment, packet fetch
// -----------------------------------------------------------------------------

module t2p_dispatcher
  import t2p_pkg::*;
#(
  parameter int NUM_DECODERS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [3:0]              stamp,

  // frame from the marker reader
  input  logic                    frame_valid,
  output logic                    frame_ready,
  input  frame_info_t             frame_info,
  output logic                    buf_release_valid,
  output logic                    buf_release_parity,

  // frame start and completion, back end
  output logic                    fb_valid,
  output logic                    fb_parity,
  output logic [31:0]             fb_base,
  input  logic                    frame_done_valid,
  input  logic                    frame_done_parity,

  // index lookup
  output logic                    idx_re,
  output logic                    idx_parity,
  output logic [9:0]              idx_addr,
  input  logic                    idx_rvalid,
  input  logic [63:0]             idx_rdata,

  // precincts to decoders
  output logic [NUM_DECODERS-1:0] prec_valid,
  input  logic [NUM_DECODERS-1:0] prec_ready,
  output prec_t                   prec_info,
  input  logic [NUM_DECODERS-1:0] dec_mask,

  // precincts to the back end
  output logic                    bprec_valid,
  input  logic                    bprec_ready,
  output bprec_t                  bprec,

  // packets to decoders
  output logic [NUM_DECODERS-1:0] pkt_valid,
  input  logic [NUM_DECODERS-1:0] pkt_room,
  output pkt_t                    pkt_info,

  // first fetch request, AXI read unit
  output logic                    disp_req_valid,
  input  logic                    disp_req_ready,
  output logic [3:0]              disp_req_dec,
  output logic [31:0]             disp_req_addr,
  output logic [3:0]              disp_req_beats,
  output logic                    disp_req_probe,
  output logic [3:0]              disp_req_stamp,
  input  logic                    ar_idle,

  // events
  output logic                    evt_stream_error
);

  localparam int N          = NUM_DECODERS;
  localparam int REQ_DEPTH  = 4;
  localparam int BPREC_DEPTH = 2;

  // Round-robin pick among request bits. after marks the bits behind the
  // last pick, which come first. Each bit compares with every other through
  // priorities built from after alone, so no carry chain lies on the path.
  function automatic logic [N-1:0] round_robin(input logic [N-1:0] request, input logic [N-1:0] after);
    logic [N-1:0] pick;
    logic         beaten;
    for (int r = 0; r < N; r++) begin
      beaten = 1'b0;
      for (int j = 0; j < N; j++) begin
        if (j < r) begin
          beaten = beaten | (request[j] & (after[j] | ~after[r]));
        end else if (j > r) begin
          beaten = beaten | (request[j] & after[j] & ~after[r]);
        end
      end
      pick[r] = request[r] & ~beaten;
    end
    return pick;
  endfunction

  function automatic logic [N-1:0] behind(input logic [N-1:0] pick);
    logic [N-1:0] after;
    after[0] = 1'b0;
    for (int r = 1; r < N; r++) begin
      after[r] = after[r-1] | pick[r-1];
    end
    return after;
  endfunction

  // ===========================================================================
  // Frame control
  // ===========================================================================
  typedef enum logic [2:0] {
    F_IDLE,
    F_SETUP,
    F_START,
    F_WALK,
    F_DRAIN
  } frame_state_t;

  frame_state_t frame_state_q;
  logic [31:0]  base_q;
  logic [2:0]   levels_q;
  logic [5:0]   layers_q;
  logic         sop_q;
  logic         eph_q;
  logic [2:0]   split_q;
  logic [10:0]  packets_q;
  logic         parity_q;
  logic [NUM_SUBBANDS-1:0][4:0] mb_q;
  logic [1:0]   backend_frames_q;
  logic         started_parity_q;
  logic         walk_start;
  logic         walk_done_q;
  logic [10:0]  walk_packets_q;
  logic [10:0]  lookups_q;
  logic         pipe_busy;
  logic         all_assigned;
  logic         release_now;

  assign frame_ready = (frame_state_q == F_IDLE);
  assign walk_start  = (frame_state_q == F_START) & (backend_frames_q < 2'd2);
  assign release_now = (frame_state_q == F_DRAIN) & (lookups_q == walk_packets_q) & ~pipe_busy;

  // ===========================================================================
  // Band geometry per decomposition level
  // ===========================================================================
  // With the image at the grid origin, a band split of extent a gives
  // ceil(a/2) low and floor(a/2) high samples. The tables hold code-blocks
  // (32 samples) along each axis, low and high, per level 1..6.
  logic [2:0]        setup_level_q;
  logic              setup_phase_q;
  logic [15:0]       ext_x_q;
  logic [15:0]       ext_y_q;
  logic [15:0]       low_x_q;
  logic [15:0]       high_x_q;
  logic [15:0]       low_y_q;
  logic [15:0]       high_y_q;
  logic [6:1][6:0]   cb_low_x_q;
  logic [6:1][6:0]   cb_high_x_q;
  logic [6:1][6:0]   cb_low_y_q;
  logic [6:1][6:0]   cb_high_y_q;
  logic [4:0]        pos_x_count_q;
  logic [4:0]        pos_y_count_q;

  logic frame_take;
  logic setup_split;
  logic setup_count;

  assign frame_take  = frame_valid && frame_ready;
  assign setup_split = !frame_take && (frame_state_q == F_SETUP) && !setup_phase_q;
  assign setup_count = !frame_take && (frame_state_q == F_SETUP) && setup_phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_level_q <= '0;
      setup_phase_q <= 1'b0;
      pos_x_count_q <= '0;
      pos_y_count_q <= '0;
    end else if (frame_take) begin
      setup_level_q <= 3'd1;
      setup_phase_q <= 1'b0;
      pos_x_count_q <= 5'((frame_info.width + 16'd255) >> 8);
      pos_y_count_q <= 5'((frame_info.height + 16'd255) >> 8);
    end else if (frame_state_q == F_SETUP) begin
      setup_phase_q <= ~setup_phase_q;
      if (setup_phase_q) begin
        setup_level_q <= setup_level_q + 3'd1;
      end
    end
  end

  // extent of the band being split
  logic        ext_x_load;
  logic [15:0] ext_x_next;
  logic        ext_x_clk;

  assign ext_x_load = frame_take || setup_count;
  assign ext_x_next = frame_take ? frame_info.width : low_x_q;

  t2p_clock_gate u_ext_x_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (ext_x_load),
    .test_en (1'b0),
    .gclk    (ext_x_clk)
  );

  always_ff @(posedge ext_x_clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_x_q <= '0;
    end else begin
      ext_x_q <= ext_x_next;
    end
  end

  logic        ext_y_load;
  logic [15:0] ext_y_next;
  logic        ext_y_clk;

  assign ext_y_load = frame_take || setup_count;
  assign ext_y_next = frame_take ? frame_info.height : low_y_q;

  t2p_clock_gate u_ext_y_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (ext_y_load),
    .test_en (1'b0),
    .gclk    (ext_y_clk)
  );

  always_ff @(posedge ext_y_clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_y_q <= '0;
    end else begin
      ext_y_q <= ext_y_next;
    end
  end

  // low and high halves
  logic        low_x_load;
  logic [15:0] low_x_next;
  logic        low_x_clk;

  assign low_x_load = setup_split;
  assign low_x_next = (ext_x_q + 16'd1) >> 1;

  t2p_clock_gate u_low_x_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (low_x_load),
    .test_en (1'b0),
    .gclk    (low_x_clk)
  );

  always_ff @(posedge low_x_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_x_q <= '0;
    end else begin
      low_x_q <= low_x_next;
    end
  end

  logic        high_x_load;
  logic [15:0] high_x_next;
  logic        high_x_clk;

  assign high_x_load = setup_split;
  assign high_x_next = ext_x_q >> 1;

  t2p_clock_gate u_high_x_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (high_x_load),
    .test_en (1'b0),
    .gclk    (high_x_clk)
  );

  always_ff @(posedge high_x_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_x_q <= '0;
    end else begin
      high_x_q <= high_x_next;
    end
  end

  logic        low_y_load;
  logic [15:0] low_y_next;
  logic        low_y_clk;

  assign low_y_load = setup_split;
  assign low_y_next = (ext_y_q + 16'd1) >> 1;

  t2p_clock_gate u_low_y_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (low_y_load),
    .test_en (1'b0),
    .gclk    (low_y_clk)
  );

  always_ff @(posedge low_y_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_y_q <= '0;
    end else begin
      low_y_q <= low_y_next;
    end
  end

  logic        high_y_load;
  logic [15:0] high_y_next;
  logic        high_y_clk;

  assign high_y_load = setup_split;
  assign high_y_next = ext_y_q >> 1;

  t2p_clock_gate u_high_y_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (high_y_load),
    .test_en (1'b0),
    .gclk    (high_y_clk)
  );

  always_ff @(posedge high_y_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_y_q <= '0;
    end else begin
      high_y_q <= high_y_next;
    end
  end

  // code-blocks per level
  logic            cb_low_x_load;
  logic [6:1][6:0] cb_low_x_next;
  logic            cb_low_x_clk;

  assign cb_low_x_load = setup_count;

  always_comb begin
    cb_low_x_next = cb_low_x_q;
    cb_low_x_next[setup_level_q] = 7'((low_x_q + 16'd31) >> 5);
  end

  t2p_clock_gate u_cb_low_x_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (cb_low_x_load),
    .test_en (1'b0),
    .gclk    (cb_low_x_clk)
  );

  always_ff @(posedge cb_low_x_clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_low_x_q <= '0;
    end else begin
      cb_low_x_q <= cb_low_x_next;
    end
  end

  logic            cb_high_x_load;
  logic [6:1][6:0] cb_high_x_next;
  logic            cb_high_x_clk;

  assign cb_high_x_load = setup_count;

  always_comb begin
    cb_high_x_next = cb_high_x_q;
    cb_high_x_next[setup_level_q] = 7'((high_x_q + 16'd31) >> 5);
  end

  t2p_clock_gate u_cb_high_x_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (cb_high_x_load),
    .test_en (1'b0),
    .gclk    (cb_high_x_clk)
  );

  always_ff @(posedge cb_high_x_clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_high_x_q <= '0;
    end else begin
      cb_high_x_q <= cb_high_x_next;
    end
  end

  logic            cb_low_y_load;
  logic [6:1][6:0] cb_low_y_next;
  logic            cb_low_y_clk;

  assign cb_low_y_load = setup_count;

  always_comb begin
    cb_low_y_next = cb_low_y_q;
    cb_low_y_next[setup_level_q] = 7'((low_y_q + 16'd31) >> 5);
  end

  t2p_clock_gate u_cb_low_y_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (cb_low_y_load),
    .test_en (1'b0),
    .gclk    (cb_low_y_clk)
  );

  always_ff @(posedge cb_low_y_clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_low_y_q <= '0;
    end else begin
      cb_low_y_q <= cb_low_y_next;
    end
  end

  logic            cb_high_y_load;
  logic [6:1][6:0] cb_high_y_next;
  logic            cb_high_y_clk;

  assign cb_high_y_load = setup_count;

  always_comb begin
    cb_high_y_next = cb_high_y_q;
    cb_high_y_next[setup_level_q] = 7'((high_y_q + 16'd31) >> 5);
  end

  t2p_clock_gate u_cb_high_y_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (cb_high_y_load),
    .test_en (1'b0),
    .gclk    (cb_high_y_clk)
  );

  always_ff @(posedge cb_high_y_clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_high_y_q <= '0;
    end else begin
      cb_high_y_q <= cb_high_y_next;
    end
  end


  // ===========================================================================
  // Frame registers
  // ===========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state_q    <= F_IDLE;
      levels_q         <= '0;
      layers_q         <= '0;
      sop_q            <= 1'b0;
      eph_q            <= 1'b0;
      split_q          <= '0;
      parity_q         <= 1'b0;
      backend_frames_q <= '0;
      started_parity_q <= 1'b0;
    end else begin
      case (frame_state_q)
        F_IDLE: begin
          if (frame_valid) begin
            frame_state_q <= F_SETUP;
            levels_q      <= frame_info.levels;
            layers_q      <= frame_info.layers;
            sop_q         <= frame_info.sop;
            eph_q         <= frame_info.eph;
            split_q       <= frame_info.poc_split;
            parity_q      <= frame_info.parity;
          end
        end
        F_SETUP: begin
          if (setup_phase_q && (setup_level_q == levels_q)) begin
            frame_state_q <= F_START;
          end
        end
        F_START: begin
          if (walk_start) begin
            frame_state_q <= F_WALK;
          end
        end
        F_WALK: begin
          if (walk_done_q && all_assigned) begin
            frame_state_q <= F_DRAIN;
          end
        end
        F_DRAIN: begin
          if (release_now) begin
            frame_state_q <= F_IDLE;
          end
        end
        default: frame_state_q <= F_IDLE;
      endcase

      backend_frames_q <= backend_frames_q + 2'(walk_start) - 2'(frame_done_valid);
      if (walk_start) begin
        started_parity_q <= parity_q;
      end
    end
  end

  // frame set-up words, loaded once a frame
  logic        base_load;
  logic [31:0] base_next;
  logic        base_clk;

  assign base_load = frame_take;
  assign base_next = frame_info.base;

  t2p_clock_gate u_base_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (base_load),
    .test_en (1'b0),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q <= '0;
    end else begin
      base_q <= base_next;
    end
  end

  logic        packets_load;
  logic [10:0] packets_next;
  logic        packets_clk;

  assign packets_load = frame_take;
  assign packets_next = frame_info.packets;

  t2p_clock_gate u_packets_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (packets_load),
    .test_en (1'b0),
    .gclk    (packets_clk)
  );

  always_ff @(posedge packets_clk or negedge rst_n) begin
    if (!rst_n) begin
      packets_q <= '0;
    end else begin
      packets_q <= packets_next;
    end
  end

  logic                         mb_load;
  logic [NUM_SUBBANDS-1:0][4:0] mb_next;
  logic                         mb_clk;

  assign mb_load = frame_take;

  always_comb begin
    for (int i = 0; i < NUM_SUBBANDS; i++) begin
      mb_next[i] = {2'b00, frame_info.guard} + frame_info.exponent[i] - 5'd1;
    end
  end

  t2p_clock_gate u_mb_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (mb_load),
    .test_en (1'b0),
    .gclk    (mb_clk)
  );

  always_ff @(posedge mb_clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_q <= '0;
    end else begin
      mb_q <= mb_next;
    end
  end

  assign fb_valid           = walk_start;
  assign fb_parity          = parity_q;
  assign fb_base            = base_q;
  assign buf_release_valid  = release_now;
  assign buf_release_parity = parity_q;

  // ===========================================================================
  // Progression walk
  // ===========================================================================
  // Reference-grid positions step by 256 (index x_q, y_q). At each position
  // the precincts that start there are those of resolution first_res and up,
  // clipped to the range of the current progression.
  typedef enum logic [1:0] {
    W_IDLE,
    W_POS,
    W_EMIT
  } walk_state_t;

  walk_state_t walk_state_q;
  logic        prog_q;
  logic [1:0]  comp_q;
  logic [3:0]  x_q;
  logic [3:0]  y_q;
  logic [2:0]  res_q;
  logic [2:0]  range_low;
  logic [3:0]  range_high;
  logic        last_prog;
  logic [2:0]  zeros_x;
  logic [2:0]  zeros_y;
  logic [2:0]  zeros;
  logic [2:0]  first_res;
  logic [2:0]  start_res;
  logic        last_x;
  logic        last_y;
  logic        last_position;
  logic        res_last;
  logic        emit;
  logic        geo_valid_q;
  logic        geo_take;

  assign last_prog  = (split_q <= levels_q);
  assign range_low  = prog_q ? split_q : 3'd0;
  assign range_high = prog_q ? ({1'b0, levels_q} + 4'd1) : {1'b0, split_q};

  always_comb begin
    zeros_x = 3'd7;
    if (x_q[0]) begin
      zeros_x = 3'd0;
    end else if (x_q[1]) begin
      zeros_x = 3'd1;
    end else if (x_q[2]) begin
      zeros_x = 3'd2;
    end else if (x_q[3]) begin
      zeros_x = 3'd3;
    end
    zeros_y = 3'd7;
    if (y_q[0]) begin
      zeros_y = 3'd0;
    end else if (y_q[1]) begin
      zeros_y = 3'd1;
    end else if (y_q[2]) begin
      zeros_y = 3'd2;
    end else if (y_q[3]) begin
      zeros_y = 3'd3;
    end
  end

  assign zeros         = (zeros_x < zeros_y) ? zeros_x : zeros_y;
  assign first_res     = ({1'b0, zeros} + 4'd1 >= {1'b0, levels_q}) ? 3'd0 : levels_q - zeros;
  assign start_res     = (first_res > range_low) ? first_res : range_low;
  assign last_x        = ({1'b0, x_q} + 5'd1 == pos_x_count_q);
  assign last_y        = ({1'b0, y_q} + 5'd1 == pos_y_count_q);
  assign last_position = last_x & last_y & (comp_q == 2'd2) & (prog_q == last_prog);
  assign res_last      = ({1'b0, res_q} + 4'd1 == range_high);
  assign emit          = (walk_state_q == W_EMIT) & (~geo_valid_q | geo_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state_q <= W_IDLE;
      walk_done_q  <= 1'b0;
      prog_q       <= 1'b0;
      comp_q       <= '0;
      x_q          <= '0;
      y_q          <= '0;
      res_q        <= '0;
    end else begin
      case (walk_state_q)
        W_IDLE: begin
          if (walk_start) begin
            walk_state_q <= W_POS;
            walk_done_q  <= 1'b0;
            prog_q       <= 1'b0;
            comp_q       <= '0;
            x_q          <= '0;
            y_q          <= '0;
          end
        end
        W_POS: begin
          if ({1'b0, start_res} < range_high) begin
            walk_state_q <= W_EMIT;
            res_q        <= start_res;
          end else if (last_position) begin
            walk_state_q <= W_IDLE;
            walk_done_q  <= 1'b1;
          end else begin
            x_q <= last_x ? 4'd0 : x_q + 4'd1;
            if (last_x) begin
              y_q <= last_y ? 4'd0 : y_q + 4'd1;
              if (last_y) begin
                comp_q <= (comp_q == 2'd2) ? 2'd0 : comp_q + 2'd1;
                if (comp_q == 2'd2) begin
                  prog_q <= 1'b1;
                end
              end
            end
          end
        end
        W_EMIT: begin
          if (emit) begin
            if (!res_last) begin
              res_q <= res_q + 3'd1;
            end else if (last_position) begin
              walk_state_q <= W_IDLE;
              walk_done_q  <= 1'b1;
            end else begin
              walk_state_q <= W_POS;
              x_q <= last_x ? 4'd0 : x_q + 4'd1;
              if (last_x) begin
                y_q <= last_y ? 4'd0 : y_q + 4'd1;
                if (last_y) begin
                  comp_q <= (comp_q == 2'd2) ? 2'd0 : comp_q + 2'd1;
                  if (comp_q == 2'd2) begin
                    prog_q <= 1'b1;
                  end
                end
              end
            end
          end
        end
        default: walk_state_q <= W_IDLE;
      endcase
    end
  end

  // ===========================================================================
  // Precinct position stage
  // ===========================================================================
  logic [2:0] shift;
  logic       geo_res0_q;
  logic [1:0] geo_comp_q;
  logic [2:0] geo_res_q;
  logic [2:0] geo_level_q;
  logic [3:0] geo_px_q;
  logic [3:0] geo_py_q;
  logic       geo_last_q;

  assign shift = (res_q == 3'd0) ? levels_q - 3'd1 : levels_q - res_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geo_valid_q <= 1'b0;
      geo_res0_q  <= 1'b0;
      geo_comp_q  <= '0;
      geo_res_q   <= '0;
      geo_level_q <= '0;
      geo_px_q    <= '0;
      geo_py_q    <= '0;
      geo_last_q  <= 1'b0;
    end else if (emit) begin
      geo_valid_q <= 1'b1;
      geo_res0_q  <= (res_q == 3'd0);
      geo_comp_q  <= comp_q;
      geo_res_q   <= res_q;
      geo_level_q <= (res_q == 3'd0) ? levels_q : levels_q - res_q + 3'd1;
      geo_px_q    <= x_q >> shift;
      geo_py_q    <= y_q >> shift;
      geo_last_q  <= res_last & last_position;
    end else if (geo_take) begin
      geo_valid_q <= 1'b0;
    end
  end

  // ===========================================================================
  // Code-blocks per band and Mb
  // ===========================================================================
  // A precinct covers 128x128 samples of each band, which is four code-blocks
  // along each axis, so the count is the band's code-blocks left after 4*px,
  // at most four.
  function automatic logic [2:0] blocks_left(input logic [6:0] total, input logic [3:0] index);
    logic [7:0] left;
    left = {1'b0, total} - {2'b00, index, 2'b00};
    if (left[7] || (left == 8'd0)) begin
      blocks_left = 3'd0;
    end else if (left >= 8'd4) begin
      blocks_left = 3'd4;
    end else begin
      blocks_left = left[2:0];
    end
  endfunction

  logic [2:0] across_low;
  logic [2:0] across_high;
  logic [2:0] down_low;
  logic [2:0] down_high;
  logic [4:0] mb_index;
  prec_t      geo_prec;
  bprec_t     geo_bprec;

  assign across_low  = blocks_left(cb_low_x_q[geo_level_q], geo_px_q);
  assign across_high = blocks_left(cb_high_x_q[geo_level_q], geo_px_q);
  assign down_low    = blocks_left(cb_low_y_q[geo_level_q], geo_py_q);
  assign down_high   = blocks_left(cb_high_y_q[geo_level_q], geo_py_q);
  assign mb_index    = {2'b00, geo_res_q} + {1'b0, geo_res_q, 1'b0} - 5'd2;

  always_comb begin
    geo_prec        = '0;
    geo_prec.res0   = geo_res0_q;
    geo_prec.layers = layers_q;
    geo_prec.sop    = sop_q;
    geo_prec.eph    = eph_q;
    geo_bprec        = '0;
    geo_bprec.comp   = geo_comp_q;
    geo_bprec.res    = geo_res_q;
    geo_bprec.px     = geo_px_q;
    geo_bprec.py     = geo_py_q;
    geo_bprec.layers = layers_q;
    geo_bprec.last   = geo_last_q;
    geo_bprec.parity = parity_q;
    if (geo_res0_q) begin
      geo_prec.cbw[0]  = across_low;
      geo_prec.cbh[0]  = down_low;
      geo_bprec.mb[0]  = mb_q[0];
    end else begin
      geo_prec.cbw[0]  = across_high;
      geo_prec.cbh[0]  = down_low;
      geo_prec.cbw[1]  = across_low;
      geo_prec.cbh[1]  = down_high;
      geo_prec.cbw[2]  = across_high;
      geo_prec.cbh[2]  = down_high;
      geo_bprec.mb[0]  = mb_q[mb_index];
      geo_bprec.mb[1]  = mb_q[mb_index + 5'd1];
      geo_bprec.mb[2]  = mb_q[mb_index + 5'd2];
    end
  end

  // ===========================================================================
  // Assignment register
  // ===========================================================================
  // prec_valid comes from offer_q, so the decoders' ready never reaches a
  // decoder's precinct registers through this unit in the same cycle. The
  // offer stays up until the decoder takes it (taken_q), and no new offer is
  // made until that transfer has been booked in the following cycle. So a
  // precinct goes to exactly one decoder, and only at a ready edge.
  logic          assign_valid_q;
  prec_t         assign_prec_q;
  bprec_t        assign_bprec_q;
  logic [10:0]   assign_first_q;
  logic [10:0]   next_first_q;
  logic          assign_fire;
  logic [N-1:0]  assign_pick;
  logic [N-1:0]  assign_after_q;
  logic [N-1:0]  offer_q;
  logic [N-1:0]  taken_q;
  logic [N-1:0]  slot_free;
  logic [N-1:0]  assign_request;
  logic [1:0]    bprec_count_q;

  assign assign_fire = |taken_q;
  assign geo_take    = geo_valid_q & (~assign_valid_q | assign_fire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assign_valid_q <= 1'b0;
      walk_packets_q <= '0;
    end else begin
      if (geo_take) begin
        assign_valid_q <= 1'b1;
      end else if (assign_fire) begin
        assign_valid_q <= 1'b0;
      end
      walk_packets_q <= next_first_q;
    end
  end

  // precinct on offer
  logic  assign_prec_load;
  prec_t assign_prec_next;
  logic  assign_prec_clk;

  assign assign_prec_load = geo_take;
  assign assign_prec_next = geo_prec;

  t2p_clock_gate u_assign_prec_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (assign_prec_load),
    .test_en (1'b0),
    .gclk    (assign_prec_clk)
  );

  always_ff @(posedge assign_prec_clk or negedge rst_n) begin
    if (!rst_n) begin
      assign_prec_q <= '0;
    end else begin
      assign_prec_q <= assign_prec_next;
    end
  end

  logic   assign_bprec_load;
  bprec_t assign_bprec_next;
  logic   assign_bprec_clk;

  assign assign_bprec_load = geo_take;
  assign assign_bprec_next = geo_bprec;

  t2p_clock_gate u_assign_bprec_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (assign_bprec_load),
    .test_en (1'b0),
    .gclk    (assign_bprec_clk)
  );

  always_ff @(posedge assign_bprec_clk or negedge rst_n) begin
    if (!rst_n) begin
      assign_bprec_q <= '0;
    end else begin
      assign_bprec_q <= assign_bprec_next;
    end
  end

  logic        assign_first_load;
  logic [10:0] assign_first_next;
  logic        assign_first_clk;

  assign assign_first_load = geo_take;
  assign assign_first_next = next_first_q;

  t2p_clock_gate u_assign_first_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (assign_first_load),
    .test_en (1'b0),
    .gclk    (assign_first_clk)
  );

  always_ff @(posedge assign_first_clk or negedge rst_n) begin
    if (!rst_n) begin
      assign_first_q <= '0;
    end else begin
      assign_first_q <= assign_first_next;
    end
  end

  // first packet of the next precinct
  logic        next_first_load;
  logic [10:0] next_first_next;
  logic        next_first_clk;

  assign next_first_load = walk_start || geo_take;

  always_comb begin
    next_first_next = next_first_q;
    if (walk_start) begin
      next_first_next = '0;
    end
    if (geo_take) begin
      next_first_next = next_first_q + {5'd0, layers_q};
    end
  end

  t2p_clock_gate u_next_first_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (next_first_load),
    .test_en (1'b0),
    .gclk    (next_first_clk)
  );

  always_ff @(posedge next_first_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_first_q <= '0;
    end else begin
      next_first_q <= next_first_next;
    end
  end


  assign all_assigned = ~geo_valid_q & ~assign_valid_q & (walk_state_q == W_IDLE);

  assign assign_request = prec_ready & slot_free & ~dec_mask &
                          {N{assign_valid_q & ~(|offer_q) & ~assign_fire & (bprec_count_q != 2'(BPREC_DEPTH))}};
  assign assign_pick    = round_robin(assign_request, assign_after_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_q        <= '0;
      taken_q        <= '0;
      assign_after_q <= ~N'(1);
    end else begin
      offer_q <= assign_pick | (offer_q & ~prec_ready);
      taken_q <= offer_q & prec_ready;
      if (|assign_request) begin
        assign_after_q <= behind(assign_pick);
      end
    end
  end

  assign prec_valid = offer_q;
  assign prec_info  = assign_prec_q;

  logic [3:0] assign_dec;

  always_comb begin
    assign_dec = '0;
    for (int d = 0; d < N; d++) begin
      if (taken_q[d]) begin
        assign_dec = 4'(d);
      end
    end
  end

  // ===========================================================================
  // Back-end precinct queue
  // ===========================================================================
  bprec_t [BPREC_DEPTH-1:0] bprec_q;
  bprec_t                   bprec_new;
  logic                     bprec_pop;

  always_comb begin
    bprec_new         = assign_bprec_q;
    bprec_new.decoder = assign_dec;
  end

  assign bprec_pop = (bprec_count_q != 2'd0) & bprec_ready;

  logic                     bprec_load;
  bprec_t [BPREC_DEPTH-1:0] bprec_next;
  logic                     bprec_clk;

  assign bprec_load = bprec_pop || assign_fire;

  always_comb begin
    bprec_next = bprec_q;
    if (bprec_pop) begin
      bprec_next[0] = bprec_q[1];
    end
    if (assign_fire) begin
      if (bprec_pop) begin
        bprec_next[bprec_count_q - 2'd1] = bprec_new;
      end else begin
        bprec_next[bprec_count_q[0]] = bprec_new;
      end
    end
  end

  t2p_clock_gate u_bprec_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (bprec_load),
    .test_en (1'b0),
    .gclk    (bprec_clk)
  );

  always_ff @(posedge bprec_clk or negedge rst_n) begin
    if (!rst_n) begin
      bprec_q <= '0;
    end else begin
      bprec_q <= bprec_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bprec_count_q <= '0;
    end else begin
      bprec_count_q <= bprec_count_q + 2'(assign_fire) - 2'(bprec_pop);
    end
  end

  assign bprec_valid = (bprec_count_q != 2'd0);
  assign bprec       = bprec_q[0];

  // ===========================================================================
  // Packet slots per decoder
  // ===========================================================================
  logic [N-1:0][10:0] slot_next_q;
  logic [N-1:0][5:0]  slot_left_q;
  logic [N-1:0]       inflight_q;
  logic [N-1:0]       lookup_request;
  logic [N-1:0]       lookup_pick;
  logic [N-1:0]       lookup_after_q;
  logic               lookup_fire;
  logic [2:0]         credit_used;
  logic [2:0]         req_count_q;
  logic               look_valid_0_q;
  logic               look_valid_1_q;
  logic               look_valid_2_q;
  logic [N-1:0]       pkt_valid_q;

  for (genvar d = 0; d < N; d++) begin : g_slot
    assign slot_free[d]      = (slot_left_q[d] == 6'd0);
    assign lookup_request[d] = ~slot_free[d] & pkt_room[d] & ~inflight_q[d];
  end

  assign credit_used = req_count_q + 3'(look_valid_0_q) + 3'(look_valid_1_q) + 3'(look_valid_2_q);
  assign pipe_busy   = look_valid_0_q | look_valid_1_q | look_valid_2_q;

  logic [N-1:0] lookup_eligible;

  assign lookup_eligible = lookup_request & {N{credit_used < 3'(REQ_DEPTH)}};
  assign lookup_pick     = round_robin(lookup_eligible, lookup_after_q);
  assign lookup_fire     = |lookup_eligible;

  logic [10:0] pick_packet;
  logic [3:0]  pick_dec;

  always_comb begin
    pick_packet = '0;
    pick_dec    = '0;
    for (int d = 0; d < N; d++) begin
      if (lookup_pick[d]) begin
        pick_packet = slot_next_q[d];
        pick_dec    = 4'(d);
      end
    end
  end

  logic slot_step;

  assign slot_step = assign_fire || lookup_fire;

  // packet slots
  logic               slot_next_load;
  logic [N-1:0][10:0] slot_next_next;
  logic               slot_next_clk;

  assign slot_next_load = slot_step;

  always_comb begin
    slot_next_next = slot_next_q;
    for (int d = 0; d < N; d++) begin
      if (taken_q[d]) begin
        slot_next_next[d] = assign_first_q;
      end else if (lookup_pick[d]) begin
        slot_next_next[d] = slot_next_q[d] + 11'd1;
      end
    end
  end

  t2p_clock_gate u_slot_next_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (slot_next_load),
    .test_en (1'b0),
    .gclk    (slot_next_clk)
  );

  always_ff @(posedge slot_next_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_next_q <= '0;
    end else begin
      slot_next_q <= slot_next_next;
    end
  end

  logic              slot_left_load;
  logic [N-1:0][5:0] slot_left_next;
  logic              slot_left_clk;

  assign slot_left_load = slot_step;

  always_comb begin
    slot_left_next = slot_left_q;
    for (int d = 0; d < N; d++) begin
      if (taken_q[d]) begin
        slot_left_next[d] = layers_q;
      end else if (lookup_pick[d]) begin
        slot_left_next[d] = slot_left_q[d] - 6'd1;
      end
    end
  end

  t2p_clock_gate u_slot_left_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (slot_left_load),
    .test_en (1'b0),
    .gclk    (slot_left_clk)
  );

  always_ff @(posedge slot_left_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_left_q <= '0;
    end else begin
      slot_left_q <= slot_left_next;
    end
  end

  // lookups of the frame
  logic        lookups_load;
  logic [10:0] lookups_next;
  logic        lookups_clk;

  assign lookups_load = walk_start || lookup_fire;
  assign lookups_next = walk_start ? 11'd0 : lookups_q + 11'd1;

  t2p_clock_gate u_lookups_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (lookups_load),
    .test_en (1'b0),
    .gclk    (lookups_clk)
  );

  always_ff @(posedge lookups_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookups_q <= '0;
    end else begin
      lookups_q <= lookups_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight_q     <= '0;
      lookup_after_q <= ~N'(1);
    end else begin
      for (int d = 0; d < N; d++) begin
        // Room is stale until the decoder has sampled pkt_valid.
        if (lookup_pick[d]) begin
          inflight_q[d] <= 1'b1;
        end else if (pkt_valid_q[d]) begin
          inflight_q[d] <= 1'b0;
        end
      end
      if (lookup_fire) begin
        lookup_after_q <= behind(lookup_pick);
      end
    end
  end

  // ===========================================================================
  // Lookup pipeline
  // ===========================================================================
  // The index table's bank registers load at edge 0 from the pick, the
  // macro samples at edge 1 and its data is captured at edge 2. The request
  // register loads at edge 3.
  logic [3:0] look_dec_0_q;
  logic [3:0] look_dec_1_q;
  logic [3:0] look_dec_2_q;
  logic       look_probe_0_q;
  logic       look_probe_1_q;
  logic       look_probe_2_q;
  logic [3:0] look_stamp_1_q;
  logic [3:0] look_stamp_2_q;
  logic       probe_ok;

  assign probe_ok = ar_idle & (req_count_q == 3'd0) & ~pipe_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_valid_0_q <= 1'b0;
      look_valid_1_q <= 1'b0;
      look_valid_2_q <= 1'b0;
      look_dec_0_q   <= '0;
      look_dec_1_q   <= '0;
      look_dec_2_q   <= '0;
      look_probe_0_q <= 1'b0;
      look_probe_1_q <= 1'b0;
      look_probe_2_q <= 1'b0;
      look_stamp_1_q <= '0;
      look_stamp_2_q <= '0;
    end else begin
      look_valid_0_q <= lookup_fire;
      if (lookup_fire) begin
        look_dec_0_q   <= pick_dec;
        look_probe_0_q <= probe_ok;
      end
      look_valid_1_q <= look_valid_0_q;
      look_dec_1_q   <= look_dec_0_q;
      look_probe_1_q <= look_probe_0_q;
      look_stamp_1_q <= stamp;
      look_valid_2_q <= look_valid_1_q;
      look_dec_2_q   <= look_dec_1_q;
      look_probe_2_q <= look_probe_1_q;
      look_stamp_2_q <= look_stamp_1_q;
    end
  end

  assign idx_re     = lookup_fire;
  assign idx_parity = parity_q;
  assign idx_addr   = pick_packet[9:0];

  // ===========================================================================
  // Packet address and first fetch
  // ===========================================================================
  // The marker reader stores the first fetch's beat count and the carries of
  // base + offset in the entry, so only the bank select and 4-bit adds lie
  // between the capture registers and the request queue.
  index_entry_t entry;
  logic [31:0]  packet_addr;

  assign entry       = index_entry_t'(idx_rdata);
  assign packet_addr = entry_address(base_q, entry);

  // ===========================================================================
  // Fetch request queue
  // ===========================================================================
  // The head stays in slot 0. Each slot loads through its own clock gate, so
  // an entry bit passes at most one 2:1 choice between the bank select and the
  // slot. The choice and the gate enables come from req_count_q, the push and
  // the pop. The pop follows the AR grant of the same cycle, so the gate
  // enables carry it to the clock-gate checks.
  typedef struct packed {
    logic [3:0] dec;
    logic       probe;
    logic [3:0] stamp;
    pkt_t       pkt;
  } request_t;

  request_t [REQ_DEPTH-1:0] req_q;
  request_t [REQ_DEPTH-1:0] req_d;
  request_t                 req_new;
  logic [REQ_DEPTH-1:0]     req_load;
  logic                     req_push;
  logic                     req_pop;
  logic [2:0]               req_tail;
  logic                     head_load;
  logic [3:0]               head_dec;

  always_comb begin
    req_new                 = '0;
    req_new.dec             = look_dec_2_q;
    req_new.probe           = look_probe_2_q;
    req_new.stamp           = look_stamp_2_q;
    req_new.pkt.addr        = packet_addr;
    req_new.pkt.offset      = entry.offset;
    req_new.pkt.length      = entry.length;
    req_new.pkt.first_beats = entry.first_beats;
  end

  assign req_push  = look_valid_2_q & idx_rvalid;
  assign req_pop   = (req_count_q != 3'd0) & disp_req_ready;
  assign req_tail  = req_count_q - 3'(req_pop);
  assign head_load = (req_push & ((req_count_q == 3'd0) | (req_pop & (req_count_q == 3'd1)))) |
                     (req_pop & (req_count_q > 3'd1));
  assign head_dec  = (req_pop & (req_count_q > 3'd1)) ? req_q[1].dec : req_new.dec;

  for (genvar i = 0; i < REQ_DEPTH; i++) begin : g_request
    if (i < REQ_DEPTH - 1) begin : g_shift
      assign req_d[i] = (req_push && (req_tail == 3'(i))) ? req_new : req_q[i+1];
    end else begin : g_tail
      assign req_d[i] = req_new;
    end

    assign req_load[i] = (req_push & (req_tail == 3'(i))) | (req_pop & (i < REQ_DEPTH - 1));

    t2p_hd_load_reg #(
      .WIDTH ($bits(request_t))
    ) u_slot (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (req_load[i]),
      .d     (req_d[i]),
      .q     (req_q[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_count_q <= '0;
      pkt_valid_q <= '0;
    end else begin
      req_count_q <= req_count_q + 3'(req_push) - 3'(req_pop);
      for (int d = 0; d < N; d++) begin
        pkt_valid_q[d] <= head_load & (head_dec == 4'(d));
      end
    end
  end

  assign disp_req_valid = (req_count_q != 3'd0);
  assign disp_req_dec   = req_q[0].dec;
  assign disp_req_addr  = {req_q[0].pkt.addr[31:3], 3'b000};
  assign disp_req_beats = req_q[0].pkt.first_beats;
  assign disp_req_probe = req_q[0].probe;
  assign disp_req_stamp = req_q[0].stamp;
  assign pkt_valid      = pkt_valid_q;
  assign pkt_info       = req_q[0].pkt;

  // ===========================================================================
  // Stream check
  // ===========================================================================
  logic walk_checked_q;
  logic evt_stream_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_checked_q <= 1'b0;
      evt_stream_q   <= 1'b0;
    end else begin
      evt_stream_q <= 1'b0;
      if (walk_start) begin
        walk_checked_q <= 1'b0;
      end else if ((frame_state_q == F_DRAIN) && !walk_checked_q) begin
        walk_checked_q <= 1'b1;
        evt_stream_q   <= (walk_packets_q != packets_q);
      end
    end
  end

  assign evt_stream_error = evt_stream_q;

  // ===========================================================================
  // Checks
  // ===========================================================================
  a_assign_free_slot : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    assign_fire |-> ((taken_q & ~slot_free) == '0));

  a_offer_one_hot : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(offer_q | taken_q));

  a_pick_unmasked : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (assign_pick & dec_mask) == '0);

  a_offer_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ((offer_q != '0) && ((offer_q & prec_ready) == '0)) |=> ($stable(offer_q) && $stable(assign_prec_q)));

  a_lookup_in_frame : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    lookup_fire |-> (pick_packet < packets_q));

  a_capture_aligned : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    look_valid_2_q == idx_rvalid);

  // The entry's derived fields must match this frame's base.
  a_entry_address : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    req_push |-> (packet_addr == base_q + {8'd0, entry.offset}));

  a_entry_beats : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    req_push |-> (entry.first_beats == index_entry(base_q, entry.offset, {4'd0, entry.length}).first_beats));

  // Frames reach the back end with alternating parity, so the oldest one in
  // flight is the last started unless two are in flight.
  a_done_in_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    frame_done_valid |-> ((backend_frames_q != 2'd0) && (frame_done_parity == (started_parity_q ^ (backend_frames_q == 2'd2)))));

endmodule
