// -----------------------------------------------------------------------------
// t2p_limit_invariants.sv : induction invariants for mutant 109
// -----------------------------------------------------------------------------

module t2p_limit_invariants (
  input logic [4:0]  state,
  input logic [1:0]  phase,
  input logic [2:0]  kind,
  input logic [15:0] segment_length,
  input logic [15:0] segment_index,
  input logic [31:0] limit_pos,
  input logic [31:0] tp_end,
  input logic [31:0] tp_end_next
);

  // encodings of the reader's state_t, phase_t and kind_t
  localparam logic [4:0] LEN0  = 5'd6;
  localparam logic [4:0] LEN1  = 5'd7;
  localparam logic [4:0] BODY  = 5'd8;
  localparam logic [4:0] SOD2  = 5'd10;
  localparam logic [1:0] TILE1 = 2'd1;
  localparam logic [1:0] TILE2 = 2'd2;
  localparam logic [2:0] SOT   = 3'd6;

  logic in_tile;
  logic sot_segment;
  logic sod2_held;
  logic tile_held;
  logic segment_held;

  assign in_tile     = (phase == TILE1) || (phase == TILE2);
  assign sot_segment = (kind == SOT) && ((state == LEN0) || (state == LEN1) || (state == BODY));

  // Between the SOT segment's last byte and the second SOD, the fetch limit
  // holds the tile-part end, which no segment of the tile-part header moves.
  assign sod2_held = (state != SOD2) || (phase == TILE2);
  assign tile_held = !in_tile || (!sot_segment && (limit_pos == tp_end_next) && (tp_end_next == tp_end + 32'd1));

  // the tile-part end is loaded two bytes before the SOT segment's last
  assign segment_held = !((state == BODY) && (kind == SOT)) ||
                        ((segment_length == 16'd10) &&
                         ((segment_index != 16'd7) || (tp_end_next == tp_end + 32'd1)));

  (* keep *) logic held;
  assign held = sod2_held && tile_held && segment_held;

endmodule

bind t2p_marker_reader_miter t2p_limit_invariants u_invariants (
  .state          (u_gold.state_q),
  .phase          (u_gold.phase_q),
  .kind           (u_gold.kind_q),
  .segment_length (u_gold.seg_len_q),
  .segment_index  (u_gold.seg_idx_q),
  .limit_pos      (u_gold.limit_pos_q),
  .tp_end         (u_gold.tp_end_q),
  .tp_end_next    (u_gold.tp_end_next_q)
);
