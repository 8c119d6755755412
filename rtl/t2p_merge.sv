// -----------------------------------------------------------------------------
// t2p_merge.sv : reorder buffer pool and in-order release
// -----------------------------------------------------------------------------

module t2p_merge
  import t2p_pkg::*;
#(
  parameter int NUM_DECODERS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Records from the header decoders
  input  logic [NUM_DECODERS-1:0]      rec_valid,
  input  record_t [NUM_DECODERS-1:0]   rec_data,
  output logic [NUM_DECODERS-1:0]      rec_ready,

  // Precincts from the dispatcher, in codestream order
  input  logic                         bprec_valid,
  input  bprec_t                       bprec,
  output logic                         bprec_ready,

  input  logic [3:0]                   stamp,
  input  logic                         lat_quiet,
  output logic                         merge_rec,

  // In-order record stream to the queue
  output logic                         mq_valid,
  input  logic                         mq_ready,
  output record_t                      mq_record,
  output logic [5:0]                   mq_layer,
  output logic                         mq_last_layer,
  output logic                         mq_prec_start,
  output logic                         mq_prec_end,
  output logic [3:0]                   mq_stamp,
  output logic                         mq_fresh,

  // Oldest precinct not yet taken by the queue
  output bprec_t                       mq_prec,
  input  logic                         mq_prec_pop
);

  // ===========================================================================
  // Sizes
  // ===========================================================================
  localparam int N          = NUM_DECODERS;
  localparam int CHUNKS     = 16;
  localparam int BP_DEPTH   = 16;
  localparam int RB_DEPTH   = 5;
  localparam int RF_DEPTH   = 6;
  localparam int CNT_BITS   = 11;

  typedef struct packed {
    record_t     record;
    logic [5:0]  layer;
    logic        last_layer;
    logic        prec_start;
    logic        prec_end;
    logic [3:0]  stamp;
    logic        fresh;
  } release_t;

  // ===========================================================================
  // Round-robin pick of one request, starting after the last winner
  // ===========================================================================
  function automatic logic [N-1:0] rr_pick(input logic [N-1:0] request,
                                           input logic [N-1:0] last_grant);
    logic [N-1:0] mask_after;
    logic [N-1:0] masked;
    logic [N-1:0] pick;
    mask_after = '0;
    for (int i = 1; i < N; i++) begin
      mask_after[i] = mask_after[i-1] | last_grant[i-1];
    end
    masked = request & mask_after;
    pick = '0;
    if (masked != '0) begin
      for (int i = N - 1; i >= 0; i--) begin
        if (masked[i]) begin
          pick = '0;
          pick[i] = 1'b1;
        end
      end
    end else begin
      for (int i = N - 1; i >= 0; i--) begin
        if (request[i]) begin
          pick = '0;
          pick[i] = 1'b1;
        end
      end
    end
    return pick;
  endfunction

  // ===========================================================================
  // Precinct FIFO
  // ===========================================================================
  bprec_t      bp_mem [BP_DEPTH];
  logic [4:0]  bp_wr;
  logic [4:0]  bp_rel;
  logic [4:0]  bp_q;
  logic        bp_push;

  assign bprec_ready = (bp_wr - bp_q) != 5'(BP_DEPTH);
  assign bp_push     = bprec_valid & bprec_ready;
  assign mq_prec     = bp_mem[bp_q[3:0]];

  for (genvar i = 0; i < BP_DEPTH; i++) begin : g_bp
    t2p_hd_load_reg #(
      .WIDTH ($bits(bprec_t))
    ) u_entry (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (bp_push & (bp_wr[3:0] == 4'(i))),
      .d     (bprec),
      .q     (bp_mem[i])
    );
  end

  // ===========================================================================
  // State
  // ===========================================================================
  // owner of the expected packet
  logic                 own_valid;
  logic [3:0]           own_dec;
  logic [5:0]           own_layers;
  logic [5:0]           cur_layer;
  logic                 last_layer_q;
  logic                 at_prec_start;

  // chunk pool
  logic [CHUNKS-1:0]    chunk_free;
  logic [4:0]           free_count;
  logic [3:0]           next_chunk [CHUNKS];

  // per-decoder chunk lists
  logic [N-1:0]         has_chunk;
  logic [3:0]           tail_c   [N];
  logic [6:0]           wr_off   [N];
  logic [3:0]           rd_c     [N];
  logic [6:0]           rd_off   [N];
  logic [3:0]           rel_c    [N];
  logic [6:0]           rel_off  [N];
  logic [CNT_BITS-1:0]  cnt_buf  [N];
  logic [CNT_BITS-1:0]  cnt_avail[N];
  logic [N-1:0]         prev_wait;
  logic [N-1:0]         ready_q;
  logic [N-1:0]         bypass_q;
  logic [N-1:0]         last_write [2];
  logic [N-1:0]         last_alloc;

  // read pipeline per bank: address, macro, capture, each read tagged with
  // the return FIFO it fills
  logic [1:0]           rd_valid_a;
  logic [1:0]           rd_fifo_a;
  logic [8:0]           rd_addr_a [2];
  logic [1:0]           rd_valid_b;
  logic [1:0]           rd_fifo_b;
  logic [1:0]           cap_valid;
  logic [1:0]           cap_fifo;
  logic [63:0]          cap_data [2];

  // Return FIFOs: one holds the owner's records, the other the first records
  // of the next precinct's owner, read ahead so a change of owner costs no
  // read latency. They swap roles at the change.
  logic                 main_sel;
  logic [63:0]          rf_mem   [2][RF_DEPTH];
  logic [2:0]           rf_rp    [2];
  logic [2:0]           rf_wp    [2];
  logic [2:0]           rf_count [2];

  // write registers, one per bank
  logic [1:0]           w_valid;
  logic [8:0]           w_addr [2];
  logic [63:0]          w_data [2];

  // release buffer
  release_t             rb_mem [RB_DEPTH];
  logic [2:0]           rb_rp;
  logic [2:0]           rb_wp;
  logic [2:0]           rb_count;

  assign rec_ready = ready_q;

  // ===========================================================================
  // Transfers this cycle
  // ===========================================================================
  logic [N-1:0]  xfer;
  logic [N-1:0]  xfer_write;
  logic [N-1:0]  xfer_bypass;

  assign xfer        = rec_valid & ready_q;
  assign xfer_bypass = xfer & bypass_q;
  assign xfer_write  = xfer & ~bypass_q;

  // ===========================================================================
  // Release push: bypass record or reorder-buffer read data
  // ===========================================================================
  record_t       bypass_record;
  logic          bypass_fresh;
  record_t       rob_record;
  logic          push;
  logic          push_rob;
  record_t       push_record;
  logic          push_last_layer;
  logic          push_prec_end;
  logic          owner_same;
  logic          flush;

  always_comb begin
    bypass_record = rec_data[own_dec[$clog2(N)-1:0]];
    bypass_fresh  = ~prev_wait[own_dec[$clog2(N)-1:0]];
  end

  assign rob_record      = rf_mem[main_sel][rf_rp[main_sel]];
  assign push_rob        = own_valid & (rf_count[main_sel] != '0) & (rb_count < 3'(RB_DEPTH));
  assign push            = push_rob | (xfer_bypass != '0);
  assign push_record     = push_rob ? rob_record : bypass_record;
  assign push_last_layer = last_layer_q;
  assign push_prec_end   = push & push_record.last & push_last_layer;

  // Owner of the next cycle. Both candidates, the precinct at the release
  // pointer and the one after it, are looked up ahead of the push, so that
  // the precinct end only selects between them.
  logic [4:0]    after_rel;
  logic          after_avail;
  logic [3:0]    after_decoder;
  logic [5:0]    after_layers;
  logic          first_avail;
  logic [3:0]    first_decoder;
  logic [5:0]    first_layers;
  logic          own_valid_next;
  logic [3:0]    own_dec_next;
  logic [5:0]    own_layers_next;
  logic [4:0]    bp_rel_next;

  assign after_rel = bp_rel + 5'd1;

  always_comb begin
    after_avail = (after_rel != bp_wr) | bp_push;
    if (after_rel != bp_wr) begin
      after_decoder = bp_mem[after_rel[3:0]].decoder;
      after_layers  = bp_mem[after_rel[3:0]].layers;
    end else begin
      after_decoder = bprec.decoder;
      after_layers  = bprec.layers;
    end
    first_avail = (bp_rel != bp_wr) | bp_push;
    if (bp_rel != bp_wr) begin
      first_decoder = bp_mem[bp_rel[3:0]].decoder;
      first_layers  = bp_mem[bp_rel[3:0]].layers;
    end else begin
      first_decoder = bprec.decoder;
      first_layers  = bprec.layers;
    end
  end

  always_comb begin
    bp_rel_next     = bp_rel;
    own_valid_next  = own_valid;
    own_dec_next    = own_dec;
    own_layers_next = own_layers;
    if (push_prec_end) begin
      bp_rel_next     = after_rel;
      own_valid_next  = after_avail;
      own_dec_next    = after_decoder;
      own_layers_next = after_layers;
    end else if (~own_valid) begin
      own_valid_next  = first_avail;
      own_dec_next    = first_decoder;
      own_layers_next = first_layers;
    end
  end

  assign owner_same = after_decoder == own_dec;
  assign flush      = push_prec_end & ~(after_avail & owner_same);

  // layer count of the next cycle and its last-layer flag
  logic [5:0]    cur_layer_next;
  logic          last_layer_next;

  always_comb begin
    cur_layer_next = cur_layer;
    if (push & push_record.last) begin
      cur_layer_next = push_last_layer ? 6'd0 : cur_layer + 6'd1;
    end
  end

  assign last_layer_next = cur_layer_next == (own_layers_next - 6'd1);

  // ===========================================================================
  // Pointer helpers
  // ===========================================================================
  // A pointer at offset 64 sits past the end of its chunk and moves on to the
  // chunk's successor only when that entry is used, because the successor is
  // linked later than the last entry of the chunk is written.
  function automatic logic [9:0] resolve(input logic [3:0] chunk,
                                         input logic [6:0] offset,
                                         input logic [3:0] successor);
    if (offset[6]) begin
      return {successor, 6'd0};
    end
    return {chunk, offset[5:0]};
  endfunction

  // ===========================================================================
  // Per-decoder next state
  // ===========================================================================
  logic [3:0]           o;
  assign o = own_dec;

  logic [N-1:0]         is_owner;
  logic [N-1:0]         push_from;
  logic [N-1:0]         read_issue;
  logic [N-1:0]         empty_now;
  logic [N-1:0]         alloc_now;
  logic [N-1:0]         need_chunk;
  logic [N-1:0]         space_next;
  logic [N-1:0]         bypass_next;
  logic [N-1:0]         write_cand;
  logic [N-1:0]         idle_cand;
  logic [N-1:0]         zero_next;
  logic [N-1:0]         full_after;
  logic [N-1:0]         spill_next;
  logic                 bypass_room;
  logic [N-1:0]         write_bank;
  logic [N-1:0]         grant_write;
  logic [N-1:0]         grant_bypass;
  logic [CNT_BITS-1:0]  cnt_buf_next [N];
  logic [3:0]           alloc_chunk;
  logic                 alloc_any;
  logic [N-1:0]         alloc_pick;
  logic [CHUNKS-1:0]    chunk_release;
  logic [2:0]           inflight [2];
  logic                 can_issue;
  logic                 can_ahead;
  logic [9:0]           rd_pos;
  logic [9:0]           ahead_pos;
  logic [9:0]           rel_pos;
  logic [3:0]           ahead_dec;
  logic                 ahead_valid;
  logic [CNT_BITS-1:0]  rewind_count;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      inflight[f] = '0;
      for (int b = 0; b < 2; b++) begin
        inflight[f] = inflight[f] + 3'(rd_valid_a[b] & (rd_fifo_a[b] == 1'(f)))
                    + 3'(rd_valid_b[b] & (rd_fifo_b[b] == 1'(f)))
                    + 3'(cap_valid[b] & (cap_fifo[b] == 1'(f)));
      end
    end
  end

  // owner of the next precinct, read ahead when it is another decoder
  assign ahead_dec   = bp_mem[4'(bp_rel[3:0] + 4'd1)].decoder;
  assign ahead_valid = own_valid & ((bp_rel + 5'd1) != bp_wr) & (ahead_dec != own_dec);

  assign rd_pos    = resolve(rd_c[o[$clog2(N)-1:0]], rd_off[o[$clog2(N)-1:0]],
                             next_chunk[rd_c[o[$clog2(N)-1:0]]]);
  assign ahead_pos = resolve(rd_c[ahead_dec[$clog2(N)-1:0]], rd_off[ahead_dec[$clog2(N)-1:0]],
                             next_chunk[rd_c[ahead_dec[$clog2(N)-1:0]]]);

  assign can_issue = own_valid & ~flush
                   & (cnt_avail[o[$clog2(N)-1:0]] != '0)
                   & ((rf_count[main_sel] + inflight[main_sel]) < 3'(RF_DEPTH));
  assign can_ahead = ahead_valid & ~flush
                   & (cnt_avail[ahead_dec[$clog2(N)-1:0]] != '0)
                   & ((rf_count[~main_sel] + inflight[~main_sel]) < 3'(RF_DEPTH))
                   & ~(can_issue & (rd_pos[9] == ahead_pos[9]));

  // reads of the old owner that were not released go back to it
  assign rewind_count = CNT_BITS'(inflight[main_sel]) + CNT_BITS'(rf_count[main_sel])
                      - CNT_BITS'(push_rob);
  assign rel_pos = resolve(rel_c[o[$clog2(N)-1:0]], rel_off[o[$clog2(N)-1:0]],
                           next_chunk[rel_c[o[$clog2(N)-1:0]]]);

  always_comb begin
    for (int d = 0; d < N; d++) begin
      is_owner[d]   = own_valid & (o == 4'(d));
      push_from[d]  = is_owner[d] & push_rob;
      read_issue[d] = (is_owner[d] & can_issue)
                    | (ahead_valid & (ahead_dec == 4'(d)) & can_ahead);
    end
  end

  // Free chunk choice: even decoders take chunks of bank 0 and odd decoders of
  // bank 1 while there are any, so the owner and the next owner, which are
  // seldom the same decoder, mostly read from different banks.
  logic [2:0] free_in_bank [2];
  logic [1:0] bank_has_free;
  logic       alloc_odd;
  logic       alloc_bank;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      free_in_bank[b]  = '0;
      bank_has_free[b] = 1'b0;
      for (int c = 7; c >= 0; c--) begin
        if (chunk_free[8*b + c]) begin
          free_in_bank[b]  = 3'(c);
          bank_has_free[b] = 1'b1;
        end
      end
    end
  end

  assign alloc_any = bank_has_free != '0;

  always_comb begin
    alloc_odd  = 1'b0;
    for (int d = 1; d < N; d += 2) begin
      alloc_odd = alloc_odd | alloc_pick[d];
    end
    alloc_bank  = bank_has_free[alloc_odd] ? alloc_odd : ~alloc_odd;
    alloc_chunk = {alloc_bank, free_in_bank[alloc_bank]};
  end

  // The release buffer takes a bypass record granted now only with two
  // entries free. Without that room an owner with nothing buffered spills
  // into the reorder buffer instead of waiting at its decoder.
  assign bypass_room = rb_count <= 3'(RB_DEPTH - 2);

  // Chunk requests: one allocation a cycle, the owner may take the last
  // chunk. A write into the last entry of a chunk asks for the next chunk in
  // the same cycle, so a decoder that keeps sending is granted every cycle.
  always_comb begin
    for (int d = 0; d < N; d++) begin
      cnt_buf_next[d] = cnt_buf[d] + CNT_BITS'(xfer_write[d]) - CNT_BITS'(push_from[d]);

      // the count reaches zero, read from the count itself rather than from
      // the sum, because a release always has a record buffered
      zero_next[d]    = ~xfer_write[d] & ((cnt_buf[d] == '0) | ((cnt_buf[d] == CNT_BITS'(1)) & push_from[d]));
      empty_now[d]    = push_from[d] & zero_next[d];
      full_after[d]   = wr_off[d][6] | (xfer_write[d] & (wr_off[d][5:0] == 6'd63));
      need_chunk[d]   = rec_valid[d] & ~empty_now[d]
                      & (~has_chunk[d] | full_after[d])
                      & ~(is_owner[d] & (cnt_buf[d] == '0) & bypass_room)
                      & alloc_any
                      & ((free_count >= 5'd2) | is_owner[d]);
    end
  end

  assign alloc_pick = rr_pick(need_chunk, last_alloc);

  always_comb begin
    for (int d = 0; d < N; d++) begin
      alloc_now[d]   = alloc_pick[d];
      space_next[d]  = alloc_now[d] | (has_chunk[d] & ~full_after[d] & ~empty_now[d]);
      if (alloc_now[d]) begin
        write_bank[d] = alloc_chunk[3];
      end else begin
        write_bank[d] = tail_c[d][3];
      end
      bypass_next[d] = own_valid_next & (own_dec_next == 4'(d)) & zero_next[d];
      spill_next[d]  = bypass_next[d] & ~bypass_room;

      // A decoder whose record is taken now is granted again for its next
      // one, so the grant of a decoder with nothing more to send goes unused.
      write_cand[d]  = rec_valid[d] & space_next[d] & (~bypass_next[d] | spill_next[d]);

      // a decoder without a record is granted a free bank slot ahead of its
      // next record, so that record is taken in the cycle it arrives
      idle_cand[d]   = ~rec_valid[d] & has_chunk[d] & ~wr_off[d][6] & ~empty_now[d] & ~bypass_next[d];
    end
  end

  // one writer per bank
  logic [N-1:0] grant_bank [2];

  // decoders with a record first, then those waiting for one
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if ((write_cand & (b == 1 ? write_bank : ~write_bank)) != '0) begin
        grant_bank[b] = rr_pick(write_cand & (b == 1 ? write_bank : ~write_bank), last_write[b]);
      end else begin
        grant_bank[b] = rr_pick(idle_cand & (b == 1 ? write_bank : ~write_bank), last_write[b]);
      end
    end
  end

  assign grant_write = grant_bank[0] | grant_bank[1];

  // bypass slot for the owner of the next cycle
  always_comb begin
    for (int d = 0; d < N; d++) begin
      grant_bypass[d] = bypass_next[d] & bypass_room;
    end
  end

  // ===========================================================================
  // Chunk pool update
  // ===========================================================================
  always_comb begin
    chunk_release = '0;
    for (int d = 0; d < N; d++) begin
      if (push_from[d]) begin
        if (rel_off[d][6]) begin
          chunk_release[rel_c[d]] = 1'b1;
        end
        if (empty_now[d]) begin
          chunk_release[rel_pos[9:6]] = 1'b1;
          chunk_release[tail_c[d]]    = 1'b1;
        end
      end
    end
  end

  // The count takes the releases one cycle late, so it is never above the
  // free chunks and the reserve for the owner holds.
  logic [CHUNKS-1:0] released_last;
  logic [4:0]        released_count;

  always_comb begin
    released_count = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      released_count = released_count + 5'(released_last[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_free    <= '1;
      free_count    <= 5'(CHUNKS);
      last_alloc    <= '0;
      released_last <= '0;
    end else begin
      released_last <= chunk_release;
      chunk_free <= (chunk_free & ~(alloc_pick != '0 ? (CHUNKS'(1) << alloc_chunk) : '0))
                  | chunk_release;
      free_count <= free_count - 5'(alloc_pick != '0) + released_count;
      if (alloc_pick != '0) begin
        last_alloc <= alloc_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < N; d++) begin
      if (alloc_now[d] & has_chunk[d]) begin
        next_chunk[tail_c[d]] <= alloc_chunk;
      end
    end
  end

  // ===========================================================================
  // Per-decoder pointers and counts
  // ===========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_chunk  <= '0;
      prev_wait  <= '0;
      ready_q    <= '0;
      bypass_q   <= '0;
      last_write <= '{default: '0};
      for (int d = 0; d < N; d++) begin
        tail_c[d]    <= '0;
        wr_off[d]    <= '0;
        rd_c[d]      <= '0;
        rd_off[d]    <= '0;
        rel_c[d]     <= '0;
        rel_off[d]   <= '0;
        cnt_buf[d]   <= '0;
        cnt_avail[d] <= '0;
      end
    end else begin
      prev_wait <= rec_valid & ~xfer;
      ready_q   <= grant_write | grant_bypass;
      bypass_q  <= grant_bypass;
      if (grant_bank[0] != '0) begin
        last_write[0] <= grant_bank[0];
      end
      if (grant_bank[1] != '0) begin
        last_write[1] <= grant_bank[1];
      end

      for (int d = 0; d < N; d++) begin
        cnt_buf[d] <= cnt_buf_next[d];

        // write side
        if (alloc_now[d]) begin
          tail_c[d] <= alloc_chunk;
          wr_off[d] <= '0;
          if (!has_chunk[d]) begin
            has_chunk[d] <= 1'b1;
            rd_c[d]      <= alloc_chunk;
            rd_off[d]    <= '0;
            rel_c[d]     <= alloc_chunk;
            rel_off[d]   <= '0;
          end
        end else if (xfer_write[d]) begin
          wr_off[d] <= wr_off[d] + 7'd1;
        end

        // read side
        if (is_owner[d] & can_issue) begin
          rd_c[d]   <= rd_pos[9:6];
          rd_off[d] <= {1'b0, rd_pos[5:0]} + 7'd1;
        end else if (read_issue[d]) begin
          rd_c[d]   <= ahead_pos[9:6];
          rd_off[d] <= {1'b0, ahead_pos[5:0]} + 7'd1;
        end

        // release side
        if (push_from[d]) begin
          rel_c[d]   <= rel_pos[9:6];
          rel_off[d] <= {1'b0, rel_pos[5:0]} + 7'd1;
          if (empty_now[d]) begin
            has_chunk[d] <= 1'b0;
          end
        end

        // rewind after a precinct end of another owner
        if (flush & push_from[d]) begin
          rd_c[d]      <= rel_pos[9:6];
          rd_off[d]    <= {1'b0, rel_pos[5:0]} + 7'd1;
          cnt_avail[d] <= cnt_avail[d] + CNT_BITS'(xfer_write[d]) + rewind_count;
        end else begin
          cnt_avail[d] <= cnt_avail[d] + CNT_BITS'(xfer_write[d]) - CNT_BITS'(read_issue[d]);
        end
      end
    end
  end

  // ===========================================================================
  // Write registers
  // ===========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= '0;
      w_addr  <= '{default: '0};
    end else begin
      w_valid <= '0;
      for (int d = 0; d < N; d++) begin
        if (xfer_write[d]) begin
          w_valid[tail_c[d][3]] <= 1'b1;
          w_addr[tail_c[d][3]]  <= {tail_c[d][2:0], wr_off[d][5:0]};
        end
      end
    end
  end

  // one writer a bank, so the data select is an AND-OR over the decoders
  for (genvar b = 0; b < 2; b++) begin : g_write
    logic [N-1:0] writer;
    logic [63:0]  data;

    always_comb begin
      data = '0;
      for (int d = 0; d < N; d++) begin
        writer[d] = xfer_write[d] & (tail_c[d][3] == 1'(b));
        data      = data | (rec_data[d] & {64{writer[d]}});
      end
    end

    t2p_hd_load_reg #(
      .WIDTH (64)
    ) u_data (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (writer != '0),
      .d     (data),
      .q     (w_data[b])
    );
  end

  // ===========================================================================
  // Read pipeline and return FIFOs
  // ===========================================================================
  logic [1:0] rf_push;
  logic [1:0] rf_pop;

  always_comb begin
    rf_push = '0;
    for (int b = 0; b < 2; b++) begin
      if (cap_valid[b] & ~(flush & (cap_fifo[b] == main_sel))) begin
        rf_push[cap_fifo[b]] = 1'b1;
      end
    end
    rf_pop = '0;
    rf_pop[main_sel] = push_rob;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_a <= '0;
      rd_fifo_a  <= '0;
      rd_addr_a  <= '{default: '0};
      rd_valid_b <= '0;
      rd_fifo_b  <= '0;
      cap_valid  <= '0;
      cap_fifo   <= '0;
      main_sel   <= 1'b0;
      rf_rp      <= '{default: '0};
      rf_wp      <= '{default: '0};
      rf_count   <= '{default: '0};
    end else begin
      for (int b = 0; b < 2; b++) begin
        rd_valid_a[b] <= 1'b0;
        if (can_issue & (rd_pos[9] == 1'(b))) begin
          rd_valid_a[b] <= 1'b1;
          rd_fifo_a[b]  <= main_sel;
          rd_addr_a[b]  <= rd_pos[8:0];
        end else if (can_ahead & (ahead_pos[9] == 1'(b))) begin
          rd_valid_a[b] <= 1'b1;
          rd_fifo_a[b]  <= ~main_sel;
          rd_addr_a[b]  <= ahead_pos[8:0];
        end
        rd_valid_b[b] <= rd_valid_a[b] & ~(flush & (rd_fifo_a[b] == main_sel));
        rd_fifo_b[b]  <= rd_fifo_a[b];
        cap_valid[b]  <= rd_valid_b[b] & ~(flush & (rd_fifo_b[b] == main_sel));
        cap_fifo[b]   <= rd_fifo_b[b];
      end

      for (int f = 0; f < 2; f++) begin
        if (flush & (main_sel == 1'(f))) begin
          rf_rp[f]    <= '0;
          rf_wp[f]    <= '0;
          rf_count[f] <= '0;
        end else begin
          if (rf_push[f]) begin
            rf_wp[f] <= (rf_wp[f] == 3'(RF_DEPTH - 1)) ? 3'd0 : rf_wp[f] + 3'd1;
          end
          if (rf_pop[f]) begin
            rf_rp[f] <= (rf_rp[f] == 3'(RF_DEPTH - 1)) ? 3'd0 : rf_rp[f] + 3'd1;
          end
          rf_count[f] <= rf_count[f] + 3'(rf_push[f]) - 3'(rf_pop[f]);
        end
      end
      if (flush) begin
        main_sel <= ~main_sel;
      end
    end
  end

  // at most one capture a FIFO in a cycle
  for (genvar f = 0; f < 2; f++) begin : g_return
    logic [1:0]  hit;
    logic [63:0] data;

    assign hit[0] = cap_valid[0] & (cap_fifo[0] == 1'(f));
    assign hit[1] = cap_valid[1] & (cap_fifo[1] == 1'(f));
    assign data   = hit[1] ? cap_data[1] : cap_data[0];

    for (genvar i = 0; i < RF_DEPTH; i++) begin : g_entry
      t2p_hd_load_reg #(
        .WIDTH (64)
      ) u_entry (
        .clk   (clk),
        .rst_n (rst_n),
        .load  ((hit != '0) & (rf_wp[f] == 3'(i))),
        .d     (data),
        .q     (rf_mem[f][i])
      );
    end
  end

  // ===========================================================================
  // Reorder-buffer macros: bank = chunk bit 3, each bank two macros wide
  // ===========================================================================
  logic [31:0] rdata_0_lo;
  logic [31:0] rdata_0_hi;
  logic [31:0] rdata_1_lo;
  logic [31:0] rdata_1_hi;

  t2p_sram_tp512x32 u_rob_bank_0_lo (
    .a_clk   (clk),
    .a_en    (rd_valid_a[0]),
    .a_addr  (rd_addr_a[0]),
    .a_rdata (rdata_0_lo),
    .b_clk   (clk),
    .b_en    (w_valid[0]),
    .b_addr  (w_addr[0]),
    .b_wdata (w_data[0][31:0])
  );

  t2p_sram_tp512x32 u_rob_bank_0_hi (
    .a_clk   (clk),
    .a_en    (rd_valid_a[0]),
    .a_addr  (rd_addr_a[0]),
    .a_rdata (rdata_0_hi),
    .b_clk   (clk),
    .b_en    (w_valid[0]),
    .b_addr  (w_addr[0]),
    .b_wdata (w_data[0][63:32])
  );

  t2p_sram_tp512x32 u_rob_bank_1_lo (
    .a_clk   (clk),
    .a_en    (rd_valid_a[1]),
    .a_addr  (rd_addr_a[1]),
    .a_rdata (rdata_1_lo),
    .b_clk   (clk),
    .b_en    (w_valid[1]),
    .b_addr  (w_addr[1]),
    .b_wdata (w_data[1][31:0])
  );

  t2p_sram_tp512x32 u_rob_bank_1_hi (
    .a_clk   (clk),
    .a_en    (rd_valid_a[1]),
    .a_addr  (rd_addr_a[1]),
    .a_rdata (rdata_1_hi),
    .b_clk   (clk),
    .b_en    (w_valid[1]),
    .b_addr  (w_addr[1]),
    .b_wdata (w_data[1][63:32])
  );

  // capture registers at the macro pins
  t2p_hd_load_reg #(
    .WIDTH (64)
  ) u_capture_0 (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (rd_valid_b[0]),
    .d     ({rdata_0_hi, rdata_0_lo}),
    .q     (cap_data[0])
  );

  t2p_hd_load_reg #(
    .WIDTH (64)
  ) u_capture_1 (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (rd_valid_b[1]),
    .d     ({rdata_1_hi, rdata_1_lo}),
    .q     (cap_data[1])
  );

  // ===========================================================================
  // Owner and layer count
  // ===========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bp_wr         <= '0;
      bp_rel        <= '0;
      bp_q          <= '0;
      own_valid     <= 1'b0;
      own_dec       <= '0;
      own_layers    <= '0;
      cur_layer     <= '0;
      last_layer_q  <= 1'b0;
      at_prec_start <= 1'b1;
      merge_rec     <= 1'b0;
    end else begin
      if (bp_push) begin
        bp_wr <= bp_wr + 5'd1;
      end
      if (mq_prec_pop) begin
        bp_q <= bp_q + 5'd1;
      end
      bp_rel     <= bp_rel_next;
      own_valid  <= own_valid_next;
      own_dec    <= own_dec_next;
      own_layers <= own_layers_next;
      merge_rec  <= push;
      cur_layer    <= cur_layer_next;
      last_layer_q <= last_layer_next;
      if (push) begin
        at_prec_start <= push_prec_end;
      end
    end
  end

  // ===========================================================================
  // Release buffer
  // ===========================================================================
  release_t rb_in;
  logic     rb_pop;

  always_comb begin
    rb_in.record     = push_record;
    rb_in.layer      = cur_layer;
    rb_in.last_layer = push_last_layer;
    rb_in.prec_start = at_prec_start;
    rb_in.prec_end   = push_prec_end;
    rb_in.stamp      = stamp;
    rb_in.fresh      = ~push_rob & bypass_fresh & lat_quiet
                     & ((rb_count == '0) | ((rb_count == 3'd1) & mq_ready));
  end

  assign rb_pop = mq_valid & mq_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rp    <= '0;
      rb_wp    <= '0;
      rb_count <= '0;
    end else begin
      if (push) begin
        rb_wp <= (rb_wp == 3'(RB_DEPTH - 1)) ? 3'd0 : rb_wp + 3'd1;
      end
      if (rb_pop) begin
        rb_rp <= (rb_rp == 3'(RB_DEPTH - 1)) ? 3'd0 : rb_rp + 3'd1;
      end
      rb_count <= rb_count + 3'(push) - 3'(rb_pop);
    end
  end

  for (genvar i = 0; i < RB_DEPTH; i++) begin : g_release
    t2p_hd_load_reg #(
      .WIDTH ($bits(release_t))
    ) u_entry (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (push & (rb_wp == 3'(i))),
      .d     (rb_in),
      .q     (rb_mem[i])
    );
  end

  release_t rb_head;

  assign rb_head       = rb_mem[rb_rp];
  assign mq_valid      = rb_count != '0;
  assign mq_record     = rb_head.record;
  assign mq_layer      = rb_head.layer;
  assign mq_last_layer = rb_head.last_layer;
  assign mq_prec_start = rb_head.prec_start;
  assign mq_prec_end   = rb_head.prec_end;
  assign mq_stamp      = rb_head.stamp;
  assign mq_fresh      = rb_head.fresh;

  // ===========================================================================
  // Checks
  // ===========================================================================
  a_owner_queued : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !own_valid |-> (bp_rel == bp_wr));

  // a write lands inside its decoder's tail chunk, a list that empties
  // takes no chunk in the same cycle, and a release has a record buffered
  for (genvar d = 0; d < N; d++) begin : g_checks
    a_release_buffered : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      push_from[d] |-> (cnt_buf[d] != '0));

    a_write_in_chunk : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      xfer_write[d] |-> (has_chunk[d] & ~wr_off[d][6]));

    a_empty_alone : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(alloc_now[d] & empty_now[d]));
  end

  a_last_layer : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    last_layer_q == (cur_layer == own_layers - 6'd1));

endmodule
