// -----------------------------------------------------------------------------
// t2p_back_end_tb.sv : merge, queue and drain at one record a cycle
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module t2p_back_end_tb;

  import t2p_pkg::*;

  // ===========================================================================
  // Bench constants
  // ===========================================================================
  localparam int  N            = 4;
  localparam real PERIOD_NS    = 7.8125;
  localparam int  HANG_CYCLES  = 20000;
  localparam int  PHASE_CYCLES = 200000;
  localparam int  CHUNKS       = 16;

  // ===========================================================================
  // Clock, reset and stamp
  // ===========================================================================
  logic       clk = 0;
  logic       rst_n;
  logic [3:0] stamp;
  longint     cycle;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 4'd1;
    end
  end

  // ===========================================================================
  // Nets between the units
  // ===========================================================================
  logic [N-1:0]    rec_valid;
  record_t [N-1:0] rec_data;
  logic [N-1:0]    rec_ready;
  logic            bprec_valid;
  bprec_t          bprec;
  logic            bprec_ready;
  logic            lat_quiet;
  logic            merge_rec;

  logic            mq_valid;
  logic            mq_ready;
  record_t         mq_record;
  logic [5:0]      mq_layer;
  logic            mq_last_layer;
  logic            mq_prec_start;
  logic            mq_prec_end;
  logic [3:0]      mq_stamp;
  logic            mq_fresh;
  bprec_t          mq_prec;
  logic            mq_prec_pop;

  logic            dq_valid;
  logic            dq_ready;
  descriptor_t     dq_desc;
  logic [3:0]      dq_stamp;
  logic            dq_fresh;
  logic            rq_valid;
  bprec_t          rq_prec;
  logic [23:0]     rq_mask;
  logic [1:0]      rq_slot;
  logic            rq_pop;
  logic [1:0]      zq_slot;
  logic [4:0]      zq_pair;
  logic [9:0]      zq_zero_bp;
  logic            tq_valid;
  logic [8:0]      tq_addr;
  logic            tq_grant;
  logic [31:0]     tq_rdata;
  logic            sq_valid;
  logic [1:0]      sq_bank;
  logic [8:0]      sq_row;
  logic            sq_grant;
  logic [3:0][63:0] sq_rdata;
  logic            fq_valid;
  logic [9:0]      fq_group;
  logic            drain_frame_busy;
  logic            drain_quiet;

  logic            fb_valid;
  logic            fb_parity;
  logic [31:0]     fb_base;
  logic            desc_valid;
  logic            desc_ready;
  logic [95:0]     desc_data;
  logic            frame_done_valid;
  logic            frame_done_parity;
  logic            lat_rd_valid;
  logic [3:0]      lat_rd_cycles;

  // ===========================================================================
  // Units under test, wired as in the top level
  // ===========================================================================
  t2p_merge #(
    .NUM_DECODERS (N)
  ) u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .bprec_valid   (bprec_valid),
    .bprec         (bprec),
    .bprec_ready   (bprec_ready),
    .stamp         (stamp),
    .lat_quiet     (lat_quiet),
    .merge_rec     (merge_rec),
    .mq_valid      (mq_valid),
    .mq_ready      (mq_ready),
    .mq_record     (mq_record),
    .mq_layer      (mq_layer),
    .mq_last_layer (mq_last_layer),
    .mq_prec_start (mq_prec_start),
    .mq_prec_end   (mq_prec_end),
    .mq_stamp      (mq_stamp),
    .mq_fresh      (mq_fresh),
    .mq_prec       (mq_prec),
    .mq_prec_pop   (mq_prec_pop)
  );

  t2p_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .mq_valid         (mq_valid),
    .mq_ready         (mq_ready),
    .mq_record        (mq_record),
    .mq_layer         (mq_layer),
    .mq_last_layer    (mq_last_layer),
    .mq_prec_start    (mq_prec_start),
    .mq_prec_end      (mq_prec_end),
    .mq_stamp         (mq_stamp),
    .mq_fresh         (mq_fresh),
    .mq_prec          (mq_prec),
    .mq_prec_pop      (mq_prec_pop),
    .dq_valid         (dq_valid),
    .dq_ready         (dq_ready),
    .dq_desc          (dq_desc),
    .dq_stamp         (dq_stamp),
    .dq_fresh         (dq_fresh),
    .rq_valid         (rq_valid),
    .rq_prec          (rq_prec),
    .rq_mask          (rq_mask),
    .rq_slot          (rq_slot),
    .rq_pop           (rq_pop),
    .zq_slot          (zq_slot),
    .zq_pair          (zq_pair),
    .zq_zero_bp       (zq_zero_bp),
    .tq_valid         (tq_valid),
    .tq_addr          (tq_addr),
    .tq_grant         (tq_grant),
    .tq_rdata         (tq_rdata),
    .sq_valid         (sq_valid),
    .sq_bank          (sq_bank),
    .sq_row           (sq_row),
    .sq_grant         (sq_grant),
    .sq_rdata         (sq_rdata),
    .fq_valid         (fq_valid),
    .fq_group         (fq_group),
    .drain_frame_busy (drain_frame_busy),
    .drain_quiet      (drain_quiet),
    .lat_quiet        (lat_quiet)
  );

  t2p_drain u_drain (
    .clk               (clk),
    .rst_n             (rst_n),
    .dq_valid          (dq_valid),
    .dq_ready          (dq_ready),
    .dq_desc           (dq_desc),
    .dq_stamp          (dq_stamp),
    .dq_fresh          (dq_fresh),
    .rq_valid          (rq_valid),
    .rq_prec           (rq_prec),
    .rq_mask           (rq_mask),
    .rq_slot           (rq_slot),
    .rq_pop            (rq_pop),
    .zq_slot           (zq_slot),
    .zq_pair           (zq_pair),
    .zq_zero_bp        (zq_zero_bp),
    .tq_valid          (tq_valid),
    .tq_addr           (tq_addr),
    .tq_grant          (tq_grant),
    .tq_rdata          (tq_rdata),
    .sq_valid          (sq_valid),
    .sq_bank           (sq_bank),
    .sq_row            (sq_row),
    .sq_grant          (sq_grant),
    .sq_rdata          (sq_rdata),
    .fq_valid          (fq_valid),
    .fq_group          (fq_group),
    .drain_frame_busy  (drain_frame_busy),
    .drain_quiet       (drain_quiet),
    .fb_valid          (fb_valid),
    .fb_parity         (fb_parity),
    .fb_base           (fb_base),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .frame_done_valid  (frame_done_valid),
    .frame_done_parity (frame_done_parity),
    .stamp             (stamp),
    .lat_rd_valid      (lat_rd_valid),
    .lat_rd_cycles     (lat_rd_cycles)
  );

  // ===========================================================================
  // Bookkeeping
  // ===========================================================================
  int     errors;
  real    min_rate;
  int     throttle;
  int     seed;
  int     misses;
  int     rounds;
  int     round;
  real    lowest [string];

  // One record arrives a cycle, and the drain sends at most one descriptor in
  // each cycle with desc_ready high, a share p of cycles. A phase of R records,
  // E of them end-only, is held to min(1, p + (H + E) / R), where H is what the
  // back end holds ahead of the drain (over 1,000 records), so every phase here
  // is held to 1.000. The pool phase is the exception, because its window opens
  // with every buffer full, so a record enters only as another leaves and the
  // rate shows how the back end recovers, not the merge. Its floor of 0 means no
  // rate judgement. A phase without a row is held to +min_rate.
  real phase_floor [string] = '{
    "one layer, in order"                    : 1.000,
    "five layers, in order"                  : 1.000,
    "one layer, out of order"                : 1.000,
    "five layers, out of order"              : 1.000,
    "five layers, desc_ready 90 %"           : 1.000,
    "five layers, after a stall"             : 1.000,
    "one layer, pairs of one, after a stall" : 1.000,
    "five layers, chunk pool full"           : 0.000,
    "five layers, last entry alone"          : 0.000,
    "two layers, handed over one at a time"  : 0.000
  };

  // A phase that misses its floor can be listed here with the lowest rate it
  // reached, in the form of the table above. It must then stay at or above
  // that rate and below its floor, so that the list stays true.
  real known_miss [string];

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $error("[unit] %s", text);
  endfunction

  // ===========================================================================
  // Phase plan: precincts, records in arrival order, expected descriptors
  // ===========================================================================
  bprec_t      plan_prec [$];
  record_t     plan_record [$];
  int          plan_owner [$];
  bit          plan_measured [$];
  int          plan_layer [$];
  bit          plan_start [$];
  bit          plan_end [$];
  bit          measure_next;
  int          prec_first [$];
  int          prec_count [$];
  int          next_record [$];
  descriptor_t expect_desc [int][$];
  int          expect_total;
  logic [23:0] next_offset;
  logic [31:0] frame_base;
  bit          frame_parity;
  logic [32:0] frame_bases [$];

  // Handover phase: each precinct is handed over when the merge has up to
  // HANDOVER_LEAD records of the precinct before it left to release, and half
  // of the precincts go to the decoder of the precinct before
  localparam int HANDOVER_LEAD    = 3;
  localparam int SAME_DECODER_PCT = 50;

  bit          one_at_a_time;
  int          forced_decoder = -1;
  int          handover_lead [$];
  int          handed;
  longint      pushed;
  longint      ends_alone;
  longint      handed_empty;
  longint      same_handover;
  longint      same_reread;
  int          released;

  function automatic int cb_key(input logic [1:0] comp, input logic [2:0] res, input logic [1:0] band,
                                input logic [6:0] cb_x, input logic [6:0] cb_y);
    return int'({comp, res, band, cb_x, cb_y});
  endfunction

  // One precinct: each code-block of its bands is first included in a random
  // layer and then in each later layer with the given chance. With pairs_of_one
  // only the even code-block of each pair is ever included.
  task automatic plan_precinct(input int number, input int layers, input int include_pct,
                               input int more_pct, input bit pairs_of_one, input bit last);
    bprec_t      prec;
    record_t     record;
    descriptor_t want;
    int          slots;
    int          first_layer [48];
    bit          included [48][42];
    int          zero_bp [48];
    int          segments [48];
    int          seen [48];
    int          in_packet;
    int          key;

    prec         = '0;
    prec.decoder = 4'((number * 3 + number / 4) % N);
    prec.comp    = 2'(number % 3);
    prec.res     = 3'((number / 3 + 1) % 7);
    prec.px      = 4'((number / 21) % 16);
    prec.py      = 4'(number / 336);
    prec.layers  = 6'(layers);
    for (int s = 0; s < 3; s++) prec.mb[s] = 5'($urandom_range(31, 1));
    prec.last    = last;
    prec.parity  = frame_parity;
    if (forced_decoder >= 0) prec.decoder = 4'(forced_decoder);
    slots        = prec.res == 0 ? 1 : 3;

    for (int cb = 0; cb < 48; cb++) begin
      first_layer[cb] = -1;
      segments[cb]    = 0;
      seen[cb]        = 0;
      zero_bp[cb]     = $urandom_range(31, 0);
      for (int l = 0; l < layers; l++) included[cb][l] = 0;
      if (cb / 16 >= slots || (pairs_of_one && cb % 2 == 1)) continue;
      if ($urandom_range(99, 0) >= include_pct) continue;
      first_layer[cb] = $urandom_range(layers - 1, 0);
      included[cb][first_layer[cb]] = 1;
      segments[cb] = 1;
      for (int l = first_layer[cb] + 1; l < layers; l++) begin
        included[cb][l] = $urandom_range(99, 0) < more_pct;
        segments[cb] += int'(included[cb][l]);
      end
    end

    prec_first.push_back(plan_record.size());
    for (int l = 0; l < layers; l++) begin
      in_packet = 0;
      for (int cb = 0; cb < 48; cb++) begin
        if (!included[cb][l]) continue;
        record            = '0;
        record.layer_tag  = 2'(l);
        record.first      = l == first_layer[cb];
        record.cb_x       = 2'(cb % 4);
        record.cb_y       = 2'((cb / 4) % 4);
        record.band       = prec.res == 0 ? 2'd0 : 2'(cb / 16 + 1);
        record.zero_bp    = record.first ? 5'(zero_bp[cb]) : 5'd0;
        record.passes     = 8'($urandom_range(164, 1));
        record.seg_length = 16'($urandom_range(4000, 0));
        record.seg_offset = next_offset;
        next_offset       = next_offset + 24'(record.seg_length) + 24'd1;
        plan_record.push_back(record);
        plan_owner.push_back(int'(prec.decoder));
        plan_measured.push_back(measure_next);
        plan_layer.push_back(l);
        plan_start.push_back(plan_record.size() == prec_first[$] + 1);
        plan_end.push_back(1'b0);
        in_packet++;

        want            = '0;
        want.frame      = frame_parity;
        want.first      = seen[cb] == 0;
        want.last       = seen[cb] == segments[cb] - 1;
        want.layer      = 6'(l);
        want.cb_x       = {prec.px, record.cb_x};
        want.cb_y       = {prec.py, record.cb_y};
        want.component  = prec.comp;
        want.resolution = prec.res;
        want.band       = record.band;
        want.mb         = prec.mb[cb / 16];
        want.zero_bp    = 5'(zero_bp[cb]);
        want.passes     = record.passes;
        want.seg_length = record.seg_length;
        want.seg_addr   = frame_base + 32'(record.seg_offset);
        key             = cb_key(want.component, want.resolution, want.band, want.cb_x, want.cb_y);
        expect_desc[key].push_back(want);
        expect_total++;
        seen[cb]++;
      end

      // the last record of a packet carries the end flag, an empty packet
      // gives one end-only record
      if (in_packet == 0) begin
        record           = '0;
        record.layer_tag = 2'(l);
        record.empty     = 1'b1;
        record.last      = 1'b1;
        plan_record.push_back(record);
        plan_owner.push_back(int'(prec.decoder));
        plan_measured.push_back(measure_next);
        plan_layer.push_back(l);
        plan_start.push_back(plan_record.size() == prec_first[$] + 1);
        plan_end.push_back(1'b0);
      end else begin
        plan_record[$].last = 1'b1;
      end
    end
    plan_end[$] = 1'b1;
    prec_count.push_back(plan_record.size() - prec_first[$]);
    plan_prec.push_back(prec);
  endtask

  // A frame of precincts, each in a new position, with its own parity and base
  task automatic plan_frame(input int precincts, input int layers, input int include_pct, input int more_pct,
                            input bit pairs_of_one, input bit measured);
    frame_parity = !frame_parity;
    frame_base   = $urandom() & 32'hFFFF_FFF8;
    next_offset  = 24'($urandom_range(1000, 0));
    frame_bases.push_back({frame_parity, frame_base});
    measure_next = measured;
    for (int p = 0; p < precincts; p++) begin
      if (one_at_a_time) begin
        if (forced_decoder < 0 || $urandom_range(99, 0) >= SAME_DECODER_PCT)
          forced_decoder = $urandom_range(N - 1, 0);
        handover_lead.push_back($urandom_range(HANDOVER_LEAD, 0));
      end
      plan_precinct(plan_prec.size(), layers, include_pct, more_pct, pairs_of_one, p == precincts - 1);
    end
    forced_decoder = -1;
  endtask

  task automatic clear_plan();
    expect_total = 0;
    expect_desc.delete();
    plan_record.delete();
    plan_owner.delete();
    plan_measured.delete();
    plan_layer.delete();
    plan_start.delete();
    plan_end.delete();
    handover_lead.delete();
    plan_prec.delete();
    prec_first.delete();
    prec_count.delete();
    next_record.delete();
    frame_bases.delete();
  endtask

  // ===========================================================================
  // Record source: one record arrives a cycle, at its decoder's output
  // ===========================================================================
  record_t source [N][$];
  bit      source_measured [N][$];
  longint  source_arrival [N][$];
  longint  longest_wait;
  bprec_t  prec_queue [$];
  int      window;
  int      arrived;
  int      arrival_left;
  int      gap_left;

  longint  accepted;
  longint  accepted_total;
  longint  first_accept;
  longint  last_accept;
  longint  window_start;
  longint  window_stop;
  bit      stop_at_frame_end;
  longint  window_accepted;
  longint  window_first;
  longint  window_last;
  string   phase_name;

  // Next arrival: the next record of one of the first 'window' precincts that
  // still have records to send, so a window of 1 is codestream order. A
  // precinct waits while an earlier one of its decoder has records left,
  // because a decoder sends its precincts in order.
  function automatic int pick_precinct();
    int open [$];
    bit busy [N];
    int seen;
    seen = 0;
    for (int p = 0; p < prec_first.size() && seen < window; p++) begin
      if (next_record[p] >= prec_count[p]) continue;
      seen++;
      if (!busy[plan_prec[p].decoder]) open.push_back(p);
      busy[plan_prec[p].decoder] = 1;
    end
    if (open.size() == 0) return -1;
    return open[$urandom_range(open.size() - 1, 0)];
  endfunction

  // With hold_last set, a decoder whose tail chunk is full and whose next
  // record is not yet presented gets that record only in the cycle in which a
  // single record is left in its list. An owner then releases its last record
  // in the cycle its next one asks for a chunk, which is the case that the
  // pool's empty-list guard is for. A presented record is never withdrawn.
  bit      hold_last;
  longint  guard_cases;

  // Pool phase: records taken and released from the first record taken after
  // the stall up to the last cycle that ends with no free chunk
  localparam int POOL_SLACK = 2 * 64 * N;

  bit      pool_window;
  longint  pool_first;
  longint  pool_taken;
  longint  pool_released;
  longint  full_last;
  longint  full_taken;
  longint  full_released;

  function automatic bit arrives_late(input int d);
    if (!hold_last || (rec_valid[d] && !rec_ready[d])) return 1'b0;
    if (!u_merge.has_chunk[d] || !u_merge.wr_off[d][6]) return 1'b0;
    return u_merge.cnt_buf[d] - 11'(u_merge.push_from[d]) >= 11'd2;
  endfunction

  always @(posedge clk) begin
    int p;
    int index;
    if (rst_n) begin
      for (int d = 0; d < N; d++) begin
        if (rec_valid[d] && rec_ready[d]) begin
          void'(source[d].pop_front());
          if (cycle - source_arrival[d][0] > longest_wait) longest_wait = cycle - source_arrival[d][0];
          void'(source_arrival[d].pop_front());
          accepted++;
          accepted_total++;
          if (first_accept < 0) first_accept = cycle;
          last_accept = cycle;
          if (source_measured[d].pop_front() && window_start >= 0 && cycle >= window_start
              && (window_stop < 0 || cycle <= window_stop)) begin
            window_accepted++;
            if (window_first < 0) window_first = cycle;
            window_last = cycle;
          end
        end
      end
      if (bprec_valid && bprec_ready) void'(prec_queue.pop_front());

      if (arrival_left > 0) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          p = pick_precinct();
          if (p >= 0) begin
            index = prec_first[p] + next_record[p];
            source[plan_owner[index]].push_back(plan_record[index]);
            source_measured[plan_owner[index]].push_back(plan_measured[index]);
            source_arrival[plan_owner[index]].push_back(cycle + 1);
            next_record[p]++;
            arrival_left--;
          end
          gap_left = throttle - 1;
        end
      end
      if (one_at_a_time) begin
        pushed += longint'(u_merge.push);
        if (handed < plan_prec.size()
            && pushed + handover_lead[handed] >= prec_first[handed - 1] + prec_count[handed - 1]) begin
          prec_queue.push_back(plan_prec[handed]);
          handed++;
        end
      end
    end
    for (int d = 0; d < N; d++) begin
      rec_valid[d] <= rst_n && source[d].size() != 0 && !arrives_late(d);
      rec_data[d]  <= source[d].size() != 0 ? source[d][0] : '0;
    end
    bprec_valid <= rst_n && prec_queue.size() != 0;
    bprec       <= prec_queue.size() != 0 ? prec_queue[0] : '0;
  end

  // Back-end traffic: straight and queued records, table words swept and read
  longint straight;
  longint queued;
  longint sweep_words;
  longint table_reads;

  always @(posedge clk) begin
    if (u_queue.h_adv && u_queue.h_direct) straight++;
    if (u_queue.h_adv && u_queue.h_append) queued++;
    if (u_queue.sweep_step) sweep_words++;
    if (tq_grant) table_reads++;
  end

  // ===========================================================================
  // Descriptor sink and checker
  // ===========================================================================
  int     ready_pct;
  longint stall_from;
  longint stall_to;
  int     received;
  int     open_key;
  int     frames_done;
  logic   done_parity;
  bit     prev_valid;
  bit     prev_ready;
  logic [95:0] prev_data;

  function automatic string show(input descriptor_t d);
    return $sformatf("c%0d r%0d b%0d cb(%0d,%0d) L%0d addr %h len %0d passes %0d zbp %0d mb %0d f%0d l%0d frame %0d",
                     d.component, d.resolution, d.band, d.cb_x, d.cb_y, d.layer, d.seg_addr, d.seg_length,
                     d.passes, d.zero_bp, d.mb, d.first, d.last, d.frame);
  endfunction

  task automatic take(input descriptor_t d);
    descriptor_t want;
    int          key;
    key = cb_key(d.component, d.resolution, d.band, d.cb_x, d.cb_y);
    if (open_key >= 0 && key != open_key) fail($sformatf("code-block interrupted by %s", show(d)));
    if (!expect_desc.exists(key) || expect_desc[key].size() == 0) begin
      fail($sformatf("descriptor not expected: %s", show(d)));
      return;
    end
    want = expect_desc[key].pop_front();
    if (d !== want) fail($sformatf("descriptor differs\n  got  %s\n  want %s", show(d), show(want)));
    open_key = d.last ? -1 : key;
    received++;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (prev_valid && !prev_ready && (!desc_valid || desc_data !== prev_data))
        fail("desc_valid or desc_data changed while waiting for desc_ready");
      if (desc_valid && desc_ready) take(descriptor_t'(desc_data));
      if (frame_done_valid) begin
        frames_done++;
        if (stop_at_frame_end && window_stop < 0) window_stop = cycle;
        if (frames_done > 0 && frame_done_parity === done_parity) fail("two frame ends of one parity in a row");
        done_parity = frame_done_parity;
      end
    end
    prev_valid = desc_valid;
    prev_ready = desc_ready;
    prev_data  = desc_data;
    if (cycle + 1 >= stall_from && cycle + 1 < stall_to) desc_ready <= 1'b0;
    else desc_ready <= $urandom_range(99, 0) < ready_pct;
  end

  // ===========================================================================
  // Phases
  // ===========================================================================
  task automatic reset_block();
    rst_n = 1;
    #(1.3);
    rst_n = 0;
    repeat (4) @(posedge clk);
    #(1.1);
    rst_n = 1;
    repeat (2) @(posedge clk);
  endtask

  // Run the planned frames and keep the lowest rate of each phase. After a
  // Tier-1 stall the rate counts the measured records accepted from the end
  // of the stall, and up to the first frame end where the phase asks for it.
  task automatic run_phase(input string name, input int arrival_window, input longint stall_cycles,
                           input int tier1_pct, input bit to_frame_end);
    longint start;
    longint quiet;
    longint last_progress;
    int     frames_before;
    real    rate;

    foreach (prec_first[p]) next_record.push_back(0);
    phase_name        = name;
    window            = arrival_window;
    gap_left          = 0;
    ready_pct         = tier1_pct;
    stop_at_frame_end = to_frame_end;
    received          = 0;
    open_key          = -1;
    accepted          = 0;
    first_accept      = -1;
    window_accepted   = 0;
    window_first      = -1;
    window_stop       = -1;
    pool_first        = -1;
    pool_taken        = 0;
    pool_released     = 0;
    full_last         = -1;
    straight          = 0;
    queued            = 0;
    sweep_words       = 0;
    table_reads       = 0;
    released          = 0;
    longest_wait      = 0;
    foreach (frame_bases[f]) begin
      @(posedge clk);
      fb_valid             <= 1'b1;
      {fb_parity, fb_base} <= frame_bases[f];
    end
    @(posedge clk);
    fb_valid <= 1'b0;
    if (one_at_a_time) begin
      pushed = 0;
      prec_queue.push_back(plan_prec[0]);
      handed = 1;
    end else begin
      foreach (plan_prec[p]) prec_queue.push_back(plan_prec[p]);
      handed = plan_prec.size();
    end
    start         = cycle;
    stall_from    = stall_cycles > 0 ? start + 20 : -1;
    stall_to      = stall_cycles > 0 ? start + 20 + stall_cycles : -1;
    window_start  = stall_cycles > 0 ? stall_to : start;
    frames_before = frames_done;
    arrival_left  = plan_record.size();

    // until every record is in, every descriptor out and every frame ended
    quiet         = 0;
    last_progress = 0;
    while (received < expect_total || arrival_left > 0 || frames_done < frames_before + frame_bases.size()) begin
      @(posedge clk);
      quiet         = longint'(received) + accepted == last_progress ? quiet + 1 : 0;
      last_progress = longint'(received) + accepted;
      if (quiet > HANG_CYCLES || cycle - start > PHASE_CYCLES) begin
        fail($sformatf("%s: stopped with %0d of %0d records accepted and %0d of %0d descriptors",
                       name, accepted, plan_record.size(), received, expect_total));
        return;
      end
    end
    repeat (20) @(posedge clk);
    // A decoder that took a chunk in the cycle it was granted the bypass keeps
    // it, unwritten, until it next writes.
    if (u_merge.free_count + 5'($countones(u_merge.has_chunk)) != 5'(CHUNKS))
      fail($sformatf("%s: %0d chunks free at the end, decoders holding chunks %b", name, u_merge.free_count,
                     u_merge.has_chunk));
    for (int d = 0; d < N; d++)
      if (u_merge.cnt_buf[d] != 0 || (u_merge.has_chunk[d] && (u_merge.wr_off[d] != 0 || u_merge.rel_c[d] != u_merge.tail_c[d])))
        fail($sformatf("%s: decoder %0d holds %0d records or a written chunk at the end", name, d, u_merge.cnt_buf[d]));
    if (frames_done != frames_before + frame_bases.size())
      fail($sformatf("%s: %0d frame ends for %0d frames", name, frames_done - frames_before, frame_bases.size()));
    foreach (expect_desc[key])
      if (expect_desc[key].size() != 0)
        fail($sformatf("%s: %0d descriptors missing for a code-block", name, expect_desc[key].size()));
    if (released != plan_record.size())
      fail($sformatf("%s: %0d of %0d records released to the queue", name, released, plan_record.size()));

    // figures
    rate = window_first < 0 ? 0.0 : real'(window_accepted) / real'(window_last - window_first + 1);
    $display("[unit] %s: %0d precincts, %0d records (%0d straight, %0d queued), %0d descriptors, %0d table words written and %0d read",
             name, plan_prec.size(), accepted, straight, queued, received, sweep_words, table_reads);
    $display("RATE %s: %.3f records per cycle over %0d records, round %0d", name, rate, window_accepted, round);
    $display("WAIT %s: every record taken within %0d cycles of its arrival, round %0d", name, longest_wait, round);
    if (!lowest.exists(name) || rate < lowest[name]) lowest[name] = rate;
    if (pool_window) judge_pool(name);
    if (one_at_a_time) judge_handover(name);
  endtask

  // Records arrive in consecutive cycles, one decoder at a time. Only a
  // decoder's first record of a precinct can wait: one cycle for a chunk, and
  // one more where the decoder before it takes the cycle's allocation. So
  // every record is taken within HANDOVER_LATE cycles, and the window exceeds
  // the records by at most that.
  localparam int HANDOVER_LATE = 2;

  task automatic judge_handover(input string name);
    real rate;
    real floor;
    if (window_first < 0) begin
      fail($sformatf("%s: no record taken", name));
      return;
    end
    rate  = real'(window_accepted) / real'(window_last - window_first + 1);
    floor = real'(window_accepted) / real'(window_accepted + HANDOVER_LATE);
    $display("HANDOVER %s: %.4f records per cycle, derived floor %.4f, round %0d", name, rate, floor, round);
    if (rate < floor) fail($sformatf("%s: %.4f records per cycle, below its floor of %.4f, round %0d", name, rate, floor, round));
    if (longest_wait > HANDOVER_LATE)
      fail($sformatf("%s: a record waited %0d cycles after it arrived", name, longest_wait));
  endtask

  // With no free chunk, each decoder's list leaves at most its release
  // chunk's released entries and its tail chunk's unwritten entries empty, so
  // at most POOL_SLACK entries of the pool hold no record. Over a window that
  // ends with no free chunk, the merge therefore takes at least the records it
  // released less POOL_SLACK.
  task automatic judge_pool(input string name);
    longint cycles;
    real    rate;
    real    floor;
    if (pool_first != window_first) fail($sformatf("%s: pool window opens at %0d, the phase's at %0d", name, pool_first,
                                                   window_first));
    if (full_last < pool_first) begin
      fail($sformatf("%s: no cycle without a free chunk after the stall", name));
      return;
    end
    cycles = full_last - pool_first + 1;
    rate   = real'(full_taken) / real'(cycles);
    floor  = real'(full_released - POOL_SLACK) / real'(cycles);
    $display("POOL %s: %.3f records per cycle taken and %.3f released over %0d cycles, derived floor %.3f, round %0d",
             name, rate, real'(full_released) / real'(cycles), cycles, floor, round);
    if (rate < floor) fail($sformatf("%s: %.3f records per cycle with the pool full, below its derived floor of %.3f",
                                     name, rate, floor));
  endtask

  // A phase's lowest rate over the rounds is held to its floor unless the
  // phase is a known miss
  task automatic judge();
    real floor;
    foreach (lowest[name]) begin
      floor = phase_floor.exists(name) ? phase_floor[name] : min_rate;
      $display("LOWEST %s: %.3f records per cycle over %0d rounds, floor %.3f", name, lowest[name], rounds, floor);
      if (known_miss.exists(name) && lowest[name] >= floor) begin
        fail($sformatf("%s is listed but accepts %.3f records per cycle, floor %.3f: take it off the list", name,
                       lowest[name], floor));
      end else if (known_miss.exists(name) && lowest[name] < known_miss[name]) begin
        fail($sformatf("%s: %.3f records per cycle, below its listed %.3f", name, lowest[name], known_miss[name]));
      end else if (known_miss.exists(name)) begin
        misses++;
        $display("MISS %s: %.3f records per cycle, below its floor of %.3f (listed at %.3f)", name, lowest[name],
                 floor, known_miss[name]);
      end else if (lowest[name] < floor) begin
        fail($sformatf("%s: %.3f records per cycle, below its floor of %.3f", name, lowest[name], floor));
      end
    end

    // a row for a phase that did not run
    foreach (phase_floor[name])
      if (!lowest.exists(name)) fail($sformatf("floor given for %s, which did not run", name));
    foreach (known_miss[name])
      if (!lowest.exists(name)) fail($sformatf("miss listed for %s, which did not run", name));
  endtask

  // ===========================================================================
  // Run control
  // ===========================================================================
  initial begin
    if (!$value$plusargs("min_rate=%f", min_rate)) min_rate = 1.0;
    if (!$value$plusargs("throttle=%d", throttle)) throttle = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 4;
    void'($urandom(seed));
    $display("[unit] seed %0d, %0d rounds, bound %.3f records per cycle, one record every %0d cycles", seed, rounds,
             min_rate, throttle);
    fb_valid     = 0;
    fb_parity    = 0;
    fb_base      = '0;
    desc_ready   = 0;
    frame_parity = 1;
    stall_from   = -1;
    stall_to     = -1;
    reset_block();

    for (round = 1; round <= rounds; round++) begin
      clear_plan();
      plan_frame(24, 1, 90, 0, 0, 1);
      run_phase("one layer, in order", 1, 0, 100, 0);

      clear_plan();
      plan_frame(6, 5, 80, 70, 0, 1);
      run_phase("five layers, in order", 1, 0, 100, 0);

      clear_plan();
      plan_frame(24, 1, 90, 0, 0, 1);
      run_phase("one layer, out of order", 2, 0, 100, 0);

      clear_plan();
      plan_frame(6, 5, 80, 70, 0, 1);
      run_phase("five layers, out of order", 2, 0, 100, 0);

      clear_plan();
      plan_frame(6, 5, 80, 70, 0, 1);
      run_phase("five layers, desc_ready 90 %", 2, 0, 90, 0);

      clear_plan();
      plan_frame(6, 5, 80, 70, 0, 1);
      run_phase("five layers, after a stall", 2, 300, 100, 0);

      // The stall holds the lists of a five-layer frame, and the next frame's
      // one-layer records are queued while that frame's end waits in the drain.
      clear_plan();
      plan_frame(2, 5, 100, 100, 0, 0);
      plan_frame(40, 1, 100, 0, 1, 1);
      run_phase("one layer, pairs of one, after a stall", 1, 300, 100, 1);
    end

    // Run the pool phase after the rounds, so that the other phases keep the
    // plans they had before it was added. Four decoders send at once through a
    // stall of 2,500 cycles, which leaves the reorder buffer without a free chunk.
    pool_window = 1;
    for (round = 1; round <= rounds; round++) begin
      clear_plan();
      plan_frame(24, 5, 80, 70, 0, 1);
      run_phase("five layers, chunk pool full", 4, 2500, 100, 0);
    end
    pool_window = 0;

    // The pool phase again, with each decoder's next record held back while
    // its tail chunk is full and more than one record is left in its list
    guard_cases = 0;
    hold_last   = 1;
    for (round = 1; round <= rounds; round++) begin
      clear_plan();
      plan_frame(24, 5, 80, 70, 0, 1);
      run_phase("five layers, last entry alone", 4, 2500, 100, 0);
    end
    hold_last = 0;
    $display("[unit] five layers, last entry alone: %0d cycles in which a list that empties has a record asking for a chunk",
             guard_cases);
    if (guard_cases == 0) fail("five layers, last entry alone: the empty-list guard of the chunk pool was not reached");

    // Precincts handed over one at a time, so that an owner's precinct end
    // meets the handover of its decoder's next precinct and owners change
    // with nothing queued behind them
    ends_alone    = 0;
    handed_empty  = 0;
    same_handover = 0;
    same_reread   = 0;
    one_at_a_time = 1;
    for (round = 1; round <= rounds; round++) begin
      clear_plan();
      plan_frame(24, 2, 80, 70, 0, 1);
      run_phase("two layers, handed over one at a time", 1, 0, 100, 0);
    end
    one_at_a_time = 0;
    $display("[unit] two layers, handed over one at a time: %0d precinct ends with nothing queued, %0d precincts handed to an empty FIFO",
             ends_alone, handed_empty);
    $display("[unit] two layers, handed over one at a time: %0d ends met the handover of the same decoder's next precinct, %0d with records to read again",
             same_handover, same_reread);
    if (ends_alone == 0 || handed_empty == 0)
      fail("two layers, handed over one at a time: an owner change with an empty precinct FIFO was not reached");
    if (same_reread == 0)
      fail("two layers, handed over one at a time: a precinct end with the same decoder's next precinct handed over and records to read again was not reached");
    judge();

    $display("[unit] %0d records accepted in all, %0d listed misses", accepted_total, misses);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(real'(PHASE_CYCLES) * 10.0 * PERIOD_NS);
    fail("watchdog");
    $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  // ===========================================================================
  // Chunk pool: every chunk is free or in exactly one decoder's list
  // ===========================================================================
  // Placed after the other processes, so that their random streams and the
  // phases' plans stay as they were.
  always @(posedge clk) begin
    int holder [CHUNKS];
    int chunk;
    bit reached;
    if (rst_n) begin
      foreach (holder[c]) holder[c] = -1;
      for (int d = 0; d < N; d++) begin
        if (!u_merge.has_chunk[d]) continue;
        chunk   = int'(u_merge.rel_c[d]);
        reached = 0;
        for (int k = 0; k < CHUNKS && !reached; k++) begin
          if (holder[chunk] >= 0)
            fail($sformatf("cycle %0d: chunk %0d in the lists of decoders %0d and %0d", cycle, chunk, holder[chunk], d));
          holder[chunk] = d;
          reached       = chunk == int'(u_merge.tail_c[d]);
          chunk         = int'(u_merge.next_chunk[chunk]);
        end
        if (!reached) fail($sformatf("cycle %0d: list of decoder %0d does not reach its tail chunk", cycle, d));
      end
      for (int c = 0; c < CHUNKS; c++) begin
        if (u_merge.chunk_free[c] && holder[c] >= 0)
          fail($sformatf("cycle %0d: free chunk %0d in the list of decoder %0d", cycle, c, holder[c]));
        if (!u_merge.chunk_free[c] && holder[c] < 0)
          fail($sformatf("cycle %0d: chunk %0d neither free nor in a list", cycle, c));
      end
    end
  end

  // cases that reach the pool's empty-list guard
  always @(posedge clk) begin
    if (rst_n)
      for (int d = 0; d < N; d++)
        if (rec_valid[d] && u_merge.empty_now[d] && u_merge.full_after[d] && u_merge.alloc_any) guard_cases++;
  end


  // Sampled between the edges. The window is closed before the cycle's own
  // transfers are added, so that it ends in a state with no free chunk.
  always @(negedge clk) begin
    int occupied;
    if (rst_n && u_merge.chunk_free == '0) begin
      occupied = 0;
      for (int d = 0; d < N; d++) occupied += int'(u_merge.cnt_buf[d]);
      if (CHUNKS * 64 - occupied > POOL_SLACK)
        fail($sformatf("cycle %0d: %0d pool entries hold no record with no chunk free", cycle, CHUNKS * 64 - occupied));
      if (pool_window && pool_first >= 0) begin
        full_last     = cycle - 1;
        full_taken    = pool_taken;
        full_released = pool_released;
      end
    end
    if (rst_n && pool_window && stall_to >= 0 && cycle >= stall_to) begin
      if (pool_first < 0 && (rec_valid & rec_ready) != '0) pool_first = cycle;
      if (pool_first >= 0) begin
        pool_taken    += $countones(rec_valid & rec_ready);
        pool_released += longint'(u_merge.push);
      end
    end
  end

  // ===========================================================================
  // Release order: every record leaves the merge in codestream order
  // ===========================================================================
  always @(posedge clk) begin
    if (rst_n && mq_valid && mq_ready) begin
      if (released >= plan_record.size()) begin
        fail($sformatf("%s: record released beyond the plan's %0d", phase_name, plan_record.size()));
      end else if (mq_record !== plan_record[released] || mq_layer != 6'(plan_layer[released])
                   || mq_prec_start !== plan_start[released] || mq_prec_end !== plan_end[released]) begin
        fail($sformatf("%s: record %0d released out of order (layer %0d, start %b, end %b, want layer %0d, start %b, end %b)",
                       phase_name, released, mq_layer, mq_prec_start, mq_prec_end, plan_layer[released],
                       plan_start[released], plan_end[released]));
      end
      released++;
    end
  end

  // ===========================================================================
  // Owner changes of the handover phase
  // ===========================================================================
  always @(posedge clk) begin
    if (rst_n && one_at_a_time) begin
      if (u_merge.push_prec_end && !u_merge.after_held) begin
        ends_alone++;
        if (u_merge.bp_push && bprec.decoder == u_merge.own_dec) begin
          same_handover++;
          if (u_merge.rewind_any) same_reread++;
        end
      end
      if (u_merge.bp_push && !u_merge.own_valid && u_merge.bp_rel == u_merge.bp_wr) handed_empty++;
    end
  end

endmodule
