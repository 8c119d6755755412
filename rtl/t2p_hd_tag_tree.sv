// -----------------------------------------------------------------------------
// t2p_hd_tag_tree.sv : tag tree node state of three bands
// -----------------------------------------------------------------------------

module t2p_hd_tag_tree #(
  parameter int LOW_W = 6,
  parameter bit KEEP  = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [1:0]            rd_band,
  input  logic [1:0]            rd_y,
  input  logic [1:0]            rd_x,
  input  logic [1:0]            rd_levels,
  output logic [2:0]            rd_known,
  output logic [2:0][LOW_W-1:0] rd_low,
  input  logic                  wr_en,
  input  logic [1:0]            wr_level,
  input  logic [1:0]            wr_band,
  input  logic [1:0]            wr_y,
  input  logic [1:0]            wr_x,
  input  logic                  wr_known,
  input  logic [LOW_W-1:0]      wr_low,
  input  logic                  wr_children
);

  // KEEP = 1 (inclusion tree): every node keeps its known bit and its partial
  // lower bound, and a known leaf's low field is free for the caller's use.
  // KEEP = 0 (zero bit-plane tree): nodes are only written when resolved, so
  // an unknown top node starts from zero and a leaf's bound is its parent's
  // value. Such a tree holds no leaves.

  // ===========================================================================
  // Write decode
  // ===========================================================================
  logic [3:0] rd_leaf;
  logic [1:0] rd_mid;
  logic [3:0] wr_leaf;
  logic [1:0] wr_mid;

  assign rd_leaf = {rd_y, rd_x};
  assign rd_mid  = {rd_y[1], rd_x[1]};
  assign wr_leaf = {wr_y, wr_x};
  assign wr_mid  = {wr_y[1], wr_x[1]};

  logic [2:0] band_hit;
  logic       wr_root;
  logic       wr_mid_node;
  logic       wr_mid_kids;
  logic       wr_leaf_node;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      band_hit[b] = wr_en && (wr_band == 2'(b));
    end
    wr_root      = (wr_level == 2'd2);
    wr_mid_node  = (wr_level == 2'd1);
    wr_mid_kids  = wr_root && wr_children;
    wr_leaf_node = (wr_level == 2'd0) && KEEP;
  end

  // ===========================================================================
  // Node state: 16 leaves, 4 middle nodes and a root per band
  // ===========================================================================
  // A precinct start clears every known bit, but only the bounds of the first
  // leaf and first middle node of the inclusion tree. Any other node gets its
  // bound from its parent's resolution before it is first read.
  logic [15:0]            leaf_known [3];
  logic [15:0][LOW_W-1:0] leaf_low   [3];
  logic [3:0]             mid_known  [3];
  logic [3:0][LOW_W-1:0]  mid_low    [3];
  logic [2:0]             root_known_q;
  logic [2:0][LOW_W-1:0]  root_low;

  for (genvar b = 0; b < 3; b++) begin : g_band

    // leaves
    for (genvar n = 0; n < 16; n++) begin : g_leaf
      if (KEEP) begin : g_node
        logic leaf_en;
        logic leaf_clk;
        logic known_q;
        logic [LOW_W-1:0] low_q;

        assign leaf_en = clear ||
                         (band_hit[b] && ((wr_leaf_node && (wr_leaf == 4'(n))) ||
                                          (wr_mid_node && wr_children && (wr_mid == {1'(n >> 3), 1'(n >> 1)}))));

        t2p_clock_gate u_gate (
          .clk     (clk),
          .rst_n   (rst_n),
          .en      (leaf_en),
          .test_en (1'b0),
          .gclk    (leaf_clk)
        );

        always_ff @(posedge leaf_clk or negedge rst_n) begin
          if (!rst_n) begin
            known_q <= 1'b0;
            low_q   <= '0;
          end else begin
            known_q <= !clear && wr_leaf_node && wr_known;
            low_q   <= (clear && (n == 0)) ? '0 : wr_low;
          end
        end

        assign leaf_known[b][n] = known_q;
        assign leaf_low[b][n]   = low_q;
      end else begin : g_parent
        assign leaf_known[b][n] = 1'b0;
        assign leaf_low[b][n]   = mid_low[b][{1'(n >> 3), 1'(n >> 1)}];
      end
    end

    // middle nodes
    for (genvar m = 0; m < 4; m++) begin : g_mid
      logic mid_en;
      logic mid_clk;
      logic known_q;
      logic [LOW_W-1:0] low_q;

      localparam bit CLEARED = KEEP && (m == 0);

      assign mid_en = clear || (band_hit[b] && ((wr_mid_node && (wr_mid == 2'(m))) || wr_mid_kids));

      t2p_clock_gate u_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (mid_en),
        .test_en (1'b0),
        .gclk    (mid_clk)
      );

      // a children write from the root never meets a known middle node
      always_ff @(posedge mid_clk or negedge rst_n) begin
        if (!rst_n) begin
          known_q <= 1'b0;
          low_q   <= '0;
        end else begin
          known_q <= !clear && wr_mid_node && wr_known;
          low_q   <= (clear && CLEARED) ? '0 : wr_low;
        end
      end

      assign mid_known[b][m] = known_q;
      assign mid_low[b][m]   = low_q;
    end

    // root
    if (KEEP) begin : g_root_low
      logic root_en;
      logic root_clk;
      logic [LOW_W-1:0] low_q;

      assign root_en = clear || (band_hit[b] && wr_root);

      t2p_clock_gate u_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (root_en),
        .test_en (1'b0),
        .gclk    (root_clk)
      );

      always_ff @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
          low_q <= '0;
        end else begin
          low_q <= clear ? '0 : wr_low;
        end
      end

      assign root_low[b] = low_q;
    end else begin : g_root_zero
      assign root_low[b] = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_known_q <= '0;
    end else if (clear) begin
      root_known_q <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (band_hit[b] && wr_root) begin
          root_known_q[b] <= wr_known;
        end
      end
    end
  end

  // ===========================================================================
  // Path read, levels above the band's tree read as known
  // ===========================================================================
  always_comb begin
    rd_known[0] = leaf_known[rd_band][rd_leaf];
    rd_low[0]   = leaf_low[rd_band][rd_leaf];
    rd_known[1] = mid_known[rd_band][rd_mid] || (rd_levels < 2'd2);
    rd_low[1]   = mid_low[rd_band][rd_mid];
    rd_known[2] = root_known_q[rd_band] || (rd_levels < 2'd3);
    rd_low[2]   = root_low[rd_band];
    if (!KEEP) begin
      if (rd_levels == 2'd1) begin
        rd_low[0] = '0;
      end
      if (rd_levels == 2'd2) begin
        rd_low[1] = '0;
      end
    end
  end

endmodule
