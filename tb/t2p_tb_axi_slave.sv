// -----------------------------------------------------------------------------
// t2p_tb_axi_slave.sv : AXI4 read slave model of the chip fabric
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module t2p_tb_axi_slave #(
  parameter int REGION_WORDS = 1 << 20,
  parameter int MAX_ARID     = 8,
  parameter int SAMPLE_EDGES = 2
) (
  input  logic        clk,
  input  logic        aresetn,
  input  logic        core_rst_n,

  input  logic [3:0]  arid,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic        arlock,
  input  logic [3:0]  arcache,
  input  logic [2:0]  arprot,
  input  logic        arvalid,
  output logic        arready,

  output logic [3:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready
);

  // ===========================================================================
  // Settings, written by the test
  // ===========================================================================
  int  ready_pct       = 80;
  int  latency_min     = 4;
  int  latency_max     = 30;
  int  gap_pct         = 10;
  int  max_outstanding = 32;
  bit  force_arready   = 0;
  int  poison_pct      = 50;
  int  stop_grace      = 16;
  bit  hold_fetch      = 0;
  bit  seek_stall      = 0;
  int  stall_length    = 160;

  // Triage switch: no stalls, no gaps, fixed latency
  bit  calm = $test$plusargs("calm");

  // ===========================================================================
  // State seen by the test
  // ===========================================================================
  int      errors;
  longint  cycle;
  longint  ar_count;
  longint  beat_count;
  longint  stale_beats;
  longint  stale_beats_after_release;
  longint  stale_slverr_beats;
  int      max_ids_busy;
  bit      error_injected;
  longint  error_cycle;
  int      error_countdown;
  bit      stop_watch;
  longint  ar_after_error;
  longint  last_ar_after_error = -1;
  int      stale_at_assert;
  int      stale_ids_at_assert;
  bit      held_at_assert;
  int      seek_stalls;
  longint  stall_until = -1;
  longint  first_fetches [16];
  longint  overlapped    [16];

  // ===========================================================================
  // Memory regions
  // ===========================================================================
  logic [63:0] mem_0 [0:REGION_WORDS-1];
  logic [63:0] mem_1 [0:REGION_WORDS-1];
  logic [31:0] region_base  [2];
  int          region_words [2];
  bit          region_used  [2];
  logic [31:0] sod_addr     [2][$];

  task automatic load(input int slot, input string path, input logic [31:0] base, input int words);
    int fd;
    if (words > REGION_WORDS) begin
      report($sformatf("case %s has %0d words, the region holds %0d", path, words, REGION_WORDS));
      return;
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report($sformatf("cannot open %s", path));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < region_words[slot]; i++) begin
      if (slot == 0) mem_0[i] = '0;
      else           mem_1[i] = '0;
    end
    if (slot == 0) $readmemh(path, mem_0, 0, words - 1);
    else           $readmemh(path, mem_1, 0, words - 1);
    region_base[slot]  = base;
    region_words[slot] = words;
    region_used[slot]  = 1;
    find_sod(slot);
  endtask

  function automatic logic [7:0] region_byte(input int slot, input int offset);
    logic [63:0] word;
    if (offset < 0 || offset >= region_words[slot] * 8) return 8'h00;
    word = slot == 0 ? mem_0[offset >> 3] : mem_1[offset >> 3];
    return word[8 * (offset % 8) +: 8];
  endfunction

  function automatic int region_u16(input int slot, input int offset);
    return {region_byte(slot, offset), region_byte(slot, offset + 1)};
  endfunction

  // Marker segments of the main header, then each tile-part header up to its
  // SOD. The marker reader seeks at each SOD, which the seek stall aims at.
  task automatic find_sod(input int slot);
    int position;
    int part;
    int psot;
    sod_addr[slot].delete();
    position = 2;
    for (int n = 0; n < 64 && region_u16(slot, position) != 16'hFF90; n++)
      position += 2 + region_u16(slot, position + 2);
    while (region_u16(slot, position) == 16'hFF90 && sod_addr[slot].size() < 256) begin
      part = position;
      psot = {region_u16(slot, part + 6), region_u16(slot, part + 8)};
      position += 12;
      for (int n = 0; n < 4096 && region_u16(slot, position) != 16'hFF93 &&
                      region_byte(slot, position) == 8'hFF; n++)
        position += 2 + region_u16(slot, position + 2);
      if (region_u16(slot, position) == 16'hFF93) sod_addr[slot].push_back(region_base[slot] + 32'(position));
      if (psot < 14) break;
      position = part + psot;
    end
  endtask

  function automatic bit covers_sod(input logic [31:0] addr, input int beats);
    for (int slot = 0; slot < 2; slot++)
      if (region_used[slot])
        foreach (sod_addr[slot][n])
          if (sod_addr[slot][n] + 1 >= addr && sod_addr[slot][n] + 1 < addr + 32'(beats * 8)) return 1;
    return 0;
  endfunction

  function automatic logic [63:0] read_word(input logic [31:0] addr, output bit found);
    logic [31:0] offset;
    found = 0;
    for (int slot = 0; slot < 2; slot++) begin
      offset = addr - region_base[slot];
      if (region_used[slot] && addr >= region_base[slot] && offset < 32'(REGION_WORDS * 8)) begin
        found = 1;
        if (slot == 0) return mem_0[offset >> 3];
        else           return mem_1[offset >> 3];
      end
    end
    return 64'hBADA_DD12_BADA_DD12;
  endfunction

  function automatic void report(input string text);
    errors++;
    $error("[fabric] %s", text);
  endfunction

  // ===========================================================================
  // Outstanding bursts, one queue per ID
  // ===========================================================================
  typedef struct {
    logic [31:0] addr;
    int          len;
    int          beat;
    longint      ready_cycle;
    bit          stale;
  } burst_t;

  burst_t      queue [16][$];
  bit          held_ar;
  logic [31:0] next_addr [16];

  function automatic int outstanding();
    int total = 0;
    for (int id = 0; id < 16; id++) total += queue[id].size();
    return total;
  endfunction

  function automatic int ids_busy();
    int busy = 0;
    for (int id = 0; id < 16; id++) if (queue[id].size() != 0) busy++;
    return busy;
  endfunction

  function automatic bit id_has_stale(input int id);
    for (int n = 0; n < queue[id].size(); n++) if (queue[id][n].stale) return 1;
    return 0;
  endfunction

  // Arm an error response on the count-th fresh beat from now
  function automatic void inject_error(input int count);
    error_countdown = count;
  endfunction

  // ===========================================================================
  // Block reset: bursts already accepted now belong to the old frame
  // ===========================================================================
  // Nothing is judged or accepted until the fabric reset has been applied
  // once, because the AR register powers up in any state
  bit reset_seen;

  // The fabric is not reset with the block, so these bursts stay owed. Their
  // beats are poisoned from here on, because the block must drop them. An AR
  // held at a core reset is owed only while the fabric runs out of reset,
  // since a fabric reset clears the AR register.
  always @(negedge core_rst_n) begin
    stale_at_assert     = 0;
    stale_ids_at_assert = 0;
    for (int id = 0; id < 16; id++) begin
      if (queue[id].size() != 0) stale_ids_at_assert++;
      for (int n = 0; n < queue[id].size(); n++) begin
        queue[id][n].stale = 1;
        stale_at_assert++;
      end
    end
    held_ar         = reset_seen && aresetn && arvalid;
    held_at_assert  = held_ar;
    stop_watch      = 0;
    error_countdown = 0;
  end

  // ===========================================================================
  // Cycle process
  // ===========================================================================
  logic        prev_arvalid;
  logic        prev_arready;
  logic [3:0]  prev_arid;
  logic [31:0] prev_araddr;
  logic [7:0]  prev_arlen;
  logic [2:0]  prev_arsize;
  logic [1:0]  prev_arburst;

  // ARREADY is held low for an AR of a header decoder while the test holds
  // the fetches or a seek stall runs. The marker reader's ID 0 goes on.
  logic arready_q;
  bit   stall_active;

  assign arready = arready_q && !(arvalid && arid != 4'd0 && (hold_fetch || stall_active));

  initial begin
    arready_q = 0;
    rvalid  = 0;
    rid     = '0;
    rdata   = '0;
    rresp   = '0;
    rlast   = 0;
  end

  longint fabric_release_cycle;
  int     reset_edges;

  always @(posedge clk or negedge aresetn) begin
    if (!aresetn) begin
      reset_seen           = 1;
      fabric_release_cycle = cycle;
      for (int id = 0; id < 16; id++) queue[id].delete();
      held_ar         = 0;
      stop_watch      = 0;
      error_countdown = 0;
      stall_active    = 0;
      arready_q       <= 0;
      rvalid          <= 0;
      rlast           <= 0;
      prev_arvalid    <= 0;
      prev_arready    <= 0;
    end else begin
      cycle = cycle + 1;
      reset_edges = core_rst_n ? 0 : reset_edges + 1;

      if (reset_seen) begin
        check_address_channel();
        if (arvalid && arready) accept_burst();
        if (!rready && cycle > fabric_release_cycle + 4) report("m_axi_rready low");
        if (rvalid && rready) retire_beat();
        if (!rvalid || rready) offer_beat();
      end

      if (ids_busy() > max_ids_busy) max_ids_busy = ids_busy();
      stall_active = cycle < stall_until;
      if (force_arready || calm)
        arready_q <= 1;
      else if (outstanding() >= max_outstanding)
        arready_q <= 0;
      else
        arready_q <= $urandom_range(99, 0) < ready_pct;

      prev_arvalid <= arvalid;
      prev_arready <= arready;
      prev_arid    <= arid;
      prev_araddr  <= araddr;
      prev_arlen   <= arlen;
      prev_arsize  <= arsize;
      prev_arburst <= arburst;
    end
  end

  // ===========================================================================
  // AR channel rules
  // ===========================================================================
  // ARESETn clears the AR output register at once, so ARVALID is low at every
  // edge inside the fabric reset
  always @(posedge clk)
    if (!aresetn && arvalid !== 1'b0) report("ARVALID high at an edge while ARESETn is low");

  always @(negedge aresetn) begin
    #(0.1);
    if (!aresetn && arvalid !== 1'b0) report("ARVALID still high 0.1 ns after ARESETn fell");
  end

  task automatic check_address_channel();
    bit waiting;
    bit fresh;
    waiting = prev_arvalid && !prev_arready;
    if (waiting) begin
      if (!arvalid)
        report($sformatf("ARVALID withdrawn before ARREADY (ID %0d address %h)", prev_arid, prev_araddr));
      else if (arid != prev_arid || araddr != prev_araddr || arlen != prev_arlen ||
               arsize != prev_arsize || arburst != prev_arburst)
        report("AR payload changed while ARVALID waited for ARREADY");
    end
    fresh = arvalid && !waiting;

    // The core sees its reset pin SAMPLE_EDGES edges late, so the AR register
    // may still load at that edge. Such an AR belongs to the old frame.
    if (fresh && !core_rst_n && reset_edges > SAMPLE_EDGES + 1)
      report($sformatf("new AR (ID %0d address %h) while the core is in reset", arid, araddr));
    if (fresh && !core_rst_n) held_ar = 1;
    if (fresh && stop_watch) last_ar_after_error = cycle - error_cycle;
    if (fresh && stop_watch && cycle > error_cycle + longint'(stop_grace)) begin
      ar_after_error++;
      report($sformatf("new AR (ID %0d address %h) %0d cycles after the error response",
                       arid, araddr, cycle - error_cycle));
    end
  endtask

  task automatic accept_burst();
    burst_t      burst;
    logic [12:0] end_in_page;
    end_in_page = {1'b0, araddr[11:0]} + 13'((int'(arlen) + 1) * 8);
    if (arburst != 2'b01)     report($sformatf("ARBURST %0d is not INCR", arburst));
    if (arsize != 3'd3)       report($sformatf("ARSIZE %0d is not 8 bytes", arsize));
    if (araddr[2:0] != 3'd0)  report($sformatf("ARADDR %h is not 8-byte aligned", araddr));
    if (arlen > 8'd15)        report($sformatf("ARLEN %0d is over 16 beats", arlen));
    if (end_in_page > 13'd4096) report($sformatf("burst at %h of %0d beats crosses 4 KB", araddr, arlen + 1));
    if (int'(arid) > MAX_ARID) report($sformatf("ARID %0d is out of range", arid));
    if (arlock)               report("ARLOCK set");

    burst.addr        = araddr;
    burst.len         = int'(arlen) + 1;
    burst.beat        = 0;
    burst.ready_cycle = cycle + (calm ? 8 : longint'($urandom_range(latency_max, latency_min)));
    burst.stale       = held_ar || !core_rst_n;
    if (!burst.stale && id_has_stale(int'(arid)))
      report($sformatf("new AR on ID %0d before the RLAST of its bursts from before the core reset", arid));
    held_ar = 0;

    // A header decoder's fetch that does not continue its last burst starts a
    // packet. Counted when the ID still owes data, which is the next packet
    // taken while the decoder works on the current one.
    if (arid != 4'd0 && !burst.stale) begin
      if (araddr != next_addr[arid]) begin
        first_fetches[arid]++;
        if (queue[arid].size() != 0) overlapped[arid]++;
      end
      next_addr[arid] = araddr + 32'(burst.len * 8);
    end

    // The marker reader reads past each SOD before it seeks back, so its
    // next request is then likely to meet a held decoder AR at the seek
    if (arid == 4'd0 && seek_stall && !burst.stale && cycle >= stall_until &&
        covers_sod(araddr, burst.len)) begin
      stall_until = cycle + longint'(stall_length);
      seek_stalls++;
    end

    queue[arid].push_back(burst);
    ar_count++;
  endtask

  // ===========================================================================
  // R channel, interleaved beat by beat across IDs
  // ===========================================================================
  task automatic retire_beat();
    int id;
    id = int'(rid);
    if (queue[id].size() == 0) return;
    queue[id][0].beat++;
    if (queue[id][0].beat == queue[id][0].len) void'(queue[id].pop_front());
  endtask

  task automatic offer_beat();
    int          ready_ids [$];
    int          id;
    burst_t      head;
    logic [31:0] addr;
    logic [63:0] word;
    bit          found;
    rvalid <= 0;
    rlast  <= 0;
    for (int n = 0; n < 16; n++)
      if (queue[n].size() != 0 && queue[n][0].ready_cycle <= cycle) ready_ids.push_back(n);
    if (ready_ids.size() == 0) return;
    if (!calm && $urandom_range(99, 0) < gap_pct) return;

    id   = ready_ids[$urandom_range(ready_ids.size() - 1, 0)];
    head = queue[id][0];
    addr = head.addr + 32'(head.beat * 8);
    word = read_word(addr, found);
    if (!found) report($sformatf("read of %h on ID %0d lies outside the loaded codestreams", addr, id));

    rvalid <= 1;
    rid    <= 4'(id);
    rlast  <= head.beat == head.len - 1;
    rresp  <= 2'b00;
    rdata  <= word;
    beat_count++;

    if (head.stale) begin
      stale_beats++;
      if (core_rst_n) stale_beats_after_release++;
      rdata <= ~word ^ {32'hDEAD_BEEF, addr};
      if ($urandom_range(99, 0) < poison_pct) begin
        rresp <= 2'b10;
        stale_slverr_beats++;
      end
    end else if (!head.stale && error_countdown > 0) begin
      error_countdown--;
      if (error_countdown == 0) begin
        rresp          <= 2'b10;
        error_injected = 1;
        error_cycle    = cycle + 1;
        stop_watch     = 1;
        $display("[fabric] SLVERR injected on ID %0d address %h at cycle %0d", id, addr, cycle + 1);
      end
    end
  endtask

endmodule
