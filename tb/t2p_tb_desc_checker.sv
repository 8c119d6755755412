// -----------------------------------------------------------------------------
// t2p_tb_desc_checker.sv : descriptor sink and per code-block checker
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module t2p_tb_desc_checker #(
  parameter int EXPECT_MAX   = 1 << 17,
  parameter int SAMPLE_EDGES = 2
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [95:0] desc_data
);

  import t2p_pkg::*;

  // ===========================================================================
  // Settings, written by the test
  // ===========================================================================
  int ready_pct  = 95;
  bit long_stall = 0;
  int stall_count = 6;
  int stall_min  = 1000;
  int stall_max  = 6000;
  int burst_min  = 20;
  int burst_max  = 400;
  bit calm       = $test$plusargs("calm");
  bit unchecked  = 0;

  // ===========================================================================
  // State seen by the test
  // ===========================================================================
  int     errors;
  longint cycle;
  longint accepted_total;
  longint frames_done;
  longint last_accept_cycle;
  longint stall_cycles;
  longint unchecked_count;

  // ===========================================================================
  // Frames queued for checking
  // ===========================================================================
  string       pending_path   [$];
  logic [31:0] pending_base   [$];
  bit          pending_parity [$];
  int          pending_count  [$];

  bit          active;
  string       active_path;
  logic [31:0] active_base;
  bit          active_parity;
  int          active_count;
  int          active_received;
  int          open_index;

  logic [95:0] expected [0:EXPECT_MAX-1];
  int          group_start [int];
  bit          group_done  [int];

  function automatic void report(input string text);
    errors++;
    if (errors <= 20) $error("[desc] %s", text);
    else if (errors == 21) $error("[desc] further mismatches are counted only");
  endfunction

  function automatic int cb_key(input descriptor_t d);
    return int'({d.component, d.resolution, d.band, d.cb_x, d.cb_y});
  endfunction

  function automatic string show(input descriptor_t d);
    return $sformatf("c%0d r%0d b%0d cb(%0d,%0d) L%0d addr %h len %0d passes %0d zbp %0d mb %0d f%0d l%0d frame %0d",
                     d.component, d.resolution, d.band, d.cb_x, d.cb_y, d.layer, d.seg_addr, d.seg_length,
                     d.passes, d.zero_bp, d.mb, d.first, d.last, d.frame);
  endfunction

  // Expected descriptor as it must appear at the port
  function automatic descriptor_t placed(input int index);
    descriptor_t d;
    d          = expected[index];
    d.seg_addr = d.seg_addr + active_base;
    d.frame    = active_parity;
    return d;
  endfunction

  // ===========================================================================
  // Frame queue
  // ===========================================================================
  task automatic expect_frame(input string case_dir, input logic [31:0] base, input bit parity,
                              input int count);
    pending_path.push_back(case_dir);
    pending_base.push_back(base);
    pending_parity.push_back(parity);
    pending_count.push_back(count);
    if (!active) open_next();
  endtask

  task automatic open_next();
    string       path;
    int          fd;
    bit          in_block;
    descriptor_t d;
    // Frames with no descriptor complete at once; a loop, not a call back
    // through finish_frame, because Verilator mishandles that recursion.
    active = 0;
    while (!active && pending_path.size() != 0) begin
      active_path     = pending_path.pop_front();
      active_base     = pending_base.pop_front();
      active_parity   = pending_parity.pop_front();
      active_count    = pending_count.pop_front();
      active_received = 0;
      open_index      = -1;
      group_start.delete();
      group_done.delete();
      if (active_count > EXPECT_MAX) begin
        active = 1;
        report($sformatf("%s lists %0d descriptors, the checker holds %0d", active_path, active_count, EXPECT_MAX));
        return;
      end
      if (active_count == 0) begin
        frames_done++;
        $display("[desc] frame %s complete: %0d descriptors, parity %0d, cycle %0d",
                 active_path, active_count, active_parity, cycle);
      end else begin
        active = 1;
      end
    end
    if (!active) return;

    path = {active_path, "/expect.hex"};
    fd   = $fopen(path, "r");
    if (fd == 0) begin
      report($sformatf("cannot open %s", path));
      return;
    end
    $fclose(fd);
    $readmemh(path, expected, 0, active_count - 1);

    // Group by code-block and check the file's own grouping
    in_block = 0;
    for (int n = 0; n < active_count; n++) begin
      d = expected[n];
      if (d.first) begin
        if (in_block) report($sformatf("%s entry %0d opens a code-block inside another", path, n));
        if (group_start.exists(cb_key(d))) report($sformatf("%s entry %0d repeats a code-block", path, n));
        group_start[cb_key(d)] = n;
        in_block = 1;
      end
      if (!in_block) report($sformatf("%s entry %0d lies outside a code-block", path, n));
      if (d.last) in_block = 0;
    end
    if (in_block) report($sformatf("%s ends inside a code-block", path));
  endtask

  task automatic finish_frame();
    frames_done++;
    $display("[desc] frame %s complete: %0d descriptors, parity %0d, cycle %0d",
             active_path, active_count, active_parity, cycle);
    open_next();
  endtask

  // Core reset: the frame in flight and every queued one are gone
  task automatic drop_all();
    if (active && active_received != active_count) begin
      $display("[desc] frame %s dropped after %0d of %0d descriptors", active_path, active_received, active_count);
    end
    active    = 0;
    unchecked = 0;
    pending_path.delete();
    pending_base.delete();
    pending_parity.delete();
    pending_count.delete();
  endtask

  function automatic bit idle();
    return !active && pending_path.size() == 0;
  endfunction

  function automatic int outstanding();
    int total;
    total = active ? active_count - active_received : 0;
    foreach (pending_count[n]) total += pending_count[n];
    return total;
  endfunction

  task automatic report_missing();
    int shown;
    shown = 0;
    if (!active) return;
    foreach (group_start[key]) begin
      if (!group_done.exists(key) && shown < 5) begin
        report($sformatf("never received: %s", show(placed(group_start[key]))));
        shown++;
      end
    end
  endtask

  // ===========================================================================
  // One accepted descriptor
  // ===========================================================================
  task automatic take(input descriptor_t d);
    descriptor_t want;
    int          key;
    accepted_total++;
    last_accept_cycle = cycle;
    if (unchecked) begin
      unchecked_count++;
      return;
    end
    if (!active) begin
      report($sformatf("unexpected descriptor, no frame open: %s", show(d)));
      return;
    end
    if (d.frame != active_parity) begin
      report($sformatf("frame bit %0d during frame %s (parity %0d, %0d of %0d received): %s",
                       d.frame, active_path, active_parity, active_received, active_count, show(d)));
      return;
    end

    if (open_index >= 0) begin
      want = placed(open_index);
      if (d !== want) begin
        report($sformatf("code-block interrupted or wrong\n  got  %s\n  want %s", show(d), show(want)));
        return;
      end
    end else begin
      key = cb_key(d);
      if (!d.first) begin
        report($sformatf("descriptor without first flag outside a code-block: %s", show(d)));
        return;
      end
      if (!group_start.exists(key)) begin
        report($sformatf("code-block not in the expected set: %s", show(d)));
        return;
      end
      if (group_done.exists(key)) begin
        report($sformatf("code-block sent twice: %s", show(d)));
        return;
      end
      open_index = group_start[key];
      want       = placed(open_index);
      if (d !== want) begin
        report($sformatf("first descriptor differs\n  got  %s\n  want %s", show(d), show(want)));
        open_index = -1;
        group_done[key] = 1;
        return;
      end
    end

    active_received++;
    if (d.last) begin
      group_done[cb_key(d)] = 1;
      open_index = -1;
    end else begin
      open_index++;
    end
    if (active_received == active_count) finish_frame();
  endtask

  // ===========================================================================
  // Port rules and ready pattern
  // ===========================================================================
  logic        prev_valid;
  logic        prev_ready;
  logic [95:0] prev_data;
  logic        prev_live;
  int          phase_left;
  bit          phase_high;

  initial desc_ready = 0;

  // The core sees its reset pin SAMPLE_EDGES edges late: descriptors up to
  // then still belong to the frame in flight, after that the port is idle
  int reset_edges;

  // Nothing is judged until the core has seen its first reset. Before it the
  // registers hold whatever state they powered up in, and the port rules do
  // not apply.
  bit reset_seen;
  bit live;

  always @(posedge clk) begin
    cycle       = cycle + 1;
    reset_edges = core_rst_n ? 0 : reset_edges + 1;
    if (reset_edges == SAMPLE_EDGES + 1) begin
      reset_seen = 1;
      drop_all();
    end
    live = reset_seen && reset_edges <= SAMPLE_EDGES;
    if (reset_edges > SAMPLE_EDGES && desc_valid)
      report("desc_valid high while the core is in reset");
    if (live && prev_live && prev_valid && !prev_ready) begin
      if (!desc_valid)
        report("desc_valid withdrawn before desc_ready");
      else if (desc_data !== prev_data)
        report("desc_data changed while waiting for desc_ready");
    end
    if (live && desc_valid && desc_ready) take(descriptor_t'(desc_data));

    if (!desc_ready) stall_cycles++;
    prev_valid <= desc_valid;
    prev_ready <= desc_ready;
    prev_data  <= desc_data;
    prev_live  <= live;

    if (long_stall && (stall_count > 0 || !phase_high)) begin
      if (phase_left <= 0) begin
        phase_high = !phase_high;
        if (!phase_high) stall_count--;
        phase_left = phase_high ? $urandom_range(burst_max, burst_min) : $urandom_range(stall_max, stall_min);
      end
      phase_left--;
      desc_ready <= phase_high && $urandom_range(99, 0) < ready_pct;
    end else begin
      desc_ready <= calm || $urandom_range(99, 0) < ready_pct;
    end
  end

endmodule
