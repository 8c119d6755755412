// -----------------------------------------------------------------------------
// t2p_back_end_stalls.sv : cause of every idle merge cycle
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module t2p_back_end_stalls #(
  parameter int N = 4
);

  // ===========================================================================
  // Phases, named by the test and kept in the order they first run
  // ===========================================================================
  localparam int PHASES = 16;

  string phase_names [$];

  function automatic int phase_index(input string name);
    foreach (phase_names[p]) if (phase_names[p] == name) return p;
    if (phase_names.size() == PHASES) $fatal(1, "[stalls] more than %0d phases", PHASES);
    phase_names.push_back(name);
    return phase_names.size() - 1;
  endfunction

  // ===========================================================================
  // Causes, in the order of the table
  // ===========================================================================
  localparam int NONE_OFFERED     = 0;
  localparam int UNMEASURED       = 1;
  localparam int NO_OWNER         = 2;
  localparam int OWN_LATE         = 3;
  localparam int OWN_EMPTY        = 4;
  localparam int OWN_CHUNK_ARB    = 5;
  localparam int OWN_CHUNK_POOL   = 6;
  localparam int OWN_CHUNK_KEPT   = 7;
  localparam int OWN_NO_REQUEST   = 8;
  localparam int OWN_BANK         = 9;
  localparam int OTHER_LATE       = 10;
  localparam int OTHER_CHUNK_ARB  = 11;
  localparam int OTHER_CHUNK_POOL = 12;
  localparam int OTHER_CHUNK_KEPT = 13;
  localparam int OTHER_BANK       = 14;
  localparam int RB_FIRST         = 15;
  localparam int RB_LAST          = 26;
  localparam int UNCLASSIFIED     = 27;
  localparam int CAUSES           = 28;

  localparam string CAUSE_KEY [CAUSES] = '{
    "none_offered", "unmeasured", "no_owner",
    "own_late", "own_empty", "own_chunk_arb", "own_chunk_pool", "own_chunk_kept", "own_no_request", "own_bank",
    "other_late", "other_chunk_arb", "other_chunk_pool", "other_chunk_kept", "other_bank",
    "rb_end_stage", "rb_sweep", "rb_end_sweep", "rb_slot_ready", "rb_slot_store", "rb_slot_table", "rb_slot_drain",
    "rb_groups", "rb_pass", "rb_direct_ready", "rb_direct_list", "rb_direct_end",
    "unclassified"};
  localparam string CAUSE_TEXT [CAUSES] = '{
    "no record offered",
    "only a record outside the measured frame taken",
    "no owner known",
    "owner's record just arrived, no bank slot held",
    "owner's list empties, no chunk in that cycle",
    "owner needs a chunk, the chunk went to another decoder",
    "owner needs a chunk, none free",
    "new owner needs a chunk, the one free chunk kept for an owner",
    "owner at its precinct end with nothing buffered, no chunk asked",
    "owner lost its bank to another writer",
    "owner has no record, other decoder's record just arrived",
    "owner has no record, other decoder's chunk went elsewhere",
    "owner has no record, no free chunk for other decoder",
    "owner has no record, the one free chunk kept for the owner",
    "owner has no record, other decoder lost its bank",
    "queue: precinct end in head/tail stage",
    "queue: sweep of the closing precinct",
    "queue: precinct end waits for previous sweep",
    "queue: release slots full, desc_ready low",
    "queue: release slots full, store bank conflict",
    "queue: release slots full, table port conflict",
    "queue: release slots full, drain walking",
    "queue: allocator short of groups",
    "queue: next-precinct record in stage",
    "queue: straight record, drain output full",
    "queue: straight record, drain sending a list",
    "queue: straight record, drain at frame end",
    "unclassified"};

  // queue refusal reasons, offsets from RB_FIRST
  localparam int Q_END_STAGE     = 0;
  localparam int Q_SWEEP         = 1;
  localparam int Q_END_SWEEP     = 2;
  localparam int Q_SLOT_READY    = 3;
  localparam int Q_SLOT_STORE    = 4;
  localparam int Q_SLOT_TABLE    = 5;
  localparam int Q_SLOT_DRAIN    = 6;
  localparam int Q_GROUPS        = 7;
  localparam int Q_PASS          = 8;
  localparam int Q_DIRECT_READY  = 9;
  localparam int Q_DIRECT_LIST   = 10;
  localparam int Q_DIRECT_END    = 11;
  localparam int Q_UNKNOWN       = -1;

  // ===========================================================================
  // Options
  // ===========================================================================
  string csv_name;
  string table_name;
  string drop_key;
  int    drop;
  bit    trace;
  int    csv;

  initial begin
    if (!$value$plusargs("stalls_csv=%s", csv_name)) csv_name = "stalls.csv";
    if (!$value$plusargs("stalls_table=%s", table_name)) table_name = "stalls.txt";
    if (!$value$plusargs("stalls_drop=%s", drop_key)) drop_key = "";
    trace = $test$plusargs("stalls_trace");
    drop  = -1;
    foreach (CAUSE_KEY[c]) if (CAUSE_KEY[c] == drop_key) drop = c;
    if (drop_key != "" && drop < 0) $fatal(1, "[stalls] no cause named %s", drop_key);
    if (drop >= 0) $display("[stalls] cause %s disabled", drop_key);
    csv = $fopen(csv_name, "w");
    if (csv == 0) $fatal(1, "[stalls] cannot write %s", csv_name);
    $fdisplay(csv, "# written by tests/unit/t2p_back_end_stalls.sv (make unit-stalls)");
    $fdisplay(csv, "round,phase,window,accepted,idle,extra,cause,count");
  end

  // ===========================================================================
  // Queue refusal reason of the current cycle
  // ===========================================================================
  function automatic int slot_reason();
    if (t2p_back_end_tb.desc_valid && !t2p_back_end_tb.desc_ready) return Q_SLOT_READY;
    if (t2p_back_end_tb.sq_valid && !t2p_back_end_tb.sq_grant) return Q_SLOT_STORE;
    if (t2p_back_end_tb.tq_valid && !t2p_back_end_tb.tq_grant) return Q_SLOT_TABLE;
    return Q_SLOT_DRAIN;
  endfunction

  function automatic int queue_reason();
    // stage holds its record
    if (t2p_back_end_tb.u_queue.h_valid && !t2p_back_end_tb.u_queue.h_adv) begin
      if (t2p_back_end_tb.u_queue.h_prec_end && t2p_back_end_tb.u_queue.prec_closing)
        return t2p_back_end_tb.u_queue.sweep_active ? Q_END_SWEEP : slot_reason();
      if (t2p_back_end_tb.u_queue.store_stall) return Q_GROUPS;
      if (t2p_back_end_tb.u_queue.a_valid && !t2p_back_end_tb.u_queue.a_adv) begin
        if (t2p_back_end_tb.u_drain.end_wait) return Q_DIRECT_END;
        if (t2p_back_end_tb.u_drain.mid_list) return Q_DIRECT_LIST;
        return Q_DIRECT_READY;
      end
      if (t2p_back_end_tb.u_queue.h_new && !t2p_back_end_tb.u_queue.h_direct && t2p_back_end_tb.u_queue.h_nonempty)
        return Q_PASS;
      return Q_UNKNOWN;
    end

    // input held back
    if (t2p_back_end_tb.u_queue.in_stall) begin
      if (t2p_back_end_tb.u_queue.h_valid && t2p_back_end_tb.u_queue.h_prec_end
          && t2p_back_end_tb.u_queue.sweep_needed)
        return Q_END_STAGE;
      if (t2p_back_end_tb.u_queue.sweep_active) return Q_SWEEP;
      if (t2p_back_end_tb.u_queue.rel_full[t2p_back_end_tb.u_queue.rel_wp]) return slot_reason();
      if (t2p_back_end_tb.u_queue.prec_closing) return Q_SWEEP;
    end
    return Q_UNKNOWN;
  endfunction

  // ===========================================================================
  // Per-cycle log of the running phase
  // ===========================================================================
  typedef struct {
    longint cycle;
    int     measured;
    int     end_only;
    bit     ready;
    int     cause;
  } entry_t;

  entry_t log [$];

  // state of the previous cycle, which set this cycle's rec_ready
  logic [N-1:0] was_valid;
  logic [N-1:0] was_space_next;
  logic [N-1:0] was_write_cand;
  logic [N-1:0] was_granted;
  logic [N-1:0] was_empty_now;
  logic [N-1:0] was_need_chunk;
  logic [N-1:0] was_is_owner;
  logic [N-1:0] was_count_zero;
  logic [4:0]   was_free_count;
  logic         was_alloc_any;
  logic         was_bypass_room;

  // first matching write-path reason of decoder d in the previous cycle
  function automatic int write_reason(input int d, input bit owner);
    if (!was_valid[d]) return owner ? OWN_LATE : OTHER_LATE;
    if (!was_space_next[d]) begin
      if (was_empty_now[d]) return owner ? OWN_EMPTY : UNCLASSIFIED;
      if (was_need_chunk[d]) return owner ? OWN_CHUNK_ARB : OTHER_CHUNK_ARB;
      if (!was_alloc_any) return owner ? OWN_CHUNK_POOL : OTHER_CHUNK_POOL;
      if (was_free_count < 5'd2 && !was_is_owner[d]) return owner ? OWN_CHUNK_KEPT : OTHER_CHUNK_KEPT;
      if (was_is_owner[d] && was_count_zero[d] && was_bypass_room) return owner ? OWN_NO_REQUEST : UNCLASSIFIED;
      return UNCLASSIFIED;
    end
    if (was_write_cand[d] && !was_granted[d]) return owner ? OWN_BANK : OTHER_BANK;
    return UNCLASSIFIED;
  endfunction

  // a cause disabled by +stalls_drop never matches
  function automatic int unless_dropped(input int cause);
    return cause == drop ? UNCLASSIFIED : cause;
  endfunction

  // Priority: nothing offered, an unmeasured record taken, no owner, then the
  // owner's reason if the owner has a record, else the lowest-numbered reason
  // of the other decoders with a record.
  function automatic int classify(input logic [N-1:0] offered, input int unmeasured);
    int owner;
    int reason;
    int best;

    if (offered == '0) return unless_dropped(NONE_OFFERED);
    if (unmeasured > 0) return unless_dropped(UNMEASURED);
    if (!t2p_back_end_tb.u_merge.own_valid) return unless_dropped(NO_OWNER);
    owner = int'(t2p_back_end_tb.u_merge.own_dec);

    // an owner with nothing buffered and no bypass room spills into the
    // reorder buffer, so its record is judged on the write path too
    if (offered[owner]) begin
      if (was_granted[owner]) return UNCLASSIFIED;
      return unless_dropped(write_reason(owner, 1'b1));
    end

    best = UNCLASSIFIED;
    for (int d = 0; d < N; d++) begin
      if (!offered[d]) continue;
      if (was_granted[d]) return UNCLASSIFIED;
      reason = unless_dropped(write_reason(d, 1'b0));
      if (reason < best) best = reason;
    end
    return best;
  endfunction

  // ===========================================================================
  // Sampling between the edges, where every register and decision is stable
  // ===========================================================================
  longint       held_first;
  longint       held_last;
  longint       held_accepted;
  int           held_round;
  int           held_phase;
  int           phase_count;
  bit           phase_open;
  int           refusals [PHASES][CAUSES];
  int           unknown_refusals;

  initial begin
    phase_open   = 0;
    phase_count  = 0;
    was_valid    = '0;
    was_granted  = '0;
  end

  always @(negedge t2p_back_end_tb.clk) begin
    logic [N-1:0] offered;
    logic [N-1:0] taken;
    int           measured;
    int           unmeasured;
    int           end_only;
    int           cause;
    int           reason;
    int           held;

    if (t2p_back_end_tb.rst_n === 1'b1) begin
      // phase boundary: the tb clears its window at the start of a phase
      if (t2p_back_end_tb.window_first >= 0 && t2p_back_end_tb.window_accepted > 0) begin
        held_first    = t2p_back_end_tb.window_first;
        held_last     = t2p_back_end_tb.window_last;
        held_accepted = t2p_back_end_tb.window_accepted;
        held_round    = t2p_back_end_tb.round;
        held_phase    = phase_index(t2p_back_end_tb.phase_name);
        phase_open    = 1;
      end else if (phase_open) begin
        close_phase();
      end

      offered    = t2p_back_end_tb.rec_valid;
      taken      = t2p_back_end_tb.rec_valid & t2p_back_end_tb.rec_ready;
      measured   = 0;
      unmeasured = 0;
      end_only   = 0;
      for (int d = 0; d < N; d++) begin
        if (taken[d]) begin
          if (t2p_back_end_tb.source_measured[d][0]) begin
            measured++;
            end_only += int'(t2p_back_end_tb.rec_data[d].empty);
          end else begin
            unmeasured++;
          end
        end
      end

      // what the back end holds in the first cycle after a Tier-1 stall
      if (t2p_back_end_tb.cycle == t2p_back_end_tb.stall_to) begin
        held = 0;
        for (int d = 0; d < N; d++) held += int'(t2p_back_end_tb.u_merge.cnt_buf[d]);
        $display("STALLEND %s, round %0d: %0d records arrived, %0d accepted, %0d waiting at the decoders, %s",
                 t2p_back_end_tb.phase_name, t2p_back_end_tb.round,
                 t2p_back_end_tb.plan_record.size() - t2p_back_end_tb.arrival_left, t2p_back_end_tb.accepted,
                 t2p_back_end_tb.plan_record.size() - t2p_back_end_tb.arrival_left - t2p_back_end_tb.accepted,
                 $sformatf("%0d in the reorder buffer, %0d in the return FIFOs, %0d in the release buffer, %s",
                           held, t2p_back_end_tb.u_merge.rf_count[0] + t2p_back_end_tb.u_merge.rf_count[1],
                           t2p_back_end_tb.u_merge.rb_count,
                           $sformatf("%0d descriptors out", t2p_back_end_tb.received)));
      end

      cause = measured == 0 ? classify(offered, unmeasured) : -1;
      log.push_back('{t2p_back_end_tb.cycle, measured, end_only, t2p_back_end_tb.desc_ready, cause});
      if (trace)
        $display({"[stalls] cycle %0d phase %0d offered %b ready %b taken %b owner %0d buffered %0d readable %0d",
                  " fifo %0d inflight %0d rb %0d mq_ready %b push %b/%b end %b %s"},
                 t2p_back_end_tb.cycle, phase_index(t2p_back_end_tb.phase_name), offered, t2p_back_end_tb.rec_ready, taken,
                 t2p_back_end_tb.u_merge.own_dec,
                 t2p_back_end_tb.u_merge.cnt_buf[t2p_back_end_tb.u_merge.own_dec],
                 t2p_back_end_tb.u_merge.cnt_avail[t2p_back_end_tb.u_merge.own_dec],
                 t2p_back_end_tb.u_merge.rf_count[t2p_back_end_tb.u_merge.main_sel],
                 t2p_back_end_tb.u_merge.inflight[t2p_back_end_tb.u_merge.main_sel],
                 t2p_back_end_tb.u_merge.rb_count, t2p_back_end_tb.mq_ready, t2p_back_end_tb.u_merge.push,
                 t2p_back_end_tb.u_merge.push_rob, t2p_back_end_tb.u_merge.push_prec_end,
                 measured == 0 ? CAUSE_KEY[cause] : "");

      if (t2p_back_end_tb.mq_valid && !t2p_back_end_tb.mq_ready) begin
        reason       = queue_reason();
        if (reason == Q_UNKNOWN) begin
          unknown_refusals++;
          if (unknown_refusals <= 20)
            $display("[stalls] queue refusal of unknown reason, cycle %0d", t2p_back_end_tb.cycle);
        end else begin
          refusals[phase_index(t2p_back_end_tb.phase_name)][RB_FIRST + reason]++;
        end
      end

      was_valid       = t2p_back_end_tb.rec_valid;
      was_space_next  = t2p_back_end_tb.u_merge.space_next;
      was_write_cand  = t2p_back_end_tb.u_merge.write_cand;
      was_granted     = t2p_back_end_tb.u_merge.grant_write | t2p_back_end_tb.u_merge.grant_bypass;
      was_empty_now   = t2p_back_end_tb.u_merge.empty_now;
      was_need_chunk  = t2p_back_end_tb.u_merge.need_chunk;
      was_is_owner    = t2p_back_end_tb.u_merge.is_owner;
      was_free_count  = t2p_back_end_tb.u_merge.free_count;
      was_alloc_any   = t2p_back_end_tb.u_merge.alloc_any;
      was_bypass_room = t2p_back_end_tb.u_merge.bypass_room;
      for (int d = 0; d < N; d++) was_count_zero[d] = t2p_back_end_tb.u_merge.cnt_buf[d] == '0;
    end
  end

  // ===========================================================================
  // Phase close: count the window and write its rows
  // ===========================================================================
  longint total_window [PHASES];
  longint total_accepted [PHASES];
  longint total_idle [PHASES];
  longint total_extra [PHASES];
  int     round_count [PHASES][CAUSES][8];
  real    round_rate [PHASES][8];
  longint round_figure [PHASES][6][8];
  int     rounds_seen;
  int     unclassified;
  int     mismatches;

  function automatic void close_phase();
    int     phase;
    longint window;
    longint accepted;
    longint idle;
    longint extra;
    longint end_only;
    longint ready;
    int     count [CAUSES];
    real    rate;

    phase = held_phase;
    foreach (count[c]) count[c] = 0;
    window   = 0;
    accepted = 0;
    idle     = 0;
    extra    = 0;
    end_only = 0;
    ready    = 0;
    foreach (log[i]) begin
      if (log[i].cycle < held_first || log[i].cycle > held_last) continue;
      window++;
      accepted += log[i].measured;
      end_only += log[i].end_only;
      ready    += log[i].ready;
      if (log[i].measured == 0) begin
        idle++;
        count[log[i].cause]++;
        if (log[i].cause == UNCLASSIFIED) begin
          unclassified++;
          if (unclassified <= 20)
            $display("[stalls] unclassified cycle %0d in %s, round %0d", log[i].cycle, phase_names[phase], held_round);
        end
      end
      if (log[i].measured > 1) extra += log[i].measured - 1;
    end
    rate = real'(accepted) / real'(held_last - held_first + 1);

    if (accepted != held_accepted || window != held_last - held_first + 1 || window - accepted != idle - extra) begin
      mismatches++;
      $display("[stalls] %s round %0d: %0d accepted over %0d cycles, the test counted %0d over %0d", phase_names[phase],
               held_round, accepted, window, held_accepted, held_last - held_first + 1);
    end
    $display("STALLRATE %s: %.3f records per cycle over %0d records, round %0d", phase_names[phase], rate, accepted,
             held_round);

    foreach (count[c])
      if (count[c] != 0) $fdisplay(csv, "%0d,\"%s\",%0d,%0d,%0d,%0d,%s,%0d", held_round, phase_names[phase], window,
                                   accepted, idle, extra, CAUSE_KEY[c], count[c]);
    total_window[phase]   += window;
    total_accepted[phase] += accepted;
    total_idle[phase]     += idle;
    total_extra[phase]    += extra;
    if (held_round >= 1 && held_round <= 8) begin
      foreach (count[c]) round_count[phase][c][held_round-1] = count[c];
      round_rate[phase][held_round-1] = rate;
      round_figure[phase][0][held_round-1] = window;
      round_figure[phase][1][held_round-1] = accepted;
      round_figure[phase][2][held_round-1] = idle;
      round_figure[phase][3][held_round-1] = extra;
      round_figure[phase][4][held_round-1] = end_only;
      round_figure[phase][5][held_round-1] = ready;
      if (held_round > rounds_seen) rounds_seen = held_round;
    end

    log.delete();
    phase_open = 0;
    phase_count++;
  endfunction

  // ===========================================================================
  // Text table and verdict
  // ===========================================================================
  localparam string FIGURE_NAME [6] = '{"window", "accepted", "idle", "extra", "end-only records accepted",
                                         "desc_ready high"};

  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  final begin
    int  table_file;
    int  sum;
    string row;

    if (phase_open) close_phase();
    $fclose(csv);
    table_file = $fopen(table_name, "w");
    $fdisplay(table_file, "Idle merge cycles by cause, seed %0d, %0d rounds", t2p_back_end_tb.seed, rounds_seen);
    $fdisplay(table_file, "Written by tests/unit/t2p_back_end_stalls.sv (make unit-stalls). An idle cycle lies in the");
    $fdisplay(table_file, "phase's window and takes no measured record. Extra counts the records beyond the first");
    $fdisplay(table_file, "taken in one cycle, and lost = window - accepted = idle - extra.");
    foreach (phase_names[p]) begin
      $fdisplay(table_file, "");
      $fdisplay(table_file, "%s: window %0d, accepted %0d, idle %0d, extra %0d, lost %0d", phase_names[p],
                total_window[p], total_accepted[p], total_idle[p], total_extra[p], total_window[p] - total_accepted[p]);
      row = {"  ", pad("rate", 72)};
      for (int r = 0; r < rounds_seen; r++) row = {row, $sformatf(" %6.3f", round_rate[p][r])};
      $fdisplay(table_file, "%s", row);
      foreach (FIGURE_NAME[f]) begin
        row = {"  ", pad(FIGURE_NAME[f], 72)};
        for (int r = 0; r < rounds_seen; r++) row = {row, $sformatf(" %6d", round_figure[p][f][r])};
        $fdisplay(table_file, "%s", row);
      end
      row = {"  ", pad("lost", 72)};
      for (int r = 0; r < rounds_seen; r++) row = {row, $sformatf(" %6d", round_figure[p][0][r] - round_figure[p][1][r])};
      $fdisplay(table_file, "%s   total", row);
      for (int c = 0; c < CAUSES; c++) begin
        sum = 0;
        for (int r = 0; r < rounds_seen; r++) sum += round_count[p][c][r];
        if (sum == 0) continue;
        row = {"  ", pad(CAUSE_TEXT[c], 72)};
        for (int r = 0; r < rounds_seen; r++) row = {row, $sformatf(" %6d", round_count[p][c][r])};
        $fdisplay(table_file, "%s %7d", row, sum);
      end
      row = "  queue refusal cycles (mq_valid, not mq_ready) over the whole phase, all rounds:";
      sum = 0;
      for (int c = RB_FIRST; c <= RB_LAST; c++) begin
        if (refusals[p][c] == 0) continue;
        row = {row, sum == 0 ? " " : ", ", $sformatf("%s %0d", CAUSE_KEY[c].substr(3, CAUSE_KEY[c].len() - 1),
                                                     refusals[p][c])};
        sum++;
      end
      if (sum == 0) row = {row, " none"};
      $fdisplay(table_file, "%s", row);
    end
    $fclose(table_file);

    if (unclassified != 0 || unknown_refusals != 0 || mismatches != 0 || phase_count == 0)
      $display("STALLS FAIL (%0d unclassified cycles, %0d queue refusals unclassified, %0d window mismatches, %0d phases)",
               unclassified, unknown_refusals, mismatches, phase_count);
    else
      $display("STALLS PASS (%0d phases)", phase_count);
  end

endmodule

bind t2p_back_end_tb t2p_back_end_stalls #(.N(N)) u_stalls ();
