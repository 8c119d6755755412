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

  typedef struct packed {
    logic [5:0]  count;
    logic [1:0]  pos;
    logic [9:0]  head;
    logic [9:0]  tail;
    logic [9:0]  next;
    logic        next_valid;
    logic [4:0]  zero_bp;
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
  cb_state_t   cb_state [CBS];
  logic [CBS-1:0] cb_queued;
  bprec_t      active_prec;

  always_comb begin
    for (int c = 0; c < CBS; c++) begin
      cb_queued[c] = cb_state[c].count != '0;
    end
  end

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
  logic [4:0]          rel_zero_bp [SLOTS][CBS];

  // ===========================================================================
  // Input stage: snapshot of the code-block state
  // ===========================================================================
  logic [5:0]  in_cb;
  logic [4:0]  in_pair;
  logic        in_stall;
  logic        in_take;
  logic        sweep_needed;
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
  cb_state_t   h_state;

  assign in_cb   = {(mq_record.band == 2'd0) ? 2'd0 : mq_record.band - 2'd1,
                    mq_record.cb_y, mq_record.cb_x};
  assign in_pair = in_cb[5:1];

  // A record of the next precinct waits until its pair has been swept.
  assign in_stall = (h_valid & h_prec_end & sweep_needed)
                  | (prec_closing & (~sweep_active | (~mq_record.empty & (in_pair >= sweep_ptr))));

  assign mq_ready    = (~h_valid | h_adv) & ~in_stall;
  assign in_take     = mq_valid & mq_ready;
  assign mq_prec_pop = in_take & mq_prec_start;


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else if (in_take) begin
      h_valid <= 1'b1;
    end else if (h_adv) begin
      h_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      h_rec.empty      <= mq_record.empty;
      h_rec.cb_x       <= mq_record.cb_x;
      h_rec.cb_y       <= mq_record.cb_y;
      h_rec.band       <= mq_record.band;
      h_rec.zero_bp    <= mq_record.zero_bp;
      h_rec.passes     <= mq_record.passes;
      h_rec.seg_length <= mq_record.seg_length;
      h_rec.seg_offset <= mq_record.seg_offset;
      h_cb         <= in_cb;
      h_layer      <= mq_layer;
      h_last_layer <= mq_last_layer;
      h_prec_end   <= mq_prec_end;
      h_stamp      <= mq_stamp;
      h_fresh      <= mq_fresh;
      h_state      <= cb_state[in_cb];
    end
    if (mq_prec_pop) begin
      active_prec <= mq_prec;
    end
  end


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

  logic [MAP_WORDS*16-1:0]    free_map;
  logic [MAP_WORDS-1:0]       nonzero_low;
  logic [MAP_WORDS-1:0]       nonzero_high;
  logic [5:0]                 scan_word [2];
  logic [1:0]                 scan_valid;
  logic [15:0]                scan_mask;
  logic [15:0]                scan_bits [2];
  logic [3:0]                 scan_bit  [2];
  logic [1:0]                 scan_found;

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

  // first two words holding a free group of the chosen banks
  logic [MAP_WORDS-1:0] nonzero_pick;
  logic [5:0]           pick_word [2];
  logic [1:0]           pick_valid;
  logic                 pick_high;

  always_comb begin
    if (prefer_high) begin
      pick_high = nonzero_high != '0;
    end else begin
      pick_high = nonzero_low == '0;
    end
    nonzero_pick = pick_high ? nonzero_high : nonzero_low;
    pick_word    = '{default: '0};
    pick_valid   = '0;
    for (int w = MAP_WORDS - 1; w >= 0; w--) begin
      if (nonzero_pick[w]) begin
        pick_word[1]  = pick_word[0];
        pick_valid[1] = pick_valid[0];
        pick_word[0]  = 6'(w);
        pick_valid[0] = 1'b1;
      end
    end
  end

  // frees: two unused look-ahead groups from the sweep, one group from the drain
  logic [1:0]  sweep_free_valid;
  logic [9:0]  sweep_free_group [2];
  logic [MAP_WORDS*16-1:0] map_set;
  logic [MAP_WORDS*16-1:0] map_clear;

  always_comb begin
    map_set   = '0;
    map_clear = '0;
    if (fq_valid) begin
      map_set[fq_group] = 1'b1;
    end
    for (int i = 0; i < 2; i++) begin
      if (sweep_free_valid[i]) begin
        map_set[sweep_free_group[i]] = 1'b1;
      end
      if (pool_push[i]) begin
        map_clear[pool_in[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map     <= {{(MAP_WORDS*16-GROUPS){1'b0}}, {GROUPS{1'b1}}};
      nonzero_low  <= '0;
      nonzero_high <= '0;
      scan_word    <= '{default: '0};
      scan_valid   <= '0;
      scan_mask    <= LOW_BANKS;
    end else begin
      free_map <= (free_map & ~map_clear) | map_set;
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
  logic        frame_hold;
  logic        h_direct;
  logic        h_append;
  logic [1:0]  node_pos;
  logic        need_head;
  logic        need_ahead;
  logic [1:0]  groups_needed;
  logic        store_stall;
  logic [9:0]  target;
  logic [9:0]  ahead;
  logic        a_valid;
  logic        a_direct;
  logic        a_adv;
  logic [1:0]  band_slot;

  assign cur = (wb_valid & (wb_cb == h_cb)) ? wb_state : h_state;

  assign h_nonempty     = ~h_rec.empty;
  assign direct_allowed = ~drain_frame_busy & ~frame_hold;
  assign h_direct       = h_nonempty & h_last_layer & (cur.count == '0) & direct_allowed;
  assign h_append       = h_nonempty & ~h_direct;
  assign node_pos       = (cur.count == '0) ? 2'd0 : cur.pos;
  assign need_head      = h_append & (cur.count == '0);
  assign need_ahead     = h_append & (node_pos == 2'd0)
                        & ((7'(h_layer) + 7'd4) <= 7'(active_prec.layers));
  assign groups_needed  = 2'(need_head) + 2'(need_ahead);
  assign store_stall    = 3'(groups_needed) > pool_count;

  assign a_adv = ~a_direct | dq_ready;
  // A precinct end waits for the sweep of the previous precinct.
  assign h_adv = h_valid & ~store_stall & (~a_valid | a_adv) & ~(h_prec_end & prec_closing);

  always_comb begin
    if (need_head) begin
      target = pool[0];
      ahead  = pool[1];
    end else begin
      target = (node_pos == 2'd0) ? cur.next : cur.tail;
      ahead  = pool[0];
    end
    pool_pop = h_adv ? groups_needed : 2'd0;
  end

  always_comb begin
    upd            = cur;
    upd.count      = cur.count + 6'd1;
    upd.pos        = (node_pos == 2'd2) ? 2'd0 : node_pos + 2'd1;
    upd.tail       = target;
    if (need_head) begin
      upd.head    = target;
      upd.zero_bp = h_rec.zero_bp;
    end
    if (node_pos == 2'd0) begin
      upd.next       = ahead;
      upd.next_valid = need_ahead;
    end
  end

  assign band_slot = (h_rec.band == 2'd0) ? 2'd0 : h_rec.band - 2'd1;

  // ===========================================================================
  // Append register
  // ===========================================================================
  descriptor_t a_desc;
  logic [3:0]  a_stamp;
  logic        a_fresh;
  logic [1:0]  a_bank;
  logic [8:0]  a_row;
  logic [63:0] a_node;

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

  always_ff @(posedge clk) begin
    if (h_adv) begin
      a_bank                <= target[1:0];
      a_row                 <= group_row(target[9:2], node_pos);
      a_node                <= {(need_ahead ? ahead : 10'd0), h_layer, h_rec.passes,
                                h_rec.seg_length, h_rec.seg_offset};
      a_stamp               <= h_stamp;
      a_fresh               <= h_fresh;
      a_desc.frame          <= active_prec.parity;
      a_desc.last           <= 1'b1;
      a_desc.first          <= 1'b1;
      a_desc.layer          <= h_layer;
      a_desc.cb_y           <= {1'b0, active_prec.py, h_rec.cb_y};
      a_desc.cb_x           <= {1'b0, active_prec.px, h_rec.cb_x};
      a_desc.component      <= active_prec.comp;
      a_desc.resolution     <= active_prec.res;
      a_desc.band           <= h_rec.band;
      a_desc.mb             <= active_prec.mb[band_slot];
      a_desc.zero_bp        <= h_rec.zero_bp;
      a_desc.passes         <= h_rec.passes;
      a_desc.seg_length     <= h_rec.seg_length;
      a_desc.seg_addr       <= {8'd0, h_rec.seg_offset};
    end
  end

  assign dq_valid = a_valid & a_direct;
  assign dq_desc  = a_desc;
  assign dq_stamp = a_stamp;
  assign dq_fresh = a_fresh;

  // ===========================================================================
  // State write-back and sweep reset
  // ===========================================================================
  logic        sweep_step;
  logic [4:0]  sweep_pair;
  logic        sweep_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CBS; c++) begin
        cb_state[c] <= '0;
      end
      wb_valid <= 1'b0;
      wb_cb    <= '0;
      wb_state <= '0;
    end else begin
      if (sweep_step) begin
        cb_state[{sweep_pair, 1'b0}].count      <= '0;
        cb_state[{sweep_pair, 1'b0}].next_valid <= 1'b0;
        cb_state[{sweep_pair, 1'b1}].count      <= '0;
        cb_state[{sweep_pair, 1'b1}].next_valid <= 1'b0;
      end
      if (h_adv & h_append) begin
        cb_state[h_cb] <= upd;
        wb_cb          <= h_cb;
        wb_state       <= upd;
      end
      if (h_adv & h_prec_end) begin
        wb_valid <= 1'b0;
      end else if (h_adv & h_append) begin
        wb_valid <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Sweep: table words and release of the finished precinct
  // ===========================================================================
  logic        sweep_start;
  logic        sweep_skip;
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

  always_comb begin
    sweep_free_valid[0] = sweep_step & cb_state[{sweep_pair, 1'b0}].next_valid;
    sweep_free_valid[1] = sweep_step & cb_state[{sweep_pair, 1'b1}].next_valid;
    sweep_free_group[0] = cb_state[{sweep_pair, 1'b0}].next;
    sweep_free_group[1] = cb_state[{sweep_pair, 1'b1}].next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prec_closing <= 1'b0;
      closing_last <= 1'b0;
      sweep_active <= 1'b0;
      sweep_mask   <= '0;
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
        sweep_mask   <= queued_pairs;
        sweep_slot   <= rel_wp;
      end
      if (sweep_step) begin
        sweep_mask[sweep_pair] <= 1'b0;
        sweep_ptr              <= sweep_pair + 5'd1;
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

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      rel_prec[rel_wp] <= active_prec;
      rel_mask[rel_wp] <= queued_pairs;
    end
    if (sweep_step) begin
      rel_zero_bp[sweep_slot][{sweep_pair, 1'b0}] <= cb_state[{sweep_pair, 1'b0}].zero_bp;
      rel_zero_bp[sweep_slot][{sweep_pair, 1'b1}] <= cb_state[{sweep_pair, 1'b1}].zero_bp;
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
  assign zq_zero_bp = {rel_zero_bp[zq_slot][{zq_pair, 1'b1}], rel_zero_bp[zq_slot][{zq_pair, 1'b0}]};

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

  always_ff @(posedge clk) begin
    if (sweep_step) begin
      t_addr  <= {2'd0, sweep_slot, sweep_pair};
      t_wdata <= {cb_state[{sweep_pair, 1'b1}].count, cb_state[{sweep_pair, 1'b1}].head,
                  cb_state[{sweep_pair, 1'b0}].count, cb_state[{sweep_pair, 1'b0}].head};
    end else if (tq_valid) begin
      t_addr  <= tq_addr;
    end
    if (t_read_macro) begin
      tq_rdata <= t_rdata;
    end
  end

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

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (a_write & (a_bank == 2'(b))) begin
        s_addr[b]  <= a_row;
        s_wdata[b] <= a_node;
      end else if (sq_grant & (sq_bank == 2'(b))) begin
        s_addr[b]  <= sq_row;
      end
      if (s_read_macro[b]) begin
        sq_rdata[b] <= s_rdata[b];
      end
    end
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

endmodule
