// -----------------------------------------------------------------------------
// t2p_threshold_invariants.sv : induction invariants for mutant 107
// -----------------------------------------------------------------------------

module t2p_threshold_invariants
  import t2p_pkg::*;
(
  input logic [4:0]      phase,
  input logic            precinct_valid,
  input prec_t           precinct,
  input logic [5:0]      code_block,
  input logic            error,
  input logic            started,
  input logic [5:0]      layer,
  input logic [5:0]      gold_threshold,
  input logic [5:0]      mutant_threshold,
  input logic [2:0][6:0] gold_path_n,
  input logic [2:0][6:0] mutant_path_n,
  input logic [2:0][7:0] gold_path_mask,
  input logic [2:0][7:0] mutant_path_mask,

  // prepared paths' lower bounds and their use
  input logic            inclusion_ready,
  input logic            zero_ready,
  input logic [2:0]      inclusion_known,
  input logic [2:0]      zero_known,
  input logic [2:0][5:0] gold_inclusion_low,
  input logic [2:0][5:0] mutant_inclusion_low,
  input logic [2:0][4:0] gold_zero_low,
  input logic [2:0][4:0] mutant_zero_low,
  input logic [6:0]      gold_lblock,
  input logic [6:0]      mutant_lblock,

  // tag tree nodes of three bands
  input logic [2:0]             inclusion_root_known,
  input logic [2:0][5:0]        gold_inclusion_root,
  input logic [2:0][5:0]        mutant_inclusion_root,
  input logic [2:0][3:0]        inclusion_mid_known,
  input logic [2:0][3:0][5:0]   gold_inclusion_mid,
  input logic [2:0][3:0][5:0]   mutant_inclusion_mid,
  input logic [2:0][15:0]       inclusion_leaf_known,
  input logic [2:0][15:0][5:0]  gold_inclusion_leaf,
  input logic [2:0][15:0][5:0]  mutant_inclusion_leaf,
  input logic [2:0]             zero_root_known,
  input logic [2:0][3:0]        zero_mid_known,
  input logic [2:0][3:0][4:0]   gold_zero_mid,
  input logic [2:0][3:0][4:0]   mutant_zero_mid
);

  // encodings of the decoder's phase_t
  localparam logic [4:0] IDLE  = 5'd0;
  localparam logic [4:0] START = 5'd1;
  localparam logic [4:0] BIT0  = 5'd4;
  localparam logic [4:0] INCL  = 5'd5;
  localparam logic [4:0] ZBP   = 5'd6;
  localparam logic [4:0] PASS  = 5'd7;
  localparam logic [4:0] LBLK  = 5'd8;
  localparam logic [4:0] LEN   = 5'd9;
  localparam logic [4:0] ERR   = 5'd16;

  logic gold_held;
  logic mutant_held;
  logic error_held;
  logic path_held;

  // The decoder loads the threshold as it leaves IDLE, and the mutant in
  // every other cycle, so the mutant lags by one cycle in START alone.
  assign gold_held   = (phase == IDLE) || (phase == ERR) || (gold_threshold == layer + 6'd1);
  assign mutant_held = (phase == IDLE) || (phase == START) || (phase == ERR) ||
                       (mutant_threshold == layer + 6'd1);
  assign error_held  = (phase != ERR) || error;

  // A precinct start loads the lower bound of most nodes with whatever the
  // write port holds, which differs between the copies. A node is equal in
  // both once it or its parent is known, and the first node of each level
  // of the inclusion tree is cleared.
  logic nodes_held;

  always_comb begin
    nodes_held = 1'b1;
    for (int b = 0; b < 3; b++) begin
      if (gold_inclusion_root[b] != mutant_inclusion_root[b]) begin
        nodes_held = 1'b0;
      end
      for (int m = 0; m < 4; m++) begin
        if (((m == 0) || inclusion_root_known[b] || inclusion_mid_known[b][m]) &&
            (gold_inclusion_mid[b][m] != mutant_inclusion_mid[b][m])) begin
          nodes_held = 1'b0;
        end
        if ((zero_root_known[b] || zero_mid_known[b][m]) &&
            (gold_zero_mid[b][m] != mutant_zero_mid[b][m])) begin
          nodes_held = 1'b0;
        end
      end
      for (int n = 0; n < 16; n++) begin
        if (((n == 0) || inclusion_mid_known[b][2 * ((n >> 3) & 1) + ((n >> 1) & 1)] ||
             inclusion_leaf_known[b][n]) &&
            (gold_inclusion_leaf[b][n] != mutant_inclusion_leaf[b][n])) begin
          nodes_held = 1'b0;
        end
      end
    end
  end

  // The first step of a tree phase reads the bound of the highest node that
  // is not known.
  logic [1:0] inclusion_level;
  logic [1:0] zero_level;
  logic       bounds_held;

  assign inclusion_level = inclusion_known[2] ? (inclusion_known[1] ? 2'd0 : 2'd1) : 2'd2;
  assign zero_level      = zero_known[2] ? (zero_known[1] ? 2'd0 : 2'd1) : 2'd2;

  // the threshold's share of the inclusion path, at the level read
  assign path_held = (phase != INCL) || started || !inclusion_ready ||
                     ((gold_path_n[inclusion_level] == mutant_path_n[inclusion_level]) &&
                      (gold_path_mask[inclusion_level] == mutant_path_mask[inclusion_level]));

  // A known leaf's bound field holds its Lblock, which a skipped
  // code-block also loads into lblk_q and leaves unused.
  assign bounds_held = ((phase != INCL) || started || !inclusion_ready ||
                        ((gold_inclusion_low[inclusion_level] == mutant_inclusion_low[inclusion_level]) &&
                         (!inclusion_known[0] || (gold_inclusion_low[0] == mutant_inclusion_low[0])))) &&
                       ((phase != ZBP) || started || !zero_ready ||
                        (gold_zero_low[zero_level] == mutant_zero_low[zero_level])) &&
                       (((phase != ZBP) && (phase != PASS) && (phase != LBLK)) ||
                        (gold_lblock == mutant_lblock));

  // A band whose tree has fewer than three levels is read from its first
  // middle node or leaf, which needs the code-block inside the band.
  logic       first_found;
  logic [5:0] first_block;
  logic [1:0] band;
  logic       before_first;
  logic       in_decode;
  logic       blocks_held;

  always_comb begin
    first_found = 1'b0;
    first_block = '0;
    for (int b = 0; b < 3; b++) begin
      if (!first_found && ((b == 0) || !precinct.res0) && (precinct.cbw[b] != 3'd0) &&
          (precinct.cbh[b] != 3'd0)) begin
        first_found = 1'b1;
        first_block = {2'(b), 4'd0};
      end
    end
  end

  assign band         = code_block[5:4];
  assign before_first = (phase >= START) && (phase <= BIT0);
  assign in_decode    = (phase >= INCL) && (phase <= LEN);
  assign blocks_held  = ((phase == IDLE) || (phase == ERR) || precinct_valid) &&
                        (!before_first || (code_block == first_block)) &&
                        (!in_decode || ((band != 2'd3) && ((band == 2'd0) || !precinct.res0) &&
                                        ({1'b0, code_block[1:0]} < precinct.cbw[band]) &&
                                        ({1'b0, code_block[3:2]} < precinct.cbh[band])));

  (* keep *) logic held;
  assign held = gold_held && mutant_held && error_held && path_held && nodes_held && bounds_held &&
                blocks_held;

endmodule

bind t2p_header_decoder_miter t2p_threshold_invariants u_invariants (
  .phase            (u_gold.phase_q),
  .precinct_valid   (u_gold.prec_cur_valid_q),
  .precinct         (u_gold.prec_cur_q),
  .code_block       (u_gold.cur_q),
  .error            (u_gold.error_q),
  .started          (u_gold.started_q),
  .layer            (u_gold.layer_q),
  .gold_threshold   (u_gold.thr_q),
  .mutant_threshold (u_mutant.thr_q),
  .gold_path_n      (u_gold.pi_n_q),
  .mutant_path_n    (u_mutant.pi_n_q),
  .gold_path_mask   (u_gold.pi_mask_q),
  .mutant_path_mask (u_mutant.pi_mask_q),

  .inclusion_ready       (u_gold.pi_ok),
  .zero_ready            (u_gold.pz_ok),
  .inclusion_known       (u_gold.pi_known_q),
  .zero_known            (u_gold.pz_known_q),
  .gold_inclusion_low    (u_gold.pi_low_q),
  .mutant_inclusion_low  (u_mutant.pi_low_q),
  .gold_zero_low         (u_gold.pz_low_q),
  .mutant_zero_low       (u_mutant.pz_low_q),
  .gold_lblock           (u_gold.lblk_q),
  .mutant_lblock         (u_mutant.lblk_q),

  .inclusion_root_known  (u_gold.u_inc_tree.root_known_q),
  .gold_inclusion_root   (u_gold.u_inc_tree.root_low),
  .mutant_inclusion_root (u_mutant.u_inc_tree.root_low),
  .inclusion_mid_known   ({u_gold.u_inc_tree.mid_known[2], u_gold.u_inc_tree.mid_known[1], u_gold.u_inc_tree.mid_known[0]}),
  .gold_inclusion_mid    ({u_gold.u_inc_tree.mid_low[2], u_gold.u_inc_tree.mid_low[1], u_gold.u_inc_tree.mid_low[0]}),
  .mutant_inclusion_mid  ({u_mutant.u_inc_tree.mid_low[2], u_mutant.u_inc_tree.mid_low[1], u_mutant.u_inc_tree.mid_low[0]}),
  .inclusion_leaf_known  ({u_gold.u_inc_tree.leaf_known[2], u_gold.u_inc_tree.leaf_known[1], u_gold.u_inc_tree.leaf_known[0]}),
  .gold_inclusion_leaf   ({u_gold.u_inc_tree.leaf_low[2], u_gold.u_inc_tree.leaf_low[1], u_gold.u_inc_tree.leaf_low[0]}),
  .mutant_inclusion_leaf ({u_mutant.u_inc_tree.leaf_low[2], u_mutant.u_inc_tree.leaf_low[1], u_mutant.u_inc_tree.leaf_low[0]}),
  .zero_root_known       (u_gold.u_zbp_tree.root_known_q),
  .zero_mid_known        ({u_gold.u_zbp_tree.mid_known[2], u_gold.u_zbp_tree.mid_known[1], u_gold.u_zbp_tree.mid_known[0]}),
  .gold_zero_mid         ({u_gold.u_zbp_tree.mid_low[2], u_gold.u_zbp_tree.mid_low[1], u_gold.u_zbp_tree.mid_low[0]}),
  .mutant_zero_mid       ({u_mutant.u_zbp_tree.mid_low[2], u_mutant.u_zbp_tree.mid_low[1], u_mutant.u_zbp_tree.mid_low[0]})
);
