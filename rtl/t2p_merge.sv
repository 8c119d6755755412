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
  // Round-robin order, starting after the last winner
  // ===========================================================================
  // first[d] is set when no request comes before decoder d in the order, so
  // the pick is request & first. Written as one flat term a decoder, which
  // does not wait for a priority chain.
  function automatic logic [N-1:0] rr_first(input logic [N-1:0] request,
                                            input logic [N-1:0] last_grant);
    logic [N-1:0] after;
    logic [N-1:0] first;
    after = '0;
    for (int i = 1; i < N; i++) begin
      after[i] = after[i-1] | last_grant[i-1];
    end
    for (int d = 0; d < N; d++) begin
      first[d] = 1'b1;
      for (int e = 0; e < N; e++) begin
        if (e < d) begin
          first[d] = first[d] & ~(request[e] & (after[e] | ~after[d]));
        end else if (e > d) begin
          first[d] = first[d] & ~(request[e] & after[e] & ~after[d]);
        end
      end
    end
    return first;
  endfunction

  function automatic logic [N-1:0] rr_pick(input logic [N-1:0] request,
                                           input logic [N-1:0] last_grant);
    return request & rr_first(request, last_grant);
  endfunction

  // ===========================================================================
  // Precinct FIFO
  // ===========================================================================
  bprec_t      bp_mem [BP_DEPTH];
  logic [4:0]  bp_wr;
  logic [4:0]  bp_rel;
  logic [4:0]  bp_q;
  logic        bp_push;
  logic [4:0]  bp_wr_next;
  logic [4:0]  bp_q_next;

  assign bp_push    = bprec_valid & bprec_ready;
  assign bp_wr_next = bp_wr + 5'(bp_push);
  assign bp_q_next  = bp_q + 5'(mq_prec_pop);
  assign mq_prec    = bp_mem[bp_q[3:0]];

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
  logic [N-1:0]         is_owner;

  // entry at the release pointer, which owns when there is no owner, and the
  // entry after it: the next owner, or a later precinct of the same decoder
  logic                 first_held;
  logic [3:0]           first_dec_q;
  logic [5:0]           first_layers_q;
  logic                 after_held;
  logic [3:0]           after_dec_q;
  logic [N-1:0]         after_hot;
  logic [5:0]           after_layers_q;
  logic                 after_same;

  // owner of the next cycle without and with a precinct end now
  logic [N-1:0]         owner_stay;
  logic [N-1:0]         owner_after;

  // chunk pool
  logic [CHUNKS-1:0]    chunk_free;
  logic [4:0]           free_count;
  logic                 alloc_any;
  logic                 free_two;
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
  logic [N-1:0]         write_q;
  logic [N-1:0]         buf_zero;
  logic [N-1:0]         buf_one;
  logic [N-1:0]         wr_last;
  logic [N-1:0]         avail_any;
  logic [N-1:0]         last_write [2];
  logic [N-1:0]         last_alloc;

  // Per-decoder terms of the grant, loaded a cycle ahead, so that a decoder's
  // valid meets them one gate before the allocation and the bank order. The
  // write and still forms apply with and without a write of the decoder now.
  logic [N-1:0]         rel_last;
  logic [N-1:0]         chunk_ok;
  logic [N-1:0]         keep_write;
  logic [N-1:0]         keep_still;
  logic [N-1:0]         need_write;
  logic [N-1:0]         need_still;
  logic [N-1:0]         zero_still;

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
  logic [2:0]           reserve  [2];

  // write registers, one per bank
  logic [1:0]           w_valid;
  logic [8:0]           w_addr [2];
  logic [63:0]          w_data [2];

  // release buffer
  release_t             rb_mem [RB_DEPTH];
  logic [2:0]           rb_rp;
  logic [2:0]           rb_wp;
  logic [2:0]           rb_count;

  // release from the reorder buffer, room for a bypass record and room in
  // the precinct FIFO, in this cycle and the next
  logic                 push_rob;
  logic                 bypass_room;
  logic                 push_rob_next;
  logic                 bypass_room_next;
  logic                 bprec_ready_next;

  assign rec_ready = ready_q;

  // ===========================================================================
  // Transfers this cycle
  // ===========================================================================
  logic [N-1:0]  xfer;
  logic [N-1:0]  xfer_write;
  logic [N-1:0]  xfer_bypass;

  assign xfer        = rec_valid & ready_q;
  assign xfer_bypass = rec_valid & bypass_q;
  assign xfer_write  = rec_valid & write_q;

  // ===========================================================================
  // Release push: bypass record or reorder-buffer read data
  // ===========================================================================
  record_t       bypass_record;
  logic          bypass_fresh;
  logic          bypass_last;
  record_t       rob_record;
  logic          push;
  record_t       push_record;
  logic          push_last_layer;
  logic          push_prec_end;
  logic          flush;

  // owner's record, an AND-OR over the decoders
  always_comb begin
    bypass_record = '0;
    bypass_fresh  = 1'b0;
    bypass_last   = 1'b0;
    for (int d = 0; d < N; d++) begin
      bypass_record = bypass_record | (rec_data[d] & {$bits(record_t){is_owner[d]}});
      bypass_fresh  = bypass_fresh | (is_owner[d] & ~prev_wait[d]);
      bypass_last   = bypass_last | (xfer_bypass[d] & rec_data[d].last);
    end
  end

  assign rob_record      = rf_mem[main_sel][rf_rp[main_sel]];
  assign push            = push_rob | (xfer_bypass != '0);
  assign push_record     = push_rob ? rob_record : bypass_record;
  assign push_last_layer = last_layer_q;

  // only the owner is granted the bypass, so bypass_last is the owner's flag
  assign push_prec_end   = last_layer_q & (push_rob ? rob_record.last : bypass_last);

  // Owner of the next cycle, from the precinct FIFO alone, so that the
  // dispatcher's input ends at registers. The entries at the release pointer
  // and after it are held in registers, and the precinct end only selects
  // between the owners that they give. A precinct handed over while the FIFO
  // holds nothing at or after the release pointer owns from the cycle after
  // next.
  logic          own_valid_next;
  logic [3:0]    own_dec_next;
  logic [5:0]    own_layers_next;
  logic [N-1:0]  is_owner_next;
  logic [4:0]    bp_rel_next;

  always_comb begin
    bp_rel_next     = bp_rel;
    own_valid_next  = own_valid;
    own_dec_next    = own_dec;
    own_layers_next = own_layers;
    is_owner_next   = owner_stay;
    if (push_prec_end) begin
      bp_rel_next     = bp_rel + 5'd1;
      own_valid_next  = after_held;
      own_dec_next    = after_dec_q;
      own_layers_next = after_layers_q;
      is_owner_next   = owner_after;
    end else if (~own_valid) begin
      own_valid_next  = first_held;
      own_dec_next    = first_dec_q;
      own_layers_next = first_layers_q;
    end
  end

  // a precinct end without a later precinct of the same decoder in the FIFO
  assign flush = push_prec_end & ~(after_held & after_same);

  // FIFO entries at the release pointer and after it in the next cycle, taken
  // from the FIFO as it will stand. The owner registers are worked out for
  // both places of the pointer (index 1: after a precinct end), so that the
  // precinct end selects them last.
  bprec_t        entry_next [3];
  logic [N-1:0]  entry_hot  [3];
  logic [2:0]    entry_held;
  logic [N-1:0]  stay_case  [2];
  logic [N-1:0]  after_case [2];
  logic [1:0]    same_case;
  bprec_t        first_next;
  bprec_t        after_next;
  logic          first_held_next;
  logic          after_held_next;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      entry_next[i] = bp_mem[4'(bp_rel[3:0] + 4'(i))];
      if (bp_push & (bp_wr[3:0] == 4'(bp_rel[3:0] + 4'(i)))) begin
        entry_next[i] = bprec;
      end
      entry_held[i] = (bp_rel + 5'(i)) != bp_wr_next;
      for (int d = 0; d < N; d++) begin
        entry_hot[i][d] = entry_next[i].decoder == 4'(d);
      end
    end

    stay_case[0]  = own_valid ? owner_stay : (entry_hot[0] & {N{entry_held[0]}});
    stay_case[1]  = after_held ? owner_after : (entry_hot[1] & {N{entry_held[1]}});
    after_case[0] = entry_hot[1] & {N{entry_held[1]}};
    after_case[1] = entry_hot[2] & {N{entry_held[2]}};
    same_case[0]  = entry_next[1].decoder == (own_valid ? own_dec : first_dec_q);
    same_case[1]  = entry_next[2].decoder == after_dec_q;

    first_next      = push_prec_end ? entry_next[1] : entry_next[0];
    after_next      = push_prec_end ? entry_next[2] : entry_next[1];
    first_held_next = push_prec_end ? entry_held[1] : entry_held[0];
    after_held_next = push_prec_end ? entry_held[2] : entry_held[1];
  end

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
  logic [N-1:0]         push_from;
  logic [N-1:0]         read_issue;
  logic [N-1:0]         empty_now;
  logic [N-1:0]         alloc_now;
  logic [N-1:0]         need_chunk;
  logic [N-1:0]         keep_chunk;
  logic [N-1:0]         space_next;
  logic [N-1:0]         bypass_next;
  logic [N-1:0]         write_cand;
  logic [N-1:0]         idle_cand;
  logic [N-1:0]         zero_next;
  logic [N-1:0]         full_after;
  logic [N-1:0]         grant_write;
  logic [N-1:0]         grant_bypass;
  logic [CNT_BITS-1:0]  cnt_buf_next [N];
  logic [3:0]           alloc_chunk;
  logic [N-1:0]         alloc_pick;
  logic [CHUNKS-1:0]    chunk_release;
  logic [2:0]           inflight [2];
  logic                 can_issue;
  logic                 can_ahead;
  logic [9:0]           rd_pos;
  logic [9:0]           ahead_pos;
  logic [9:0]           rel_pos;
  logic                 ahead_valid;
  logic [CNT_BITS-1:0]  rewind_count;

  // reads in flight to each return FIFO, for the checks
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

  // owner's and next owner's pointers, AND-OR selects by their one-hot masks
  logic [3:0]  own_rd_c;
  logic [6:0]  own_rd_off;
  logic [3:0]  own_rel_c;
  logic [6:0]  own_rel_off;
  logic [3:0]  ahead_rd_c;
  logic [6:0]  ahead_rd_off;
  logic        own_avail;
  logic        ahead_avail;

  always_comb begin
    own_rd_c     = '0;
    own_rd_off   = '0;
    own_rel_c    = '0;
    own_rel_off  = '0;
    ahead_rd_c   = '0;
    ahead_rd_off = '0;
    own_avail    = 1'b0;
    ahead_avail  = 1'b0;
    for (int d = 0; d < N; d++) begin
      own_rd_c     = own_rd_c | (rd_c[d] & {4{is_owner[d]}});
      own_rd_off   = own_rd_off | (rd_off[d] & {7{is_owner[d]}});
      own_rel_c    = own_rel_c | (rel_c[d] & {4{is_owner[d]}});
      own_rel_off  = own_rel_off | (rel_off[d] & {7{is_owner[d]}});
      ahead_rd_c   = ahead_rd_c | (rd_c[d] & {4{after_hot[d]}});
      ahead_rd_off = ahead_rd_off | (rd_off[d] & {7{after_hot[d]}});
      own_avail    = own_avail | (is_owner[d] & avail_any[d]);
      ahead_avail  = ahead_avail | (after_hot[d] & avail_any[d]);
    end
  end

  // owner of the next precinct, read ahead when it is another decoder
  assign ahead_valid = own_valid & after_held & ~after_same;

  assign rd_pos    = resolve(own_rd_c, own_rd_off, next_chunk[own_rd_c]);
  assign ahead_pos = resolve(ahead_rd_c, ahead_rd_off, next_chunk[ahead_rd_c]);

  assign can_issue = own_avail & ~flush & (reserve[main_sel] < 3'(RF_DEPTH));
  assign can_ahead = ahead_valid & ~flush & ahead_avail
                   & (reserve[~main_sel] < 3'(RF_DEPTH))
                   & ~(can_issue & (rd_pos[9] == ahead_pos[9]));

  // reads of the old owner that were not released go back to it
  assign rewind_count = CNT_BITS'(reserve[main_sel]) - CNT_BITS'(push_rob);
  assign rel_pos      = resolve(own_rel_c, own_rel_off, next_chunk[own_rel_c]);

  always_comb begin
    for (int d = 0; d < N; d++) begin
      push_from[d]  = is_owner[d] & push_rob;
      read_issue[d] = (is_owner[d] & can_issue) | (ahead_valid & after_hot[d] & can_ahead);
    end
  end

  // Free chunk choice: even decoders take chunks of bank 0 and odd decoders of
  // bank 1 while there are any, so the owner and the next owner, which are
  // seldom the same decoder, mostly read from different banks. The chunk
  // that each parity would get is found from the free mask alone.
  logic [2:0] free_in_bank [2];
  logic [1:0] bank_has_free;
  logic [1:0] new_bank;
  logic [3:0] new_chunk [2];
  logic       alloc_odd;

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
    for (int p = 0; p < 2; p++) begin
      new_bank[p]  = bank_has_free[p] ? 1'(p) : ~1'(p);
      new_chunk[p] = {new_bank[p], free_in_bank[new_bank[p]]};
    end
  end

  always_comb begin
    alloc_odd = 1'b0;
    for (int d = 1; d < N; d += 2) begin
      alloc_odd = alloc_odd | alloc_pick[d];
    end
    alloc_chunk = new_chunk[alloc_odd];
  end

  // Chunk requests: one allocation a cycle, the owner may take the last
  // chunk. A write into the last entry of a chunk asks for the next chunk in
  // the same cycle, so a decoder that keeps sending is granted every cycle.
  always_comb begin
    for (int d = 0; d < N; d++) begin
      // the count's step is chosen last, because a write arrives late
      if (xfer_write[d] & ~push_from[d]) begin
        cnt_buf_next[d] = cnt_buf[d] + CNT_BITS'(1);
      end else if (~xfer_write[d] & push_from[d]) begin
        cnt_buf_next[d] = cnt_buf[d] - CNT_BITS'(1);
      end else begin
        cnt_buf_next[d] = cnt_buf[d];
      end

      // a release always has a record buffered, so the count reaches zero
      // only from one
      zero_next[d]    = ~xfer_write[d] & zero_still[d];
      empty_now[d]    = ~xfer_write[d] & rel_last[d];
      full_after[d]   = wr_off[d][6] | (xfer_write[d] & wr_last[d]);
      keep_chunk[d]   = xfer_write[d] ? keep_write[d] : keep_still[d];
      need_chunk[d]   = rec_valid[d] & (write_q[d] ? need_write[d] : need_still[d]);
    end
  end

  assign alloc_pick = rr_pick(need_chunk, last_alloc);

  // One writer per bank, decoders with a record first, then those waiting for
  // one. A decoder that needs a chunk is a candidate only if the allocation
  // picks it, and then in the bank of its new chunk. The candidates that keep
  // their chunk are ordered beside the allocation, and the picked decoder
  // wins the bank if it comes before all of them.
  //
  // Both outcomes of the owner's precinct end (index 1: it ends now) are
  // worked out, and the end only selects between them at the last step, so
  // the bypass record's last flag does not wait for the bank picks.
  logic [N-1:0] owner_case [2];
  logic [N-1:0] bypass_case [2];
  logic [N-1:0] bypass_grant_case [2];
  logic [N-1:0] held     [2][2];
  logic [N-1:0] gains    [2][2];
  logic [N-1:0] waiting  [2][2];
  logic [N-1:0] first    [2][2];
  logic [N-1:0] added    [2][2];
  logic [N-1:0] add_wins [2][2];
  logic [N-1:0] bank_case [2][2];
  logic [N-1:0] grant_bank [2];

  assign owner_case[0] = owner_stay;
  assign owner_case[1] = owner_after;

  // terms of a decoder with a record, which then writes if write_q is set
  logic [N-1:0] keep_valid;
  logic [N-1:0] zero_valid;

  assign keep_valid = (write_q & keep_write) | (~write_q & keep_still);
  assign zero_valid = ~write_q & zero_still;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      bypass_case[e]       = owner_case[e] & zero_next;
      bypass_grant_case[e] = bypass_case[e] & {N{bypass_room}};
      for (int b = 0; b < 2; b++) begin
        for (int d = 0; d < N; d++) begin
          held[e][b][d]    = rec_valid[d] & keep_valid[d] & ~(owner_case[e][d] & zero_valid[d] & bypass_room)
                           & (tail_c[d][3] == 1'(b));
          gains[e][b][d]   = rec_valid[d] & ~(owner_case[e][d] & zero_valid[d] & bypass_room)
                           & (new_bank[d % 2] == 1'(b));
          waiting[e][b][d] = ~rec_valid[d] & keep_still[d] & ~(owner_case[e][d] & zero_still[d])
                           & (tail_c[d][3] == 1'(b));
        end
        first[e][b]    = rr_first(held[e][b], last_write[b]);
        added[e][b]    = alloc_pick & gains[e][b];
        add_wins[e][b] = added[e][b] & first[e][b];
        if ((held[e][b] != '0) | (added[e][b] != '0)) begin
          bank_case[e][b] = add_wins[e][b] | (held[e][b] & first[e][b] & {N{add_wins[e][b] == '0}});
        end else begin
          bank_case[e][b] = rr_pick(waiting[e][b], last_write[b]);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      grant_bank[b] = push_prec_end ? bank_case[1][b] : bank_case[0][b];
    end
    bypass_next  = push_prec_end ? bypass_case[1] : bypass_case[0];
    grant_bypass = push_prec_end ? bypass_grant_case[1] : bypass_grant_case[0];
  end

  // the candidates as a whole, for the checks
  always_comb begin
    for (int d = 0; d < N; d++) begin
      alloc_now[d]  = alloc_pick[d];
      space_next[d] = alloc_now[d] | keep_chunk[d];

      // A decoder whose record is taken now is granted again for its next
      // one, so the grant of a decoder with nothing more to send goes unused.
      // Without room in the release buffer an owner with nothing buffered
      // spills into the reorder buffer instead of waiting at its decoder.
      write_cand[d] = rec_valid[d] & space_next[d] & ~grant_bypass[d];

      // a decoder without a record is granted a free bank slot ahead of its
      // next record, so that record is taken in the cycle it arrives
      idle_cand[d]  = ~rec_valid[d] & has_chunk[d] & ~wr_off[d][6] & ~empty_now[d] & ~bypass_next[d];
    end
  end

  assign grant_write = grant_bank[0] | grant_bank[1];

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

  logic [CHUNKS-1:0] chunk_free_next;
  logic [4:0]        free_count_next;

  assign chunk_free_next = (chunk_free & ~(alloc_pick != '0 ? (CHUNKS'(1) << alloc_chunk) : '0))
                         | chunk_release;
  assign free_count_next = free_count - 5'(alloc_pick != '0) + released_count;

  logic alloc_any_next;
  logic free_two_next;

  assign alloc_any_next = chunk_free_next != '0;
  assign free_two_next  = free_count_next >= 5'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_free    <= '1;
      free_count    <= 5'(CHUNKS);
      alloc_any     <= 1'b1;
      free_two      <= 1'b1;
      last_alloc    <= '0;
      released_last <= '0;
    end else begin
      released_last <= chunk_release;
      chunk_free    <= chunk_free_next;
      free_count    <= free_count_next;
      alloc_any     <= alloc_any_next;
      free_two      <= free_two_next;
      if (alloc_pick != '0) begin
        last_alloc <= alloc_pick;
      end
    end
  end

  // Chunk links, one gate and one register a chunk. They have no reset, so
  // the load stays in the register as well, because the gate is open during
  // reset. An array written on sixteen clocks reads as one memory of sixteen
  // write clocks, which the RTL's own readers cannot map.
  for (genvar c = 0; c < CHUNKS; c++) begin : g_next_chunk
    logic       next_chunk_load;
    logic       next_chunk_clk;
    logic [3:0] link_q;

    always_comb begin
      next_chunk_load = 1'b0;
      for (int d = 0; d < N; d++) begin
        if (alloc_now[d] & has_chunk[d] & (tail_c[d] == 4'(c))) begin
          next_chunk_load = 1'b1;
        end
      end
    end

    t2p_clock_gate u_next_chunk_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (next_chunk_load),
      .test_en (1'b0),
      .gclk    (next_chunk_clk)
    );

    always_ff @(posedge next_chunk_clk) begin
      if (next_chunk_load) begin
        link_q <= alloc_chunk;
      end
    end

    assign next_chunk[c] = link_q;
  end

  // ===========================================================================
  // Per-decoder pointers and counts
  // ===========================================================================
  logic [CNT_BITS-1:0] cnt_avail_next [N];
  logic [6:0]          wr_off_next    [N];
  logic [N-1:0]        has_chunk_next;
  logic [N-1:0]        wr_last_next;
  logic [N-1:0]        buf_one_next;
  logic [N-1:0]        avail_any_next;
  logic [N-1:0]        rel_last_next;
  logic [N-1:0]        chunk_ok_next;
  logic                rewind_any;

  assign rewind_any = reserve[main_sel] > 3'(push_rob);

  // The flags follow from the counts' flags and this cycle's events, so they
  // do not wait for the sums.
  always_comb begin
    for (int d = 0; d < N; d++) begin
      if (alloc_now[d]) begin
        wr_off_next[d] = '0;
      end else begin
        wr_off_next[d] = wr_off[d] + 7'(xfer_write[d]);
      end
      wr_last_next[d]   = ~alloc_now[d] & (xfer_write[d] ? (wr_off[d][5:0] == 6'd62) : wr_last[d]);
      has_chunk_next[d] = ~empty_now[d] & (has_chunk[d] | alloc_now[d]);

      if (xfer_write[d] == push_from[d]) begin
        buf_one_next[d] = buf_one[d];
      end else if (xfer_write[d]) begin
        buf_one_next[d] = buf_zero[d];
      end else begin
        buf_one_next[d] = cnt_buf[d] == CNT_BITS'(2);
      end

      // Rewind after a precinct end of another owner. The sums are formed
      // ahead of the write and the read, which only select among them.
      if (flush & push_from[d]) begin
        cnt_avail_next[d] = cnt_avail[d] + rewind_count + CNT_BITS'(xfer_write[d]);
        avail_any_next[d] = avail_any[d] | xfer_write[d] | rewind_any;
      end else begin
        if (xfer_write[d] & ~read_issue[d]) begin
          cnt_avail_next[d] = cnt_avail[d] + CNT_BITS'(1);
        end else if (~xfer_write[d] & read_issue[d]) begin
          cnt_avail_next[d] = cnt_avail[d] - CNT_BITS'(1);
        end else begin
          cnt_avail_next[d] = cnt_avail[d];
        end
        avail_any_next[d] = xfer_write[d]
                          | (avail_any[d] & ~(read_issue[d] & (cnt_avail[d] == CNT_BITS'(1))));
      end

      rel_last_next[d] = is_owner_next[d] & push_rob_next & buf_one_next[d];
      chunk_ok_next[d] = ~(is_owner_next[d] & zero_next[d] & bypass_room_next) & alloc_any_next
                       & (free_two_next | is_owner_next[d]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_chunk  <= '0;
      prev_wait  <= '0;
      ready_q    <= '0;
      bypass_q   <= '0;
      write_q    <= '0;
      buf_zero   <= '1;
      buf_one    <= '0;
      wr_last    <= '0;
      avail_any  <= '0;
      rel_last   <= '0;
      chunk_ok   <= '1;
      keep_write <= '0;
      keep_still <= '0;
      need_write <= '1;
      need_still <= '1;
      zero_still <= '1;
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
      write_q   <= grant_write;
      if (grant_bank[0] != '0) begin
        last_write[0] <= grant_bank[0];
      end
      if (grant_bank[1] != '0) begin
        last_write[1] <= grant_bank[1];
      end

      for (int d = 0; d < N; d++) begin
        cnt_buf[d]    <= cnt_buf_next[d];
        buf_zero[d]   <= zero_next[d];
        buf_one[d]    <= buf_one_next[d];
        cnt_avail[d]  <= cnt_avail_next[d];
        avail_any[d]  <= avail_any_next[d];
        wr_off[d]     <= wr_off_next[d];
        wr_last[d]    <= wr_last_next[d];
        rel_last[d]   <= rel_last_next[d];
        chunk_ok[d]   <= chunk_ok_next[d];
        keep_write[d] <= has_chunk_next[d] & ~wr_off_next[d][6] & ~wr_last_next[d];
        keep_still[d] <= has_chunk_next[d] & ~wr_off_next[d][6] & ~rel_last_next[d];
        need_write[d] <= (~has_chunk_next[d] | wr_off_next[d][6] | wr_last_next[d]) & chunk_ok_next[d];
        need_still[d] <= ~rel_last_next[d] & (~has_chunk_next[d] | wr_off_next[d][6]) & chunk_ok_next[d];
        zero_still[d] <= zero_next[d] | rel_last_next[d];

        // write side
        if (alloc_now[d]) begin
          tail_c[d] <= alloc_chunk;
          if (!has_chunk[d]) begin
            has_chunk[d] <= 1'b1;
            rd_c[d]      <= alloc_chunk;
            rd_off[d]    <= '0;
            rel_c[d]     <= alloc_chunk;
            rel_off[d]   <= '0;
          end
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
          rd_c[d]   <= rel_pos[9:6];
          rd_off[d] <= {1'b0, rel_pos[5:0]} + 7'd1;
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
    end else begin
      w_valid <= '0;
      for (int d = 0; d < N; d++) begin
        if (xfer_write[d]) begin
          w_valid[tail_c[d][3]] <= 1'b1;
        end
      end
    end
  end

  // write address, one gate a bank
  for (genvar b = 0; b < 2; b++) begin : g_write_addr
    logic       w_addr_load;
    logic [8:0] w_addr_next;
    logic       w_addr_clk;

    always_comb begin
      w_addr_load = 1'b0;
      w_addr_next = w_addr[b];
      for (int d = 0; d < N; d++) begin
        if (xfer_write[d] & (tail_c[d][3] == 1'(b))) begin
          w_addr_load = 1'b1;
          w_addr_next = {tail_c[d][2:0], wr_off[d][5:0]};
        end
      end
    end

    t2p_clock_gate u_w_addr_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (w_addr_load),
      .test_en (1'b0),
      .gclk    (w_addr_clk)
    );

    always_ff @(posedge w_addr_clk or negedge rst_n) begin
      if (!rst_n) begin
        w_addr[b] <= '0;
      end else begin
        w_addr[b] <= w_addr_next;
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
  // read address, one gate a bank
  for (genvar b = 0; b < 2; b++) begin : g_read_addr
    logic       rd_addr_a_load;
    logic [8:0] rd_addr_a_next;
    logic       rd_addr_a_clk;

    assign rd_addr_a_load = (can_issue & (rd_pos[9] == 1'(b))) | (can_ahead & (ahead_pos[9] == 1'(b)));
    assign rd_addr_a_next = (can_issue & (rd_pos[9] == 1'(b))) ? rd_pos[8:0] : ahead_pos[8:0];

    t2p_clock_gate u_rd_addr_a_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (rd_addr_a_load),
      .test_en (1'b0),
      .gclk    (rd_addr_a_clk)
    );

    always_ff @(posedge rd_addr_a_clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_addr_a[b] <= '0;
      end else begin
        rd_addr_a[b] <= rd_addr_a_next;
      end
    end
  end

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

  // Each FIFO's entries and the reads in flight to it, counted at the issue
  // so that the room test is a register. A flush clears the main FIFO and
  // kills its reads, and no read issues in that cycle.
  logic [2:0] rf_count_next [2];
  logic [2:0] reserve_next  [2];
  logic [1:0] rf_issue;
  logic       main_sel_next;

  always_comb begin
    rf_issue = '0;
    rf_issue[main_sel]  = can_issue;
    rf_issue[~main_sel] = can_ahead;
    for (int f = 0; f < 2; f++) begin
      if (flush & (main_sel == 1'(f))) begin
        rf_count_next[f] = '0;
        reserve_next[f]  = '0;
      end else begin
        rf_count_next[f] = rf_count[f] + 3'(rf_push[f]) - 3'(rf_pop[f]);
        reserve_next[f]  = reserve[f] + 3'(rf_issue[f]) - 3'(rf_pop[f]);
      end
    end
    main_sel_next = main_sel ^ flush;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_a <= '0;
      rd_fifo_a  <= '0;
      rd_valid_b <= '0;
      rd_fifo_b  <= '0;
      cap_valid  <= '0;
      cap_fifo   <= '0;
      main_sel   <= 1'b0;
      rf_rp      <= '{default: '0};
      rf_wp      <= '{default: '0};
      rf_count   <= '{default: '0};
      reserve    <= '{default: '0};
    end else begin
      for (int b = 0; b < 2; b++) begin
        rd_valid_a[b] <= 1'b0;
        if (can_issue & (rd_pos[9] == 1'(b))) begin
          rd_valid_a[b] <= 1'b1;
          rd_fifo_a[b]  <= main_sel;
        end else if (can_ahead & (ahead_pos[9] == 1'(b))) begin
          rd_valid_a[b] <= 1'b1;
          rd_fifo_a[b]  <= ~main_sel;
        end
        rd_valid_b[b] <= rd_valid_a[b] & ~(flush & (rd_fifo_a[b] == main_sel));
        rd_fifo_b[b]  <= rd_fifo_a[b];
        cap_valid[b]  <= rd_valid_b[b] & ~(flush & (rd_fifo_b[b] == main_sel));
        cap_fifo[b]   <= rd_fifo_b[b];
      end

      for (int f = 0; f < 2; f++) begin
        rf_count[f] <= rf_count_next[f];
        reserve[f]  <= reserve_next[f];
        if (flush & (main_sel == 1'(f))) begin
          rf_rp[f] <= '0;
          rf_wp[f] <= '0;
        end else begin
          if (rf_push[f]) begin
            rf_wp[f] <= (rf_wp[f] == 3'(RF_DEPTH - 1)) ? 3'd0 : rf_wp[f] + 3'd1;
          end
          if (rf_pop[f]) begin
            rf_rp[f] <= (rf_rp[f] == 3'(RF_DEPTH - 1)) ? 3'd0 : rf_rp[f] + 3'd1;
          end
        end
      end
      main_sel <= main_sel_next;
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
  logic [2:0] rb_count_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bp_wr          <= '0;
      bp_rel         <= '0;
      bp_q           <= '0;
      bprec_ready    <= 1'b1;
      own_valid      <= 1'b0;
      own_dec        <= '0;
      own_layers     <= '0;
      is_owner       <= '0;
      owner_stay     <= '0;
      owner_after    <= N'(1);
      first_held     <= 1'b0;
      first_dec_q    <= '0;
      first_layers_q <= '0;
      after_held     <= 1'b1;
      after_dec_q    <= '0;
      after_hot      <= N'(1);
      after_layers_q <= '0;
      after_same     <= 1'b1;
      push_rob       <= 1'b0;
      bypass_room    <= 1'b1;
      cur_layer      <= '0;
      last_layer_q   <= 1'b0;
      at_prec_start  <= 1'b1;
      merge_rec      <= 1'b0;
    end else begin
      bp_wr          <= bp_wr_next;
      bp_q           <= bp_q_next;
      bprec_ready    <= bprec_ready_next;
      bp_rel         <= bp_rel_next;
      own_valid      <= own_valid_next;
      own_dec        <= own_dec_next;
      own_layers     <= own_layers_next;
      is_owner       <= is_owner_next;
      owner_stay     <= push_prec_end ? stay_case[1] : stay_case[0];
      owner_after    <= push_prec_end ? after_case[1] : after_case[0];
      first_held     <= first_held_next;
      first_dec_q    <= first_next.decoder;
      first_layers_q <= first_next.layers;
      after_held     <= after_held_next;
      after_dec_q    <= after_next.decoder;
      after_hot      <= push_prec_end ? entry_hot[2] : entry_hot[1];
      after_layers_q <= after_next.layers;
      after_same     <= push_prec_end ? same_case[1] : same_case[0];
      push_rob       <= push_rob_next;
      bypass_room    <= bypass_room_next;
      merge_rec      <= push;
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

  assign rb_pop        = mq_valid & mq_ready;
  assign rb_count_next = rb_count + 3'(push) - 3'(rb_pop);

  // Release and room tests of the next cycle. The queue's ready and the
  // flush arrive late, so each only selects between tests of early values.
  logic [3:0] rb_sum;
  logic       rb_room_next;
  logic       rob_any_next;

  assign rb_sum           = 4'(rb_count) + 4'(push);
  assign rb_room_next     = rb_pop ? (rb_sum < 4'(RB_DEPTH + 1)) : (rb_sum < 4'(RB_DEPTH));
  assign bypass_room_next = rb_pop ? (rb_sum <= 4'(RB_DEPTH - 1)) : (rb_sum <= 4'(RB_DEPTH - 2));
  assign rob_any_next     = flush ? ((rf_count[~main_sel] != '0) | rf_push[~main_sel])
                                  : ((rf_count[main_sel] + 3'(rf_push[main_sel]) - 3'(rf_pop[main_sel])) != '0);
  assign push_rob_next    = own_valid_next & rob_any_next & rb_room_next;
  assign bprec_ready_next = mq_prec_pop
                          | (bp_push ? ((bp_wr + 5'd1 - bp_q) != 5'(BP_DEPTH)) : ((bp_wr - bp_q) != 5'(BP_DEPTH)));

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
      rb_count <= rb_count_next;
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
  // Without an owner, a precinct in the FIFO owns in the next cycle. A
  // precinct handed over while the FIFO holds nothing at or after the release
  // pointer owns two cycles later.
  a_owner_queued : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (!own_valid & (bp_rel != bp_wr)) |=> own_valid);

  logic handed_alone;

  assign handed_alone = bp_push & ((~own_valid & (bp_rel == bp_wr)) | (push_prec_end & ~after_held));

  a_owner_handed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    handed_alone |=> (own_valid == 1'b0));

  a_owner_later : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(handed_alone, 2) |-> (own_valid & (own_dec == $past(bprec.decoder, 2))));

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

  // registers that hold a test of other registers, loaded a cycle ahead
  logic [N-1:0] owner_decoded;
  logic [N-1:0] first_decoded;
  logic [N-1:0] after_decoded;
  logic [N-1:0] zero_counts;
  logic [N-1:0] one_counts;
  logic [N-1:0] last_entries;
  logic [N-1:0] avail_counts;
  logic [N-1:0] last_room;

  always_comb begin
    for (int d = 0; d < N; d++) begin
      owner_decoded[d] = own_valid & (own_dec == 4'(d));
      first_decoded[d] = bp_mem[bp_rel[3:0]].decoder == 4'(d);
      after_decoded[d] = bp_mem[4'(bp_rel[3:0] + 4'd1)].decoder == 4'(d);
      zero_counts[d]   = cnt_buf[d] == '0;
      one_counts[d]    = cnt_buf[d] == CNT_BITS'(1);
      last_entries[d]  = wr_off[d][5:0] == 6'd63;
      avail_counts[d]  = cnt_avail[d] != '0;
      last_room[d]     = wr_off[d][6];
    end
  end

  a_owner_mask : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    is_owner == owner_decoded);

  a_first_entry : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (first_held == (bp_rel != bp_wr))
    & (first_dec_q == bp_mem[bp_rel[3:0]].decoder)
    & (first_layers_q == bp_mem[bp_rel[3:0]].layers));

  a_after_entry : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (after_held == ((bp_rel + 5'd1) != bp_wr))
    & (after_dec_q == bp_mem[4'(bp_rel[3:0] + 4'd1)].decoder)
    & (after_layers_q == bp_mem[4'(bp_rel[3:0] + 4'd1)].layers)
    & (after_hot == after_decoded)
    & (after_same == (after_dec_q == own_dec)));

  a_owner_cases : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (owner_after == (after_decoded & {N{after_held}}))
    & (owner_stay == (own_valid ? owner_decoded : (first_decoded & {N{first_held}}))));

  logic [N-1:0] chunk_free_ok;

  always_comb begin
    for (int d = 0; d < N; d++) begin
      chunk_free_ok[d] = ~(is_owner[d] & buf_zero[d] & bypass_room) & alloc_any & (free_two | is_owner[d]);
    end
  end

  a_decoder_terms : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (rel_last == (push_from & buf_one)) & (chunk_ok == chunk_free_ok)
    & (keep_write == (has_chunk & ~last_room & ~wr_last))
    & (keep_still == (has_chunk & ~last_room & ~rel_last))
    & (need_write == ((~has_chunk | last_room | wr_last) & chunk_ok))
    & (need_still == (~rel_last & (~has_chunk | last_room) & chunk_ok))
    & (zero_still == (buf_zero | rel_last)));

  a_count_flags : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (buf_zero == zero_counts) & (buf_one == one_counts) & (wr_last == last_entries)
    & (avail_any == avail_counts));

  a_pool_flags : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (alloc_any == (chunk_free != '0)) & (free_two == (free_count >= 5'd2)));

  a_release_flags : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (push_rob == (own_valid & (rf_count[main_sel] != '0) & (rb_count < 3'(RB_DEPTH))))
    & (bypass_room == (rb_count <= 3'(RB_DEPTH - 2)))
    & (bprec_ready == ((bp_wr - bp_q) != 5'(BP_DEPTH))));

  a_write_grant : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (write_q == (ready_q & ~bypass_q)) & ((bypass_q & ~is_owner) == '0));

  a_reserve : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (reserve[0] == rf_count[0] + inflight[0]) & (reserve[1] == rf_count[1] + inflight[1]));

  a_grant_cand : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ((grant_write & ~(write_cand | idle_cand)) == '0));

endmodule
