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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 48; i++) begin
        slot_q[i] <= '0;
      end
    end else if (wr_en) begin
      slot_q[wr_index] <= wr_data;
    end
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

  // read stage
  logic        read_valid_q;
  logic [5:0]  read_index_q;
  logic        read_last_q;
  logic        read_empty_q;
  logic [29:0] read_data_q;

  logic        out_advance;
  logic        read_advance;
  logic        pick_advance;
  logic        pick_found;
  logic [5:0]  pick_index;
  logic [47:0] pick_onehot;
  logic [47:0] mask_left;

  assign out_advance  = !rec_valid || rec_ready;
  assign read_advance = !read_valid_q || out_advance;
  assign pick_advance = !pick_valid_q || read_advance;
  assign load_ready   = (mask_q == '0) && !empty_pending_q && !pick_valid_q && !read_valid_q;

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

  always_comb begin
    slot_busy = mask_q;
    if (pick_valid_q && !pick_empty_q) begin
      slot_busy[pick_index_q] = 1'b1;
    end
  end

  // ===========================================================================
  // Pick, read and output stages
  // ===========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_q          <= '0;
      empty_pending_q <= 1'b0;
      next_offset_q   <= '0;
      layer_q         <= '0;
      res0_q          <= 1'b0;
      pick_valid_q    <= 1'b0;
      pick_index_q    <= '0;
      pick_last_q     <= 1'b0;
      pick_empty_q    <= 1'b0;
      read_valid_q    <= 1'b0;
      read_index_q    <= '0;
      read_last_q     <= 1'b0;
      read_empty_q    <= 1'b0;
      read_data_q     <= '0;
      rec_valid       <= 1'b0;
      rec_data        <= '0;
    end else begin
      // hand-over of a decoded packet
      if (load_valid && load_ready) begin
        mask_q          <= load_mask;
        empty_pending_q <= (load_mask == '0);
        next_offset_q   <= load_base;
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
          mask_q       <= mask_left;
        end else begin
          pick_valid_q <= 1'b0;
        end
      end

      // read the slot
      if (read_advance) begin
        read_valid_q <= pick_valid_q;
        if (pick_valid_q) begin
          read_index_q <= pick_index_q;
          read_last_q  <= pick_last_q;
          read_empty_q <= pick_empty_q;
          read_data_q  <= slot_q[pick_index_q];
        end
      end

      // record register
      if (out_advance) begin
        rec_valid <= read_valid_q;
        if (read_valid_q) begin
          rec_data.layer_tag <= layer_q;
          rec_data.empty     <= read_empty_q;
          rec_data.last      <= read_last_q;
          if (read_empty_q) begin
            rec_data.first      <= 1'b0;
            rec_data.cb_x       <= '0;
            rec_data.cb_y       <= '0;
            rec_data.band       <= '0;
            rec_data.zero_bp    <= '0;
            rec_data.passes     <= '0;
            rec_data.seg_length <= '0;
            rec_data.seg_offset <= '0;
          end else begin
            rec_data.first      <= read_data_q[29];
            rec_data.cb_x       <= read_index_q[1:0];
            rec_data.cb_y       <= read_index_q[3:2];
            rec_data.band       <= res0_q ? 2'd0 : read_index_q[5:4] + 2'd1;
            rec_data.zero_bp    <= read_data_q[28:24];
            rec_data.passes     <= read_data_q[23:16];
            rec_data.seg_length <= read_data_q[15:0];
            rec_data.seg_offset <= next_offset_q;
            next_offset_q       <= next_offset_q + {8'd0, read_data_q[15:0]};
          end
        end
      end
    end
  end

endmodule
