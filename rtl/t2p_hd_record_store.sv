// -----------------------------------------------------------------------------
// t2p_hd_record_store.sv : per-packet record slots and record output
// -----------------------------------------------------------------------------

module t2p_hd_record_store
  import t2p_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [5:0]  wr_index,
  input  logic [29:0] wr_data,
  output logic [47:0] slot_busy,
  input  logic        load_valid,
  output logic        load_ready,
  input  logic [47:0] load_mask,
  input  logic [23:0] load_base,
  input  logic [1:0]  load_layer,
  input  logic        load_res0,
  output logic        rec_valid,
  input  logic        rec_ready,
  output record_t     rec_data
);

  // ===========================================================================
  // Slots, one per code-block: {first, zero_bp[4:0], passes[7:0], length[15:0]}
  // ===========================================================================
  logic [29:0] slot_q [48];

  for (genvar i = 0; i < 48; i++) begin : g_slot
    logic slot_en;
    logic slot_clk;

    assign slot_en = wr_en && (wr_index == 6'(i));

    t2p_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (slot_en),
      .test_en (1'b0),
      .gclk    (slot_clk)
    );

    logic [29:0] data_q;

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= wr_data;
      end
    end

    assign slot_q[i] = data_q;
  end

  // ===========================================================================
  // Packet being sent
  // ===========================================================================
  logic [47:0] mask_q;
  logic        empty_pending_q;
  logic [23:0] next_offset_q;
  logic [1:0]  layer_q;
  logic        res0_q;

  // pick stage
  logic        pick_valid_q;
  logic [5:0]  pick_index_q;
  logic        pick_last_q;
  logic        pick_empty_q;

  logic [29:0] pick_data;

  logic        out_advance;
  logic        pick_advance;
  logic        pick_found;
  logic [5:0]  pick_index;
  logic [47:0] pick_onehot;
  logic [47:0] mask_left;

  assign out_advance  = !rec_valid || rec_ready;
  assign pick_advance = !pick_valid_q || out_advance;
  assign load_ready   = (mask_q == '0) && !empty_pending_q && !pick_valid_q;
  assign pick_data    = slot_q[pick_index_q];

  always_comb begin
    pick_found  = 1'b0;
    pick_index  = '0;
    pick_onehot = '0;
    for (int i = 47; i >= 0; i--) begin
      if (mask_q[i]) begin
        pick_found = 1'b1;
        pick_index = 6'(i);
      end
    end
    if (pick_found) begin
      pick_onehot[pick_index] = 1'b1;
    end
    mask_left = mask_q & ~pick_onehot;
  end

  record_t rec_d;

  always_comb begin
    rec_d           = '0;
    rec_d.layer_tag = layer_q;
    rec_d.empty     = pick_empty_q;
    rec_d.last      = pick_last_q;
    if (!pick_empty_q) begin
      rec_d.first      = pick_data[29];
      rec_d.cb_x       = pick_index_q[1:0];
      rec_d.cb_y       = pick_index_q[3:2];
      rec_d.band       = res0_q ? 2'd0 : pick_index_q[5:4] + 2'd1;
      rec_d.zero_bp    = pick_data[28:24];
      rec_d.passes     = pick_data[23:16];
      rec_d.seg_length = pick_data[15:0];
      rec_d.seg_offset = next_offset_q;
    end
  end

  t2p_hd_load_reg #(
    .WIDTH ($bits(record_t))
  ) u_record (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (out_advance && pick_valid_q),
    .d     (rec_d),
    .q     (rec_data)
  );

  always_comb begin
    slot_busy = mask_q;
    if (pick_valid_q && !pick_empty_q) begin
      slot_busy[pick_index_q] = 1'b1;
    end
  end

  // ===========================================================================
  // Pick and output stages
  // ===========================================================================
  logic        packet_load;
  logic        pick_take;
  logic        offset_step;

  assign packet_load = load_valid && load_ready;
  assign pick_take   = pick_advance && !empty_pending_q && pick_found;
  assign offset_step = out_advance && pick_valid_q && !pick_empty_q;

  // pending slot mask
  logic        mask_load;
  logic [47:0] mask_next;
  logic        mask_clk;

  assign mask_load = packet_load || pick_take;

  always_comb begin
    mask_next = mask_q;
    if (packet_load) begin
      mask_next = load_mask;
    end
    if (pick_take) begin
      mask_next = mask_left;
    end
  end

  t2p_clock_gate u_mask_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (mask_load),
    .test_en (1'b0),
    .gclk    (mask_clk)
  );

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_q <= '0;
    end else begin
      mask_q <= mask_next;
    end
  end

  // segment offset of the next record
  logic        next_offset_load;
  logic [23:0] next_offset_next;
  logic        next_offset_clk;

  assign next_offset_load = packet_load || offset_step;

  always_comb begin
    next_offset_next = next_offset_q;
    if (packet_load) begin
      next_offset_next = load_base;
    end
    if (offset_step) begin
      next_offset_next = next_offset_q + {8'd0, pick_data[15:0]};
    end
  end

  t2p_clock_gate u_next_offset_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (next_offset_load),
    .test_en (1'b0),
    .gclk    (next_offset_clk)
  );

  always_ff @(posedge next_offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_offset_q <= '0;
    end else begin
      next_offset_q <= next_offset_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty_pending_q <= 1'b0;
      layer_q         <= '0;
      res0_q          <= 1'b0;
      pick_valid_q    <= 1'b0;
      pick_index_q    <= '0;
      pick_last_q     <= 1'b0;
      pick_empty_q    <= 1'b0;
      rec_valid       <= 1'b0;
    end else begin
      // hand-over of a decoded packet
      if (packet_load) begin
        empty_pending_q <= (load_mask == '0);
        layer_q         <= load_layer;
        res0_q          <= load_res0;
      end

      // pick the lowest pending slot
      if (pick_advance) begin
        if (empty_pending_q) begin
          pick_valid_q    <= 1'b1;
          pick_empty_q    <= 1'b1;
          pick_last_q     <= 1'b1;
          pick_index_q    <= '0;
          empty_pending_q <= 1'b0;
        end else if (pick_found) begin
          pick_valid_q <= 1'b1;
          pick_empty_q <= 1'b0;
          pick_last_q  <= (mask_left == '0);
          pick_index_q <= pick_index;
        end else begin
          pick_valid_q <= 1'b0;
        end
      end

      // record register
      if (out_advance) begin
        rec_valid <= pick_valid_q;
      end
    end
  end

endmodule
