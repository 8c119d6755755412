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

  // Descriptor fields that do not come from the node word
  typedef struct packed {
    logic        frame;
    logic        last;
    logic        first;
    logic [5:0]  cb_y;
    logic [5:0]  cb_x;
    logic [1:0]  component;
    logic [2:0]  resolution;
    logic [1:0]  band;
    logic [4:0]  mb;
    logic [4:0]  zero_bp;
  } context_t;

  // Descriptor before the frame base is added
  typedef struct packed {
    context_t    ctx;
    logic [5:0]  layer;
    logic [7:0]  passes;
    logic [15:0] seg_length;
    logic [23:0] seg_offset;
  } item_t;

  // Per-node context carried with each store read
  typedef struct packed {
    logic        marker;
    logic        frame_end;
    logic [1:0]  bank;
    logic        node0;
    logic [1:0]  tag;
    context_t    ctx;
  } node_t;

  // Precinct fields carried with each table read
  typedef struct packed {
    logic [1:0]      comp;
    logic [2:0]      res;
    logic [3:0]      px;
    logic [3:0]      py;
    logic [2:0][4:0] mb;
    logic            parity;
  } table_prec_t;

  function automatic logic [8:0] group_row(input logic [7:0] block,
                                           input logic [1:0] node);
    return 9'({block, 1'b0}) + 9'(block) + 9'(node);
  endfunction

  // Node buffer entry
  typedef struct packed {
    logic        marker;
    logic        frame_end;
    item_t       item;
  } ready_t;

  // ===========================================================================
  // Frame bases
  // ===========================================================================
  logic [31:0] base [2];

  for (genvar i = 0; i < 2; i++) begin : g_base
    t2p_hd_load_reg #(
      .WIDTH (32)
    ) u_base (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (fb_valid & (fb_parity == 1'(i))),
      .d     (fb_base),
      .q     (base[i])
    );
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
  logic [1:0]   tslot;
  logic [9:0]   tzbp   [1:2];
  logic         tfe    [3];
  table_prec_t  tprec  [3];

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
  // The zero bit-planes are looked up a cycle after the table read issues,
  // from registers, to keep the pair pick out of the lookup. The queue can
  // sweep into a popped slot two cycles after the pop at the earliest.
  assign zq_slot  = tslot;
  assign zq_pair  = tpair[0];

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
    tslot    <= rq_slot;
    tzbp[1]  <= zq_zero_bp;
    tzbp[2]  <= tzbp[1];
    tfe[0]   <= tr_last_pair & rq_prec.last;
    tprec[0].comp   <= rq_prec.comp;
    tprec[0].res    <= rq_prec.res;
    tprec[0].px     <= rq_prec.px;
    tprec[0].py     <= rq_prec.py;
    tprec[0].mb     <= rq_prec.mb;
    tprec[0].parity <= rq_prec.parity;
    for (int i = 1; i < 3; i++) begin
      tpair[i] <= tpair[i-1];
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


  // A marker never meets a table word, so at most two lists enter a cycle.
  logic  lq_first_push;
  logic  lq_second_push;
  list_t lq_first;

  assign lq_first_push  = lq_marker_push | word_push[0] | word_push[1];
  assign lq_second_push = word_push[0] & word_push[1];
  assign lq_first       = word_push[0] ? word_list[0] : (word_push[1] ? word_list[1] : marker_list);

  for (genvar i = 0; i < LQ_DEPTH; i++) begin : g_list
    logic second_here;

    assign second_here = lq_second_push & (lq_next(lq_wp) == 3'(i));

    t2p_hd_load_reg #(
      .WIDTH ($bits(list_t))
    ) u_entry (
      .clk   (clk),
      .rst_n (rst_n),
      .load  ((lq_first_push & (lq_wp == 3'(i))) | second_here),
      .d     (second_here ? word_list[1] : lq_first),
      .q     (lq_mem[i])
    );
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
      wk_ptr_valid   <= 1'b0;
    end else begin
      if (ptr_arrive) begin
        wk_ptr_valid <= 1'b1;
      end
      if (lq_pop) begin
        wk_valid       <= 1'b1;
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
          wk_group_valid <= wk_ptr_valid | ptr_arrive;
        end else begin
          wk_node        <= wk_node + 2'd1;
          wk_group_valid <= 1'b1;
          if (wk_node == 2'd0) begin
            wk_ptr_valid <= 1'b0;
          end
        end
      end else if (ptr_arrive & ~wk_group_valid) begin
        wk_group_valid <= 1'b1;
        wk_ptr_valid   <= 1'b0;
      end
    end
  end

  // pointer of the next group
  logic       wk_ptr_load;
  logic [9:0] wk_ptr_next;
  logic       wk_ptr_clk;

  assign wk_ptr_load = ptr_arrive;
  assign wk_ptr_next = ptr_value;

  t2p_clock_gate u_wk_ptr_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (wk_ptr_load),
    .test_en (1'b0),
    .gclk    (wk_ptr_clk)
  );

  always_ff @(posedge wk_ptr_clk or negedge rst_n) begin
    if (!rst_n) begin
      wk_ptr <= '0;
    end else begin
      wk_ptr <= wk_ptr_next;
    end
  end

  // group being walked, in the walker's order of arms
  logic       wk_group_hold;
  logic       wk_group_step;
  logic       wk_group_arrive;

  assign wk_group_hold   = lq_pop | (wk_step & wk_end);
  assign wk_group_step   = ~wk_group_hold & wk_issue;
  assign wk_group_arrive = ~wk_group_hold & ~wk_issue & ptr_arrive & ~wk_group_valid;

  logic       wk_group_load;
  logic [9:0] wk_group_next;
  logic       wk_group_clk;

  assign wk_group_load = wk_group_step || wk_group_arrive;

  always_comb begin
    wk_group_next = wk_group;
    if (wk_group_step) begin
      if (wk_node == 2'd2) begin
        wk_group_next = wk_ptr_valid ? wk_ptr : ptr_value;
      end else begin
        wk_group_next = issue_group;
      end
    end else if (wk_group_arrive) begin
      wk_group_next = ptr_value;
    end
  end

  t2p_clock_gate u_wk_group_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (wk_group_load),
    .test_en (1'b0),
    .gclk    (wk_group_clk)
  );

  always_ff @(posedge wk_group_clk or negedge rst_n) begin
    if (!rst_n) begin
      wk_group <= '0;
    end else begin
      wk_group <= wk_group_next;
    end
  end

  t2p_hd_load_reg #(
    .WIDTH ($bits(list_t))
  ) u_walk_list (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (lq_pop),
    .d     (lq_mem[lq_rp]),
    .q     (wk_list)
  );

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
    issue_node.ctx.frame            = wk_list.parity;
    issue_node.ctx.last             = wk_left == 6'd1;
    issue_node.ctx.first            = wk_first;
    issue_node.ctx.cb_y             = {wk_list.py, wk_list.cb[3:2]};
    issue_node.ctx.cb_x             = {wk_list.px, wk_list.cb[1:0]};
    issue_node.ctx.component        = wk_list.comp;
    issue_node.ctx.resolution       = wk_list.res;
    issue_node.ctx.band             = (wk_list.res == 3'd0) ? 2'd0 : band_slot + 2'd1;
    issue_node.ctx.mb               = wk_list.mb;
    issue_node.ctx.zero_bp          = wk_list.zero_bp;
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
    nb_in.item.ctx        = snode[2].ctx;
    nb_in.item.layer      = arrive_data[53:48];
    nb_in.item.passes     = arrive_data[47:40];
    nb_in.item.seg_length = arrive_data[39:24];
    nb_in.item.seg_offset = arrive_data[23:0];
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

  for (genvar i = 0; i < NB_DEPTH; i++) begin : g_node
    t2p_hd_load_reg #(
      .WIDTH ($bits(ready_t))
    ) u_entry (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (sv[2] & (nb_wp == 2'(i))),
      .d     (nb_in),
      .q     (nb_mem[i])
    );
  end

  // ===========================================================================
  // Drain register: direct records between lists, list nodes in order
  // ===========================================================================
  item_t       dreg;
  item_t       direct_item;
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
  logic        direct_sel;
  logic        take_marker;
  logic        quiet;
  logic [3:0]  ready_run;

  assign dreg_load_ok = ~dreg_valid | ~skid_valid;
  assign dq_ready     = dreg_load_ok & ~mid_list & ~end_wait;
  assign take_direct  = dq_valid & dq_ready;
  assign take_node    = ~take_direct & (nb_count != '0) & ~nb_head.marker & dreg_load_ok
                      & ~end_wait;
  // A frame end waits for a straight record of its frame still in the append
  // register, because end_wait would hold that record out of the drain.
  assign take_marker  = ~dq_valid & (nb_count != '0) & nb_head.marker & ~end_wait;
  assign nb_pop       = take_node | take_marker;

  // Whenever the drain register loads, this select equals take_direct, and
  // it does not wait for the output and skid registers.
  assign direct_sel   = dq_valid & ~mid_list;

  // probe conditions: nothing waiting in the drain, no list under way
  // desc_ready enters only as its registered run length, so the port input
  // loads the output and skid registers alone.
  assign quiet = ~mid_list & (nb_count == '0) & (sv == '0) & ~wk_valid & ~skid_valid
               & (ready_run != '0);

  assign drain_quiet = quiet & (lq_count == '0) & (tv == '0) & ~rq_valid & ~end_wait
                     & ~drain_frame_busy;

  always_comb begin
    direct_item.ctx.frame      = dq_desc.frame;
    direct_item.ctx.last       = dq_desc.last;
    direct_item.ctx.first      = dq_desc.first;
    direct_item.ctx.cb_y       = dq_desc.cb_y[5:0];
    direct_item.ctx.cb_x       = dq_desc.cb_x[5:0];
    direct_item.ctx.component  = dq_desc.component;
    direct_item.ctx.resolution = dq_desc.resolution;
    direct_item.ctx.band       = dq_desc.band;
    direct_item.ctx.mb         = dq_desc.mb;
    direct_item.ctx.zero_bp    = dq_desc.zero_bp;
    direct_item.layer          = dq_desc.layer;
    direct_item.passes         = dq_desc.passes;
    direct_item.seg_length     = dq_desc.seg_length;
    direct_item.seg_offset     = dq_desc.seg_addr[23:0];
  end

  t2p_hd_load_reg #(
    .WIDTH ($bits(item_t) + 4)
  ) u_drain_reg (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (take_direct | take_node),
    .d     (direct_sel ? {direct_item, dq_stamp} : {nb_head.item, dreg_stamp}),
    .q     ({dreg, dreg_stamp})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dreg_valid     <= 1'b0;
      dreg_qualified <= 1'b0;
      mid_list       <= 1'b0;
      end_wait       <= 1'b0;
      end_parity     <= 1'b0;
    end else begin
      if (take_direct) begin
        dreg_valid     <= 1'b1;
        dreg_qualified <= dq_fresh & quiet;
      end else if (take_node) begin
        dreg_valid     <= 1'b1;
        dreg_qualified <= 1'b0;
        mid_list       <= ~nb_head.item.ctx.last;
      end else if (~skid_valid) begin
        dreg_valid <= 1'b0;
      end
      if ((take_node & nb_head.frame_end) | take_marker) begin
        end_wait   <= 1'b1;
        end_parity <= nb_head.item.ctx.frame;
      end
      if (frame_done_valid) begin
        end_wait <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Descriptor build, output register and skid buffer
  // ===========================================================================
  // The top bits of the code-block position are always zero and are not held.
  typedef struct packed {
    context_t    ctx;
    logic [5:0]  layer;
    logic [7:0]  passes;
    logic [15:0] seg_length;
    logic [31:0] seg_addr;
  } out_t;

  out_t built;
  out_t skid;
  out_t out;
  logic out_load;

  always_comb begin
    built.ctx        = dreg.ctx;
    built.layer      = dreg.layer;
    built.passes     = dreg.passes;
    built.seg_length = dreg.seg_length;
    built.seg_addr   = base[dreg.ctx.frame] + {8'd0, dreg.seg_offset};
  end

  assign out_load = (~desc_valid | desc_ready) & (skid_valid | dreg_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (~desc_valid | desc_ready) begin
        if (skid_valid) begin
          skid_valid <= 1'b0;
          desc_valid <= 1'b1;
        end else begin
          desc_valid <= dreg_valid;
        end
      end else if (dreg_valid & ~skid_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  t2p_hd_load_reg #(
    .WIDTH ($bits(out_t))
  ) u_output (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (out_load),
    .d     (skid_valid ? skid : built),
    .q     (out)
  );

  t2p_hd_load_reg #(
    .WIDTH ($bits(out_t))
  ) u_skid (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (desc_valid & ~desc_ready & dreg_valid & ~skid_valid),
    .d     (built),
    .q     (skid)
  );

  always_comb begin
    desc_data            = '0;
    desc_data[31:0]      = out.seg_addr;
    desc_data[47:32]     = out.seg_length;
    desc_data[55:48]     = out.passes;
    desc_data[60:56]     = out.ctx.zero_bp;
    desc_data[65:61]     = out.ctx.mb;
    desc_data[67:66]     = out.ctx.band;
    desc_data[70:68]     = out.ctx.resolution;
    desc_data[72:71]     = out.ctx.component;
    desc_data[78:73]     = out.ctx.cb_x;
    desc_data[85:80]     = out.ctx.cb_y;
    desc_data[92:87]     = out.layer;
    desc_data[93]        = out.ctx.first;
    desc_data[94]        = out.ctx.last;
    desc_data[95]        = out.ctx.frame;
  end

  // ===========================================================================
  // Frame end and latency probe
  // ===========================================================================
  // The release of a frame's last precinct is counted a cycle later and holds
  // the straight path in between.
  logic [1:0] frames_open;
  logic       frame_open_push;

  assign drain_frame_busy = (frames_open != '0) | frame_open_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_open       <= '0;
      frame_open_push   <= 1'b0;
      frame_done_valid  <= 1'b0;
      frame_done_parity <= 1'b0;
      lat_rd_valid      <= 1'b0;
      lat_rd_cycles     <= '0;
      ready_run         <= '0;
    end else begin
      if (!desc_ready) begin
        ready_run <= '0;
      end else if (ready_run != 4'hf) begin
        ready_run <= ready_run + 4'd1;
      end
      frame_done_valid <= 1'b0;
      if (end_wait & ~frame_done_valid & ~dreg_valid & ~desc_valid & ~skid_valid) begin
        frame_done_valid  <= 1'b1;
        frame_done_parity <= end_parity;
      end
      frame_open_push <= rq_pop & rq_prec.last;
      frames_open     <= frames_open + 2'(frame_open_push) - 2'(frame_done_valid);

      lat_rd_valid <= 1'b0;
      // A sample counts only if desc_ready stayed high from the cycle the merge
      // accepted the record, because a low cycle there delays every descriptor
      // behind it.
      if (dreg_valid & dreg_qualified & ~skid_valid & (~desc_valid | desc_ready)
          & (ready_run >= (stamp - dreg_stamp))) begin
        lat_rd_valid  <= 1'b1;
        lat_rd_cycles <= stamp - dreg_stamp + 4'd1;
      end
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  a_direct_select : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (take_direct | take_node) |-> (direct_sel == take_direct));

  // Straight records of a frame come ahead of its end.
  a_end_after_direct : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (take_marker | (take_node & nb_head.frame_end)) |-> !dq_valid);

  // A base loads only once no record of the frame before it on that parity
  // can still be built.
  a_base_unused : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fb_valid |-> !(dq_valid && (dq_desc.frame == fb_parity))
                 && !(dreg_valid && (dreg.ctx.frame == fb_parity))
                 && !((nb_count != '0) && (nb_head.item.ctx.frame == fb_parity)));

endmodule
