// -----------------------------------------------------------------------------
// t2p_queue.sv : code-block segment queues and head/tail table
// -----------------------------------------------------------------------------

module t2p_queue
  import t2p_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // In-order records from the merge
  input  logic                  mq_valid,
  output logic                  mq_ready,
  input  record_t               mq_record,
  input  logic [5:0]            mq_layer,
  input  logic                  mq_last_layer,
  input  logic                  mq_prec_start,
  input  logic                  mq_prec_end,
  input  logic [3:0]            mq_stamp,
  input  logic                  mq_fresh,
  input  bprec_t                mq_prec,
  output logic                  mq_prec_pop,

  // Direct record to the drain (append register)
  output logic                  dq_valid,
  input  logic                  dq_ready,
  output descriptor_t           dq_desc,
  output logic [3:0]            dq_stamp,
  output logic                  dq_fresh,

  // Released precincts to the drain
  output logic                  rq_valid,
  output bprec_t                rq_prec,
  output logic [23:0]           rq_mask,
  output logic [1:0]            rq_slot,
  input  logic                  rq_pop,
  input  logic [1:0]            zq_slot,
  input  logic [4:0]            zq_pair,
  output logic [9:0]            zq_zero_bp,

  // Head/tail table reads from the drain
  input  logic                  tq_valid,
  input  logic [8:0]            tq_addr,
  output logic                  tq_grant,
  output logic [31:0]           tq_rdata,

  // Segment store reads and group frees from the drain
  input  logic                  sq_valid,
  input  logic [1:0]            sq_bank,
  input  logic [8:0]            sq_row,
  output logic                  sq_grant,
  output logic [3:0][63:0]      sq_rdata,
  input  logic                  fq_valid,
  input  logic [9:0]            fq_group,

  // Drain holds a frame end
  input  logic                  drain_frame_busy,

  // Probe qualification: nothing waits behind the merge
  input  logic                  drain_quiet,
  output logic                  lat_quiet
);

  // ===========================================================================
  // Sizes
  // ===========================================================================
  localparam int CBS        = 48;
  localparam int PAIRS      = 24;
  localparam int GROUPS     = 680;
  localparam int MAP_WORDS  = 43;
  localparam int SLOTS      = 4;
  localparam int POOL_DEPTH = 4;

  // Queue state of one code-block loaded by an append. The node position is
  // count mod 3 and is kept only in the stage registers.
  typedef struct packed {
    logic [5:0]  count;
    logic [9:0]  tail;
    logic [9:0]  next;
    logic        next_valid;
  } cb_dyn_t;

  typedef struct packed {
    logic [5:0]  count;
    logic [1:0]  pos;
    logic [9:0]  tail;
    logic [9:0]  next;
    logic        next_valid;
  } cb_state_t;

  // Group g holds rows 3*(g/4) .. 3*(g/4)+2 of bank g%4.
  function automatic logic [8:0] group_row(input logic [7:0] block,
                                           input logic [1:0] node);
    return 9'({block, 1'b0}) + 9'(block) + 9'(node);
  endfunction

  // record fields kept past the input stage
  typedef struct packed {
    logic        empty;
    logic [1:0]  cb_x;
    logic [1:0]  cb_y;
    logic [1:0]  band;
    logic [4:0]  zero_bp;
    logic [7:0]  passes;
    logic [15:0] seg_length;
    logic [23:0] seg_offset;
  } segment_t;

  // ===========================================================================
  // Code-block state registers of the active precinct
  // ===========================================================================
  // A code-block is live from its first append in the precinct to the sweep of
  // its pair. The banks are not cleared by the sweep, because a count is read
  // only while live and an unused look-ahead group stays with its code-block
  // for the head of the next precinct.
  cb_dyn_t     cb_dyn  [CBS];
  logic [9:0]  cb_head [CBS];
  logic [4:0]  cb_zbp  [CBS];
  logic [CBS-1:0] cb_live;
  logic [CBS-1:0] cb_queued;
  bprec_t      active_prec;

  assign cb_queued = cb_live;

  // ===========================================================================
  // Sweep and release state
  // ===========================================================================
  logic                prec_closing;
  logic                closing_last;
  logic                sweep_active;
  logic [23:0]         sweep_mask;
  logic [4:0]          sweep_ptr;
  logic [1:0]          sweep_slot;

  bprec_t              rel_prec [SLOTS];
  logic [23:0]         rel_mask [SLOTS];
  logic [SLOTS-1:0]    rel_full;
  logic [1:0]          rel_wp;
  logic [1:0]          rel_rp;
  logic [9:0]          rel_zero_bp [SLOTS][PAIRS];

  // ===========================================================================
  // Input stage: snapshot of the code-block state
  // ===========================================================================
  logic [5:0]  in_cb;
  logic [4:0]  in_pair;
  logic        in_stall;
  logic        in_take;
  logic        in_swept;
  logic        in_pass;
  logic        sweep_needed;
  logic        sweep_start;
  logic        sweep_skip;
  logic        frame_hold;
  logic        h_adv;
  logic        h_valid;

  // head/tail stage registers
  segment_t    h_rec;
  logic [5:0]  h_cb;
  logic [5:0]  h_layer;
  logic        h_last_layer;
  logic        h_prec_end;
  logic [3:0]  h_stamp;
  logic        h_fresh;
  logic        h_new;
  logic        h_ahead_room;
  cb_state_t   h_state;
  cb_state_t   in_state;

  assign in_cb   = {(mq_record.band == 2'd0) ? 2'd0 : mq_record.band - 2'd1,
                    mq_record.cb_y, mq_record.cb_x};
  assign in_pair = in_cb[5:1];

  // A record of the next precinct waits until its pair has been swept. A
  // straight record of it goes ahead once the closing precinct is latched in
  // its release slot, because it never writes the code-block state, so it
  // keeps the fixed latency.
  assign in_swept = sweep_active & (mq_record.empty | (in_pair < sweep_ptr));
  assign in_pass  = ~mq_record.empty & mq_last_layer & ~closing_last & ~frame_hold
                  & ~drain_frame_busy & (sweep_active | sweep_start | sweep_skip);
  assign in_stall = (h_valid & h_prec_end & sweep_needed)
                  | (prec_closing & ~in_swept & ~in_pass);

  assign mq_ready    = (~h_valid | h_adv) & ~in_stall;

  // A later layer can still reach a look-ahead group, tested on the way in
  // against the precinct that the record will find active.
  logic in_ahead_room;

  assign in_ahead_room = (7'(mq_layer) + 7'd4) <= 7'(mq_prec_start ? mq_prec.layers : active_prec.layers);
  assign in_take     = mq_valid & mq_ready;
  assign mq_prec_pop = in_take & mq_prec_start;

  always_comb begin
    in_state.count      = cb_live[in_cb] ? cb_dyn[in_cb].count : 6'd0;
    in_state.pos        = 2'(in_state.count % 6'd3);
    in_state.tail       = cb_dyn[in_cb].tail;
    in_state.next       = cb_dyn[in_cb].next;
    in_state.next_valid = cb_dyn[in_cb].next_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else if (in_take) begin
      h_valid <= 1'b1;
    end else if (h_adv) begin
      h_valid <= 1'b0;
    end
  end

  t2p_hd_load_reg #(
    .WIDTH ($bits(segment_t) + 6 + 6 + 1 + 1 + 4 + 1 + 1 + 1 + $bits(cb_state_t))
  ) u_head_stage (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (in_take),
    .d     ({mq_record.empty, mq_record.cb_x, mq_record.cb_y, mq_record.band, mq_record.zero_bp,
             mq_record.passes, mq_record.seg_length, mq_record.seg_offset,
             in_cb, mq_layer, mq_last_layer, mq_prec_end, mq_stamp, mq_fresh,
             prec_closing & ~in_swept, in_ahead_room, in_state}),
    .q     ({h_rec, h_cb, h_layer, h_last_layer, h_prec_end, h_stamp, h_fresh, h_new, h_ahead_room, h_state})
  );

  t2p_hd_load_reg #(
    .WIDTH ($bits(bprec_t))
  ) u_active_prec (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (mq_prec_pop),
    .d     (mq_prec),
    .q     (active_prec)
  );

  // ===========================================================================
  // Free group pool feeding the allocator
  // ===========================================================================
  // Groups of even precincts come from banks 0 and 1 while there are any, and
  // of odd precincts from banks 2 and 3, so the drain reading an earlier
  // precinct seldom meets the appends in a bank. Two groups a cycle are found,
  // because a code-block's first segment takes its head and look-ahead group.
  localparam logic [15:0] LOW_BANKS  = 16'h3333;
  localparam logic [15:0] HIGH_BANKS = 16'hcccc;

  logic [POOL_DEPTH-1:0][9:0] pool;
  logic [2:0]                 pool_count;
  logic [1:0]                 pool_pop;
  logic [1:0]                 pool_push;
  logic [9:0]                 pool_in [2];
  logic                       prefer_high;

  // written a word at a time on the words' own gated clocks
  /* verilator lint_off MULTIDRIVEN */
  logic [MAP_WORDS*16-1:0]    free_map;
  /* verilator lint_on MULTIDRIVEN */
  logic [MAP_WORDS-1:0]       nonzero_low;
  logic [MAP_WORDS-1:0]       nonzero_high;
  logic [5:0]                 scan_word [2];
  logic [1:0]                 scan_valid;
  logic [15:0]                scan_mask;
  logic [15:0]                scan_bits [2];
  logic [3:0]                 scan_bit  [2];
  logic [15:0]                scan_pick [2];
  logic [1:0]                 scan_found;

  // lowest free group of each scanned word, as an index and one-hot
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      scan_bits[i]  = free_map[scan_word[i]*16 +: 16] & scan_mask;
      scan_bit[i]   = '0;
      scan_found[i] = 1'b0;
      for (int b = 15; b >= 0; b--) begin
        if (scan_bits[i][b]) begin
          scan_bit[i]   = 4'(b);
          scan_found[i] = 1'b1;
        end
      end
      for (int b = 0; b < 16; b++) begin
        scan_pick[i][b] = scan_bits[i][b] & ((scan_bits[i] & ((16'd1 << b) - 16'd1)) == '0);
      end
    end
    pool_push[0] = scan_valid[0] & scan_found[0] & (pool_count < 3'(POOL_DEPTH));
    pool_push[1] = scan_valid[1] & scan_found[1] & (pool_count < 3'(POOL_DEPTH - 1));
    pool_in[0]   = {scan_word[0], scan_bit[0]};
    pool_in[1]   = {scan_word[1], scan_bit[1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_high <= 1'b0;
    end else if (mq_prec_pop) begin
      prefer_high <= ~prefer_high;
    end
  end

  // First two words holding a free group of the chosen banks. Both bank
  // sets are scanned, and the choice between them selects the results.
  logic [MAP_WORDS-1:0] nonzero_set [2];
  logic [5:0]           set_word    [2][2];
  logic [1:0]           set_valid   [2];
  logic [63:0]          set_any     [7];
  logic [63:0]          set_two     [7];
  logic [5:0]           pick_word [2];
  logic [1:0]           pick_valid;
  logic                 pick_high;

  assign nonzero_set[0] = nonzero_low;
  assign nonzero_set[1] = nonzero_high;

  always_comb begin
    if (prefer_high) begin
      pick_high = nonzero_high != '0;
    end else begin
      pick_high = nonzero_low == '0;
    end
  end

  // lowest and highest such word of each set, plain priority encoders
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      set_word[s] = '{default: '0};
      for (int w = MAP_WORDS - 1; w >= 0; w--) begin
        if (nonzero_set[s][w]) begin
          set_word[s][0] = 6'(w);
        end
      end
      for (int w = 0; w < MAP_WORDS; w++) begin
        if (nonzero_set[s][w]) begin
          set_word[s][1] = 6'(w);
        end
      end
      // A second word exists when two or more words hold a free group,
      // found by a tree of pairs: any word, and two words, under each node.
      set_any[0] = 64'(nonzero_set[s]);
      set_two[0] = '0;
      for (int l = 1; l < 7; l++) begin
        set_any[l] = '0;
        set_two[l] = '0;
        for (int n = 0; n < (64 >> l); n++) begin
          set_any[l][n] = set_any[l-1][2*n] | set_any[l-1][2*n+1];
          set_two[l][n] = set_two[l-1][2*n] | set_two[l-1][2*n+1]
                        | (set_any[l-1][2*n] & set_any[l-1][2*n+1]);
        end
      end
      set_valid[s][0] = nonzero_set[s] != '0;
      set_valid[s][1] = set_two[6][0];
    end
    pick_word  = set_word[pick_high];
    pick_valid = set_valid[pick_high];
  end

  // frees from the drain, takes into the pool
  logic [MAP_WORDS*16-1:0] map_set;
  logic [MAP_WORDS*16-1:0] map_clear;

  always_comb begin
    map_set   = '0;
    map_clear = '0;
    if (fq_valid) begin
      map_set[fq_group] = 1'b1;
    end
    // a take clears its group by the scanned word and the one-hot pick, so
    // the group number is not decoded again
    for (int i = 0; i < 2; i++) begin
      for (int w = 0; w < MAP_WORDS; w++) begin
        map_clear[w*16 +: 16] = map_clear[w*16 +: 16]
                              | (scan_pick[i] & {16{pool_push[i] & (scan_word[i] == 6'(w))}});
      end
    end
  end

  // free map, one gated word each
  localparam logic [MAP_WORDS*16-1:0] MAP_RESET = {{(MAP_WORDS*16-GROUPS){1'b0}}, {GROUPS{1'b1}}};

  logic [MAP_WORDS*16-1:0] free_map_next;
  logic [1:0]              take_room;

  assign free_map_next = (free_map & ~map_clear) | map_set;
  assign take_room[0]  = scan_valid[0] & (pool_count < 3'(POOL_DEPTH));
  assign take_room[1]  = scan_valid[1] & (pool_count < 3'(POOL_DEPTH - 1));

  // A word opens on a free from the drain or on a take that may fall in it.
  // The take term leaves out scan_found, which lies deep in the scan mux, so
  // a word opened by a scan that found nothing loads its own value.
  for (genvar w = 0; w < MAP_WORDS; w++) begin : g_free_word
    logic free_map_load;
    logic free_map_clk;

    assign free_map_load = (fq_valid & (fq_group[9:4] == 6'(w))) |
                           (take_room[0] & (scan_word[0] == 6'(w))) |
                           (take_room[1] & (scan_word[1] == 6'(w)));

    t2p_clock_gate u_free_map_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (free_map_load),
      .test_en (1'b0),
      .gclk    (free_map_clk)
    );

    always_ff @(posedge free_map_clk or negedge rst_n) begin
      if (!rst_n) begin
        free_map[w*16 +: 16] <= MAP_RESET[w*16 +: 16];
      end else begin
        free_map[w*16 +: 16] <= free_map_next[w*16 +: 16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nonzero_low  <= '0;
      nonzero_high <= '0;
      scan_word    <= '{default: '0};
      scan_valid   <= '0;
      scan_mask    <= LOW_BANKS;
    end else begin
      for (int w = 0; w < MAP_WORDS; w++) begin
        nonzero_low[w]  <= (free_map[w*16 +: 16] & LOW_BANKS) != '0;
        nonzero_high[w] <= (free_map[w*16 +: 16] & HIGH_BANKS) != '0;
      end
      scan_word  <= pick_word;
      scan_valid <= pick_valid;
      scan_mask  <= pick_high ? HIGH_BANKS : LOW_BANKS;
    end
  end

  logic [POOL_DEPTH-1:0][9:0] pool_next;
  logic [2:0]                 pool_left;

  always_comb begin
    pool_next = pool >> (10 * int'(pool_pop));
    pool_left = pool_count - 3'(pool_pop);
    if (pool_push[0]) begin
      pool_next[pool_left[1:0]] = pool_in[0];
    end
    if (pool_push[1]) begin
      pool_next[pool_left[1:0] + 2'(pool_push[0])] = pool_in[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool       <= '0;
      pool_count <= '0;
    end else begin
      pool       <= pool_next;
      pool_count <= pool_left + 3'(pool_push[0]) + 3'(pool_push[1]);
    end
  end


  // ===========================================================================
  // Head/tail stage: append decision
  // ===========================================================================
  logic        wb_valid;
  logic [5:0]  wb_cb;
  cb_state_t   wb_state;

  cb_state_t   cur;
  cb_state_t   upd;
  logic        h_nonempty;
  logic        direct_allowed;
  logic        h_direct;
  logic        h_append;
  logic        need_head;
  logic        need_ahead;
  logic        parked;
  logic        pool_head;
  logic [1:0]  groups_needed;
  logic        store_stall;
  logic [9:0]  target;
  logic [9:0]  ahead;
  logic        a_valid;
  logic        a_direct;
  logic        a_adv;
  logic [1:0]  band_slot;

  always_comb begin
    if (wb_valid & (wb_cb == h_cb)) begin
      cur = wb_state;
    end else begin
      cur = h_state;
    end
    if (h_new) begin
      cur.count = '0;
      cur.pos   = '0;
    end
  end

  assign h_nonempty     = ~h_rec.empty;
  assign direct_allowed = ~drain_frame_busy & ~frame_hold;
  assign h_direct       = h_nonempty & h_last_layer & (cur.count == '0) & direct_allowed;
  assign h_append       = h_nonempty & ~h_direct;
  assign need_head      = h_append & (cur.count == '0);
  assign parked         = need_head & cur.next_valid;
  assign need_ahead     = h_append & (cur.pos == 2'd0) & h_ahead_room;
  assign pool_head      = need_head & ~parked;
  assign groups_needed  = 2'(pool_head) + 2'(need_ahead);
  assign store_stall    = 3'(groups_needed) > pool_count;

  assign a_adv = ~a_direct | dq_ready;
  // A precinct end waits for the sweep of the previous precinct. A record that
  // passed the sweep may only go straight.
  assign h_adv = h_valid & ~store_stall & (~a_valid | a_adv) & ~(h_prec_end & prec_closing)
               & ~(h_new & ~h_direct & h_nonempty);

  always_comb begin
    if (need_head) begin
      target = parked ? cur.next : pool[0];
      ahead  = parked ? pool[0] : pool[1];
    end else begin
      target = (cur.pos == 2'd0) ? cur.next : cur.tail;
      ahead  = pool[0];
    end
    pool_pop = h_adv ? groups_needed : 2'd0;
  end

  always_comb begin
    upd            = cur;
    upd.count      = cur.count + 6'd1;
    upd.pos        = (cur.pos == 2'd2) ? 2'd0 : cur.pos + 2'd1;
    upd.tail       = target;
    if (cur.pos == 2'd0) begin
      upd.next       = ahead;
      upd.next_valid = need_ahead;
    end
  end

  assign band_slot = (h_rec.band == 2'd0) ? 2'd0 : h_rec.band - 2'd1;

  // ===========================================================================
  // Append register
  // ===========================================================================
  // The node word carries the segment fields of a straight descriptor too.
  typedef struct packed {
    logic        frame;
    logic [5:0]  cb_y;
    logic [5:0]  cb_x;
    logic [1:0]  component;
    logic [2:0]  resolution;
    logic [1:0]  band;
    logic [4:0]  mb;
    logic [4:0]  zero_bp;
  } direct_t;

  direct_t     a_direct_info;
  logic [3:0]  a_stamp;
  logic        a_fresh;
  logic [1:0]  a_bank;
  logic [8:0]  a_row;
  logic [63:0] a_node;
  direct_t     h_direct_info;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid  <= 1'b0;
      a_direct <= 1'b0;
    end else if (h_adv) begin
      a_valid  <= h_nonempty;
      a_direct <= h_direct;
    end else if (a_adv) begin
      a_valid  <= 1'b0;
      a_direct <= 1'b0;
    end
  end

  always_comb begin
    h_direct_info.frame      = active_prec.parity;
    h_direct_info.cb_y       = {active_prec.py, h_rec.cb_y};
    h_direct_info.cb_x       = {active_prec.px, h_rec.cb_x};
    h_direct_info.component  = active_prec.comp;
    h_direct_info.resolution = active_prec.res;
    h_direct_info.band       = h_rec.band;
    h_direct_info.mb         = active_prec.mb[band_slot];
    h_direct_info.zero_bp    = h_rec.zero_bp;
  end

  t2p_hd_load_reg #(
    .WIDTH (2 + 9 + 64 + 4 + 1 + $bits(direct_t))
  ) u_append (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (h_adv & h_nonempty),
    .d     ({target[1:0], group_row(target[9:2], cur.pos),
             (need_ahead ? ahead : 10'd0), h_layer, h_rec.passes, h_rec.seg_length, h_rec.seg_offset,
             h_stamp, h_fresh, h_direct_info}),
    .q     ({a_bank, a_row, a_node, a_stamp, a_fresh, a_direct_info})
  );

  always_comb begin
    dq_desc            = '0;
    dq_desc.frame      = a_direct_info.frame;
    dq_desc.last       = 1'b1;
    dq_desc.first      = 1'b1;
    dq_desc.layer      = a_node[53:48];
    dq_desc.cb_y       = {1'b0, a_direct_info.cb_y};
    dq_desc.cb_x       = {1'b0, a_direct_info.cb_x};
    dq_desc.component  = a_direct_info.component;
    dq_desc.resolution = a_direct_info.resolution;
    dq_desc.band       = a_direct_info.band;
    dq_desc.mb         = a_direct_info.mb;
    dq_desc.zero_bp    = a_direct_info.zero_bp;
    dq_desc.passes     = a_node[47:40];
    dq_desc.seg_length = a_node[39:24];
    dq_desc.seg_addr   = {8'd0, a_node[23:0]};
  end

  // a straight record always has a valid append register
  assign dq_valid = a_direct;
  assign dq_stamp = a_stamp;
  assign dq_fresh = a_fresh;

  // ===========================================================================
  // Code-block banks and write-back
  // ===========================================================================
  logic        sweep_step;
  logic [4:0]  sweep_pair;
  logic        sweep_done;
  logic        bank_write;
  cb_dyn_t     upd_dyn;

  assign bank_write         = h_adv & h_append;
  assign upd_dyn.count      = upd.count;
  assign upd_dyn.tail       = upd.tail;
  assign upd_dyn.next       = upd.next;
  assign upd_dyn.next_valid = upd.next_valid;

  for (genvar c = 0; c < CBS; c++) begin : g_cb
    t2p_hd_load_reg #(
      .WIDTH ($bits(cb_dyn_t))
    ) u_dyn (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (bank_write & (h_cb == 6'(c))),
      .d     (upd_dyn),
      .q     (cb_dyn[c])
    );

    t2p_hd_load_reg #(
      .WIDTH (15)
    ) u_head (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (h_adv & need_head & (h_cb == 6'(c))),
      .d     ({target, h_rec.zero_bp}),
      .q     ({cb_head[c], cb_zbp[c]})
    );
  end

  // an append wins over the sweep, which never meets it on one code-block
  logic           cb_live_load;
  logic [CBS-1:0] cb_live_next;
  logic           cb_live_clk;

  assign cb_live_load = bank_write | sweep_step;

  always_comb begin
    cb_live_next = cb_live;
    for (int c = 0; c < CBS; c++) begin
      if (bank_write & (h_cb == 6'(c))) begin
        cb_live_next[c] = 1'b1;
      end else if (sweep_step & (sweep_pair == 5'(c / 2))) begin
        cb_live_next[c] = 1'b0;
      end
    end
  end

  t2p_clock_gate u_cb_live_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (cb_live_load),
    .test_en (1'b0),
    .gclk    (cb_live_clk)
  );

  always_ff @(posedge cb_live_clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_live <= '0;
    end else begin
      cb_live <= cb_live_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else if (h_adv & h_prec_end) begin
      wb_valid <= 1'b0;
    end else if (bank_write) begin
      wb_valid <= 1'b1;
    end
  end

  t2p_hd_load_reg #(
    .WIDTH (6 + $bits(cb_state_t))
  ) u_write_back (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (bank_write),
    .d     ({h_cb, upd}),
    .q     ({wb_cb, wb_state})
  );

  // ===========================================================================
  // Sweep: table words and release of the finished precinct
  // ===========================================================================
  logic [23:0] queued_pairs;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      queued_pairs[p] = cb_queued[2*p] | cb_queued[2*p+1];
    end
  end

  // A precinct with nothing queued and no frame end needs no sweep, so the
  // next precinct follows without a gap.
  assign sweep_needed = (queued_pairs != '0) | h_append | active_prec.last;

  assign sweep_skip  = prec_closing & ~sweep_active & (queued_pairs == '0) & ~closing_last;
  assign sweep_start = prec_closing & ~sweep_active & ~sweep_skip & ~rel_full[rel_wp];

  always_comb begin
    sweep_pair = '0;
    for (int p = PAIRS - 1; p >= 0; p--) begin
      if (sweep_mask[p]) begin
        sweep_pair = 5'(p);
      end
    end
  end

  assign sweep_step = sweep_active & (sweep_mask != '0);
  assign sweep_done = sweep_active & (sweep_mask == '0);

  logic        sweep_mask_load;
  logic [23:0] sweep_mask_next;
  logic        sweep_mask_clk;

  assign sweep_mask_load = sweep_start | sweep_step;

  always_comb begin
    sweep_mask_next = sweep_mask;
    if (sweep_start) begin
      sweep_mask_next = queued_pairs;
    end
    if (sweep_step) begin
      sweep_mask_next[sweep_pair] = 1'b0;
    end
  end

  t2p_clock_gate u_sweep_mask_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (sweep_mask_load),
    .test_en (1'b0),
    .gclk    (sweep_mask_clk)
  );

  always_ff @(posedge sweep_mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_mask <= '0;
    end else begin
      sweep_mask <= sweep_mask_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prec_closing <= 1'b0;
      closing_last <= 1'b0;
      sweep_active <= 1'b0;
      sweep_ptr    <= '0;
      sweep_slot   <= '0;
      rel_full     <= '0;
      rel_wp       <= '0;
      rel_rp       <= '0;
    end else begin
      if (h_adv & h_prec_end & sweep_needed) begin
        prec_closing <= 1'b1;
        closing_last <= active_prec.last;
        sweep_ptr    <= '0;
      end
      if (sweep_skip) begin
        prec_closing <= 1'b0;
      end
      if (sweep_start) begin
        sweep_active <= 1'b1;
        sweep_slot   <= rel_wp;
      end
      if (sweep_step) begin
        sweep_ptr <= sweep_pair + 5'd1;
      end
      if (sweep_done) begin
        sweep_active <= 1'b0;
        prec_closing <= 1'b0;
        rel_full[sweep_slot] <= 1'b1;
        rel_wp       <= rel_wp + 2'd1;
      end
      if (rq_pop) begin
        rel_full[rel_rp] <= 1'b0;
        rel_rp           <= rel_rp + 2'd1;
      end
    end
  end

  // release slots and their zero bit-planes, one word a pair
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    t2p_hd_load_reg #(
      .WIDTH ($bits(bprec_t) + PAIRS)
    ) u_prec (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (sweep_start & (rel_wp == 2'(i))),
      .d     ({active_prec, queued_pairs}),
      .q     ({rel_prec[i], rel_mask[i]})
    );

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      t2p_hd_load_reg #(
        .WIDTH (10)
      ) u_zero_bp (
        .clk   (clk),
        .rst_n (rst_n),
        .load  (sweep_step & (sweep_slot == 2'(i)) & (sweep_pair == 5'(p))),
        .d     ({cb_zbp[2*p+1], cb_zbp[2*p]}),
        .q     (rel_zero_bp[i][p])
      );
    end
  end

  always_comb begin
    frame_hold = prec_closing & closing_last;
    for (int i = 0; i < SLOTS; i++) begin
      frame_hold = frame_hold | (rel_full[i] & rel_prec[i].last);
    end
  end

  assign lat_quiet  = drain_quiet & ~prec_closing & ~frame_hold & (rel_full == '0)
                    & ~(h_valid & ~h_adv) & ~(a_valid & ~a_adv);

  assign rq_valid   = rel_full[rel_rp];
  assign rq_prec    = rel_prec[rel_rp];
  assign rq_mask    = rel_mask[rel_rp];
  assign rq_slot    = rel_rp;
  assign zq_zero_bp = rel_zero_bp[zq_slot][zq_pair];

  // ===========================================================================
  // Head/tail table port: sweep writes win over drain reads
  // ===========================================================================
  logic        t_en;
  logic        t_we;
  logic [8:0]  t_addr;
  logic [31:0] t_wdata;
  logic        t_read_port;
  logic        t_read_macro;
  logic [31:0] t_rdata;

  assign tq_grant = tq_valid & ~sweep_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_en         <= 1'b0;
      t_we         <= 1'b0;
      t_read_port  <= 1'b0;
      t_read_macro <= 1'b0;
    end else begin
      t_en         <= sweep_step | tq_valid;
      t_we         <= sweep_step;
      t_read_port  <= tq_grant;
      t_read_macro <= t_read_port;
    end
  end

  t2p_hd_load_reg #(
    .WIDTH (9)
  ) u_table_addr (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (sweep_step | tq_valid),
    .d     (sweep_step ? {2'd0, sweep_slot, sweep_pair} : tq_addr),
    .q     (t_addr)
  );

  t2p_hd_load_reg #(
    .WIDTH (32)
  ) u_table_wdata (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (sweep_step),
    .d     ({cb_live[2*sweep_pair+1] ? cb_dyn[2*sweep_pair+1].count : 6'd0, cb_head[2*sweep_pair+1],
             cb_live[2*sweep_pair]   ? cb_dyn[2*sweep_pair].count   : 6'd0, cb_head[2*sweep_pair]}),
    .q     (t_wdata)
  );

  // capture register at the macro pins
  t2p_hd_load_reg #(
    .WIDTH (32)
  ) u_table_capture (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (t_read_macro),
    .d     (t_rdata),
    .q     (tq_rdata)
  );

  t2p_sram_sp512x32 u_ht_table (
    .clk   (clk),
    .en    (t_en),
    .we    (t_we),
    .addr  (t_addr),
    .wdata (t_wdata),
    .rdata (t_rdata)
  );

  // ===========================================================================
  // Segment store ports: appends win over drain reads
  // ===========================================================================
  logic [3:0]       s_en;
  logic [3:0]       s_we;
  logic [8:0]       s_addr [4];
  logic [63:0]      s_wdata [4];
  logic [3:0]       s_read_port;
  logic [3:0]       s_read_macro;
  logic [63:0]      s_rdata [4];
  logic             a_write;

  assign a_write  = a_valid & ~a_direct;
  assign sq_grant = sq_valid & ~(a_write & (a_bank == sq_bank));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_en         <= '0;
      s_we         <= '0;
      s_read_port  <= '0;
      s_read_macro <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        s_en[b]        <= (a_write & (a_bank == 2'(b))) | (sq_grant & (sq_bank == 2'(b)));
        s_we[b]        <= a_write & (a_bank == 2'(b));
        s_read_port[b] <= sq_grant & (sq_bank == 2'(b));
      end
      s_read_macro <= s_read_port;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_store
    logic append_here;
    logic read_here;

    assign append_here = a_write & (a_bank == 2'(b));
    assign read_here   = sq_grant & (sq_bank == 2'(b));

    t2p_hd_load_reg #(
      .WIDTH (9)
    ) u_addr (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (append_here | read_here),
      .d     (append_here ? a_row : sq_row),
      .q     (s_addr[b])
    );

    t2p_hd_load_reg #(
      .WIDTH (64)
    ) u_wdata (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (append_here),
      .d     (a_node),
      .q     (s_wdata[b])
    );

    // capture register at the macro pins
    t2p_hd_load_reg #(
      .WIDTH (64)
    ) u_capture (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (s_read_macro[b]),
      .d     (s_rdata[b]),
      .q     (sq_rdata[b])
    );
  end

  t2p_sram_sp512x64 u_seg_bank_0 (
    .clk   (clk),
    .en    (s_en[0]),
    .we    (s_we[0]),
    .addr  (s_addr[0]),
    .wdata (s_wdata[0]),
    .rdata (s_rdata[0])
  );

  t2p_sram_sp512x64 u_seg_bank_1 (
    .clk   (clk),
    .en    (s_en[1]),
    .we    (s_we[1]),
    .addr  (s_addr[1]),
    .wdata (s_wdata[1]),
    .rdata (s_rdata[1])
  );

  t2p_sram_sp512x64 u_seg_bank_2 (
    .clk   (clk),
    .en    (s_en[2]),
    .we    (s_we[2]),
    .addr  (s_addr[2]),
    .wdata (s_wdata[2]),
    .rdata (s_rdata[2])
  );

  t2p_sram_sp512x64 u_seg_bank_3 (
    .clk   (clk),
    .en    (s_en[3]),
    .we    (s_we[3]),
    .addr  (s_addr[3]),
    .wdata (s_wdata[3]),
    .rdata (s_rdata[3])
  );

  // ===========================================================================
  // Checks
  // ===========================================================================
  a_straight_valid : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    a_direct |-> a_valid);

  logic [MAP_WORDS*16-1:0] take_groups;

  always_comb begin
    take_groups = '0;
    for (int i = 0; i < 2; i++) begin
      if (pool_push[i]) begin
        take_groups[pool_in[i]] = 1'b1;
      end
    end
  end

  a_take_clear : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    map_clear == take_groups);

  a_second_word : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (set_valid[0][1] == ($countones(nonzero_low) >= 2)) & (set_valid[1][1] == ($countones(nonzero_high) >= 2)));

  a_ahead_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    h_valid |-> (h_ahead_room == ((7'(h_layer) + 7'd4) <= 7'(active_prec.layers))));

endmodule
