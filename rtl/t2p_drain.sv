// -----------------------------------------------------------------------------
// t2p_drain.sv : descriptor build and output skid buffer
// -----------------------------------------------------------------------------

module t2p_drain
  import t2p_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Direct record from the queue's append register
  input  logic                  dq_valid,
  output logic                  dq_ready,
  input  descriptor_t           dq_desc,
  input  logic [3:0]            dq_stamp,
  input  logic                  dq_fresh,

  // Released precincts
  input  logic                  rq_valid,
  input  bprec_t                rq_prec,
  input  logic [23:0]           rq_mask,
  input  logic [1:0]            rq_slot,
  output logic                  rq_pop,
  output logic [1:0]            zq_slot,
  output logic [4:0]            zq_pair,
  input  logic [9:0]            zq_zero_bp,

  // Head/tail table reads
  output logic                  tq_valid,
  output logic [8:0]            tq_addr,
  input  logic                  tq_grant,
  input  logic [31:0]           tq_rdata,

  // Segment store reads and group frees
  output logic                  sq_valid,
  output logic [1:0]            sq_bank,
  output logic [8:0]            sq_row,
  input  logic                  sq_grant,
  input  logic [3:0][63:0]      sq_rdata,
  output logic                  fq_valid,
  output logic [9:0]            fq_group,

  output logic                  drain_frame_busy,
  output logic                  drain_quiet,

  // Frame bases from the dispatcher
  input  logic                  fb_valid,
  input  logic                  fb_parity,
  input  logic [31:0]           fb_base,

  // Descriptor port
  output logic                  desc_valid,
  input  logic                  desc_ready,
  output logic [95:0]           desc_data,

  output logic                  frame_done_valid,
  output logic                  frame_done_parity,

  // Record-to-descriptor latency probe
  input  logic [3:0]            stamp,
  output logic                  lat_rd_valid,
  output logic [3:0]            lat_rd_cycles
);

  // ===========================================================================
  // Sizes and formats
  // ===========================================================================
  localparam int LQ_DEPTH = 6;
  localparam int NB_DEPTH = 4;

  // One code-block list, or a frame end marker when count is zero
  typedef struct packed {
    logic [5:0]  cb;
    logic [9:0]  head;
    logic [5:0]  count;
    logic [4:0]  zero_bp;
    logic [1:0]  comp;
    logic [2:0]  res;
    logic [3:0]  px;
    logic [3:0]  py;
    logic [4:0]  mb;
    logic        parity;
    logic        frame_end;
  } list_t;

  // Per-node context carried with each store read
  typedef struct packed {
    logic        marker;
    logic        frame_end;
    logic [1:0]  bank;
    logic        node0;
    logic [1:0]  tag;
    descriptor_t desc;
  } node_t;

  function automatic logic [8:0] group_row(input logic [7:0] block,
                                           input logic [1:0] node);
    return 9'({block, 1'b0}) + 9'(block) + 9'(node);
  endfunction

  // Node buffer entry
  typedef struct packed {
    logic        marker;
    logic        frame_end;
    descriptor_t desc;
  } ready_t;

  // ===========================================================================
  // Frame bases
  // ===========================================================================
  logic [31:0] base [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '{default: '0};
    end else if (fb_valid) begin
      base[fb_parity] <= fb_base;
    end
  end

  // ===========================================================================
  // Table reader: one word per code-block pair of the released precinct
  // ===========================================================================
  logic [23:0]  tr_done;
  logic [23:0]  tr_pending;
  logic [4:0]   tr_pair;
  logic         tr_last_pair;
  logic         tr_marker_only;
  logic [2:0]   lq_count;
  logic [3:0]   tr_inflight;
  logic         tr_room;

  // table read delay line: port register, macro, capture
  logic [2:0]   tv;
  logic [4:0]   tpair  [3];
  logic [9:0]   tzbp   [3];
  logic         tfe    [3];
  bprec_t       tprec  [3];

  assign tr_pending = rq_mask & ~tr_done;

  always_comb begin
    tr_pair = '0;
    for (int p = 23; p >= 0; p--) begin
      if (tr_pending[p]) begin
        tr_pair = 5'(p);
      end
    end
    tr_last_pair = (tr_pending & ~(24'd1 << tr_pair)) == '0;
  end

  assign tr_inflight    = 4'(tv[0]) + 4'(tv[1]) + 4'(tv[2]);
  assign tr_room        = (4'(lq_count) + 4'd2 * tr_inflight) <= 4'(LQ_DEPTH - 2);
  assign tr_marker_only = rq_valid & (rq_mask == '0);

  assign tq_valid = rq_valid & (tr_pending != '0) & tr_room;
  assign tq_addr  = {2'd0, rq_slot, tr_pair};
  assign zq_slot  = rq_slot;
  assign zq_pair  = tr_pair;

  logic lq_marker_push;

  assign lq_marker_push = tr_marker_only & (lq_count < 3'(LQ_DEPTH)) & (tr_inflight == '0);
  assign rq_pop         = (tq_valid & tq_grant & tr_last_pair) | lq_marker_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tr_done <= '0;
      tv      <= '0;
    end else begin
      if (rq_pop) begin
        tr_done <= '0;
      end else if (tq_valid & tq_grant) begin
        tr_done[tr_pair] <= 1'b1;
      end
      tv <= {tv[1:0], tq_valid & tq_grant};
    end
  end

  always_ff @(posedge clk) begin
    tpair[0] <= tr_pair;
    tzbp[0]  <= zq_zero_bp;
    tfe[0]   <= tr_last_pair & rq_prec.last;
    tprec[0] <= rq_prec;
    for (int i = 1; i < 3; i++) begin
      tpair[i] <= tpair[i-1];
      tzbp[i]  <= tzbp[i-1];
      tfe[i]   <= tfe[i-1];
      tprec[i] <= tprec[i-1];
    end
  end

  // split the captured word into lists
  list_t  word_list [2];
  logic   word_push [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [1:0] band_slot;
      band_slot                = tpair[2][4:3];
      word_list[i].cb          = {tpair[2], 1'(i)};
      word_list[i].head        = tq_rdata[16*i +: 10];
      word_list[i].count       = tq_rdata[16*i + 10 +: 6];
      word_list[i].zero_bp     = tzbp[2][5*i +: 5];
      word_list[i].comp        = tprec[2].comp;
      word_list[i].res         = tprec[2].res;
      word_list[i].px          = tprec[2].px;
      word_list[i].py          = tprec[2].py;
      word_list[i].mb          = tprec[2].mb[band_slot];
      word_list[i].parity      = tprec[2].parity;
      word_list[i].frame_end   = 1'b0;
      word_push[i]             = tv[2] & (word_list[i].count != '0);
    end
    if (word_push[1]) begin
      word_list[1].frame_end = tfe[2];
    end else begin
      word_list[0].frame_end = tfe[2];
    end
  end

  // ===========================================================================
  // List queue
  // ===========================================================================
  list_t       lq_mem [LQ_DEPTH];
  logic [2:0]  lq_rp;
  logic [2:0]  lq_wp;
  logic        lq_pop;
  list_t       marker_list;

  always_comb begin
    marker_list           = '0;
    marker_list.parity    = rq_prec.parity;
    marker_list.frame_end = 1'b1;
  end

  function automatic logic [2:0] lq_next(input logic [2:0] index);
    return (index == 3'(LQ_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  logic [2:0] lq_wp_next;

  always_comb begin
    lq_wp_next = lq_wp;
    if (lq_marker_push) begin
      lq_wp_next = lq_next(lq_wp_next);
    end
    if (word_push[0]) begin
      lq_wp_next = lq_next(lq_wp_next);
    end
    if (word_push[1]) begin
      lq_wp_next = lq_next(lq_wp_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lq_rp    <= '0;
      lq_wp    <= '0;
      lq_count <= '0;
    end else begin
      lq_wp <= lq_wp_next;
      if (lq_pop) begin
        lq_rp <= lq_next(lq_rp);
      end
      lq_count <= lq_count + 3'(lq_marker_push) + 3'(word_push[0]) + 3'(word_push[1])
                - 3'(lq_pop);
    end
  end


  always_ff @(posedge clk) begin
    logic [2:0] wp;
    wp = lq_wp;
    if (lq_marker_push) begin
      lq_mem[wp] <= marker_list;
      wp = lq_next(wp);
    end
    if (word_push[0]) begin
      lq_mem[wp] <= word_list[0];
      wp = lq_next(wp);
    end
    if (word_push[1]) begin
      lq_mem[wp] <= word_list[1];
    end
  end

  // ===========================================================================
  // List walker: one store read a cycle
  // ===========================================================================
  logic        wk_valid;
  list_t       wk_list;
  logic [9:0]  wk_group;
  logic        wk_group_valid;
  logic [1:0]  wk_node;
  logic [5:0]  wk_left;
  logic        wk_first;
  logic [1:0]  wk_tag;
  logic [9:0]  wk_ptr;
  logic        wk_ptr_valid;

  logic [2:0]  sv;
  node_t       snode [3];
  logic [2:0]  nb_count;
  logic        nb_pop;
  logic        nb_room;

  // Pointer of the group's first node, straight from the capture register. A
  // two-bit list tag keeps a pointer of an earlier list still in flight (at
  // most three reads) from being taken by the current list.
  logic        ptr_arrive;
  logic [9:0]  ptr_value;
  logic [63:0] arrive_data;

  assign arrive_data = sq_rdata[snode[2].bank];
  assign ptr_arrive  = sv[2] & snode[2].node0 & ~snode[2].marker & (snode[2].tag == wk_tag);
  assign ptr_value   = arrive_data[63:54];

  logic [9:0]  issue_group;
  logic        issue_group_ok;
  logic        wk_marker;
  logic        wk_issue;
  logic        wk_step;
  logic        wk_end;

  // The first group of a list is its head until the first node is read.
  always_comb begin
    if (wk_first) begin
      issue_group = wk_list.head;
    end else if (wk_group_valid) begin
      issue_group = wk_group;
    end else begin
      issue_group = ptr_value;
    end
  end

  assign issue_group_ok = wk_first | wk_group_valid | ptr_arrive;
  assign wk_marker      = wk_valid & (wk_list.count == '0);
  assign nb_room        = (nb_count + 3'(sv[0]) + 3'(sv[1]) + 3'(sv[2]) - 3'(nb_pop))
                          < 3'(NB_DEPTH);

  assign sq_valid = wk_valid & ~wk_marker & issue_group_ok & nb_room;
  assign sq_bank  = issue_group[1:0];
  assign sq_row   = group_row(issue_group[9:2], wk_node);
  assign wk_issue = sq_valid & sq_grant;
  assign wk_step  = wk_issue | (wk_marker & nb_room);
  assign wk_end   = wk_marker | (wk_left == 6'd1);
  assign lq_pop   = (lq_count != '0) & (~wk_valid | (wk_step & wk_end));

  assign fq_valid = wk_issue & ((wk_node == 2'd2) | (wk_left == 6'd1));
  assign fq_group = issue_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wk_valid       <= 1'b0;
      wk_group_valid <= 1'b0;
      wk_tag         <= '0;
      wk_node        <= '0;
      wk_left        <= '0;
      wk_first       <= 1'b0;
      wk_group       <= '0;
      wk_list        <= '0;
      wk_ptr         <= '0;
      wk_ptr_valid   <= 1'b0;
    end else begin
      if (ptr_arrive) begin
        wk_ptr       <= ptr_value;
        wk_ptr_valid <= 1'b1;
      end
      if (lq_pop) begin
        wk_valid       <= 1'b1;
        wk_list        <= lq_mem[lq_rp];
        wk_group_valid <= 1'b0;
        wk_node        <= '0;
        wk_left        <= lq_mem[lq_rp].count;
        wk_first       <= 1'b1;
        wk_tag         <= wk_tag + 2'd1;
        wk_ptr_valid   <= 1'b0;
      end else if (wk_step & wk_end) begin
        wk_valid <= 1'b0;
      end else if (wk_issue) begin
        wk_left  <= wk_left - 6'd1;
        wk_first <= 1'b0;
        if (wk_node == 2'd2) begin
          // next group from the first node's pointer, latched or arriving now
          wk_node        <= '0;
          wk_ptr_valid   <= 1'b0;
          wk_group       <= wk_ptr_valid ? wk_ptr : ptr_value;
          wk_group_valid <= wk_ptr_valid | ptr_arrive;
        end else begin
          wk_node        <= wk_node + 2'd1;
          wk_group       <= issue_group;
          wk_group_valid <= 1'b1;
          if (wk_node == 2'd0) begin
            wk_ptr_valid <= 1'b0;
          end
        end
      end else if (ptr_arrive & ~wk_group_valid) begin
        wk_group       <= ptr_value;
        wk_group_valid <= 1'b1;
        wk_ptr_valid   <= 1'b0;
      end
    end
  end

  // node context into the read delay line
  node_t issue_node;

  always_comb begin
    logic [1:0] band_slot;
    band_slot                       = wk_list.cb[5:4];
    issue_node                      = '0;
    issue_node.marker               = wk_marker;
    issue_node.frame_end            = wk_list.frame_end & wk_end;
    issue_node.bank                 = issue_group[1:0];
    issue_node.node0                = wk_node == 2'd0;
    issue_node.tag                  = wk_tag;
    issue_node.desc.frame           = wk_list.parity;
    issue_node.desc.last            = wk_left == 6'd1;
    issue_node.desc.first           = wk_first;
    issue_node.desc.cb_y            = {1'b0, wk_list.py, wk_list.cb[3:2]};
    issue_node.desc.cb_x            = {1'b0, wk_list.px, wk_list.cb[1:0]};
    issue_node.desc.component       = wk_list.comp;
    issue_node.desc.resolution      = wk_list.res;
    issue_node.desc.band            = (wk_list.res == 3'd0) ? 2'd0 : band_slot + 2'd1;
    issue_node.desc.mb              = wk_list.mb;
    issue_node.desc.zero_bp         = wk_list.zero_bp;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sv <= '0;
    end else begin
      sv <= {sv[1:0], wk_step};
    end
  end

  always_ff @(posedge clk) begin
    snode[0] <= issue_node;
    snode[1] <= snode[0];
    snode[2] <= snode[1];
  end

  // ===========================================================================
  // Node buffer
  // ===========================================================================
  ready_t      nb_mem [NB_DEPTH];
  logic [1:0]  nb_rp;
  logic [1:0]  nb_wp;
  ready_t      nb_in;
  ready_t      nb_head;

  always_comb begin
    nb_in.marker          = snode[2].marker;
    nb_in.frame_end       = snode[2].frame_end;
    nb_in.desc            = snode[2].desc;
    nb_in.desc.layer      = arrive_data[53:48];
    nb_in.desc.passes     = arrive_data[47:40];
    nb_in.desc.seg_length = arrive_data[39:24];
    nb_in.desc.seg_addr   = {8'd0, arrive_data[23:0]};
  end

  assign nb_head = nb_mem[nb_rp];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nb_rp    <= '0;
      nb_wp    <= '0;
      nb_count <= '0;
    end else begin
      if (sv[2]) begin
        nb_wp <= nb_wp + 2'd1;
      end
      if (nb_pop) begin
        nb_rp <= nb_rp + 2'd1;
      end
      nb_count <= nb_count + 3'(sv[2]) - 3'(nb_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (sv[2]) begin
      nb_mem[nb_wp] <= nb_in;
    end
  end

  // ===========================================================================
  // Drain register: direct records between lists, list nodes in order
  // ===========================================================================
  descriptor_t dreg;
  logic        dreg_valid;
  logic [3:0]  dreg_stamp;
  logic        dreg_qualified;
  logic        mid_list;
  logic        end_wait;
  logic        end_parity;
  logic        skid_valid;
  logic        dreg_load_ok;
  logic        take_direct;
  logic        take_node;
  logic        take_marker;
  logic        quiet;
  logic [3:0]  ready_history;

  assign dreg_load_ok = ~dreg_valid | ~skid_valid;
  assign dq_ready     = dreg_load_ok & ~mid_list & ~end_wait;
  assign take_direct  = dq_valid & dq_ready;
  assign take_node    = ~take_direct & (nb_count != '0) & ~nb_head.marker & dreg_load_ok
                      & ~end_wait;
  assign take_marker  = ~take_direct & (nb_count != '0) & nb_head.marker & ~end_wait;
  assign nb_pop       = take_node | take_marker;

  // probe conditions: nothing waiting in the drain, no list under way
  // desc_ready enters only as its registered copy, so the port input loads the
  // output and skid registers alone.
  assign quiet = ~mid_list & (nb_count == '0) & (sv == '0) & ~wk_valid & ~skid_valid
               & ready_history[0];

  assign drain_quiet = quiet & (lq_count == '0) & (tv == '0) & ~rq_valid & ~end_wait
                     & ~drain_frame_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dreg_valid     <= 1'b0;
      dreg_qualified <= 1'b0;
      dreg_stamp     <= '0;
      dreg           <= '0;
      mid_list       <= 1'b0;
      end_wait       <= 1'b0;
      end_parity     <= 1'b0;
    end else begin
      if (take_direct) begin
        dreg_valid     <= 1'b1;
        dreg           <= dq_desc;
        dreg_stamp     <= dq_stamp;
        dreg_qualified <= dq_fresh & quiet;
      end else if (take_node) begin
        dreg_valid     <= 1'b1;
        dreg           <= nb_head.desc;
        dreg_qualified <= 1'b0;
        mid_list       <= ~nb_head.desc.last;
      end else if (~skid_valid) begin
        dreg_valid <= 1'b0;
      end
      if ((take_node & nb_head.frame_end) | take_marker) begin
        end_wait   <= 1'b1;
        end_parity <= nb_head.desc.frame;
      end
      if (frame_done_valid) begin
        end_wait <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Descriptor build, output register and skid buffer
  // ===========================================================================
  descriptor_t built;
  descriptor_t skid;
  descriptor_t out;

  always_comb begin
    built          = dreg;
    built.seg_addr = base[dreg.frame] + dreg.seg_addr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      skid_valid <= 1'b0;
      out        <= '0;
      skid       <= '0;
    end else begin
      if (~desc_valid | desc_ready) begin
        if (skid_valid) begin
          out        <= skid;
          skid_valid <= 1'b0;
          desc_valid <= 1'b1;
        end else begin
          out        <= built;
          desc_valid <= dreg_valid;
        end
      end else if (dreg_valid & ~skid_valid) begin
        skid       <= built;
        skid_valid <= 1'b1;
      end
    end
  end

  assign desc_data = out;

  // ===========================================================================
  // Frame end and latency probe
  // ===========================================================================
  logic [1:0] frames_open;
  logic       frame_open_push;

  assign frame_open_push  = rq_pop & rq_prec.last;
  assign drain_frame_busy = frames_open != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_open       <= '0;
      frame_done_valid  <= 1'b0;
      frame_done_parity <= 1'b0;
      lat_rd_valid      <= 1'b0;
      lat_rd_cycles     <= '0;
      ready_history     <= '0;
    end else begin
      ready_history <= {ready_history[2:0], desc_ready};
      frame_done_valid <= 1'b0;
      if (end_wait & ~frame_done_valid & ~dreg_valid & ~desc_valid & ~skid_valid) begin
        frame_done_valid  <= 1'b1;
        frame_done_parity <= end_parity;
      end
      frames_open <= frames_open + 2'(frame_open_push) - 2'(frame_done_valid);

      lat_rd_valid <= 1'b0;
      // A sample counts only if desc_ready stayed high since the record was
      // accepted by the merge.
      if (dreg_valid & dreg_qualified & ~skid_valid & (~desc_valid | desc_ready)
          & (&ready_history)) begin
        lat_rd_valid  <= 1'b1;
        lat_rd_cycles <= stamp - dreg_stamp + 4'd1;
      end
    end
  end

endmodule
