// -----------------------------------------------------------------------------
// t2p_hd_tag_tree.sv : tag tree node state of three bands
// -----------------------------------------------------------------------------

module t2p_hd_tag_tree #(
  parameter int LOW_W = 6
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

  // ===========================================================================
  // Node state: 16 leaves, 4 middle nodes and a root per band
  // ===========================================================================
  logic [15:0]            leaf_known_q [3];
  logic [15:0][LOW_W-1:0] leaf_low_q   [3];
  logic [3:0]             mid_known_q  [3];
  logic [3:0][LOW_W-1:0]  mid_low_q    [3];
  logic [2:0]             root_known_q;
  logic [2:0][LOW_W-1:0]  root_low_q;

  logic [3:0] rd_leaf;
  logic [1:0] rd_mid;
  logic [3:0] wr_leaf;
  logic [1:0] wr_mid;

  assign rd_leaf = {rd_y, rd_x};
  assign rd_mid  = {rd_y[1], rd_x[1]};
  assign wr_leaf = {wr_y, wr_x};
  assign wr_mid  = {wr_y[1], wr_x[1]};

  // ===========================================================================
  // Path read, levels above the band's tree read as known
  // ===========================================================================
  always_comb begin
    rd_known[0] = leaf_known_q[rd_band][rd_leaf];
    rd_low[0]   = leaf_low_q[rd_band][rd_leaf];
    rd_known[1] = mid_known_q[rd_band][rd_mid] || (rd_levels < 2'd2);
    rd_low[1]   = mid_low_q[rd_band][rd_mid];
    rd_known[2] = root_known_q[rd_band] || (rd_levels < 2'd3);
    rd_low[2]   = root_low_q[rd_band];
  end

  // ===========================================================================
  // Update
  // ===========================================================================
  // A resolved node passes its value to its children as their lower bound.
  // They have never been visited, so this is the bound the decoder would
  // otherwise carry down the path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 3; b++) begin
        leaf_known_q[b] <= '0;
        leaf_low_q[b]   <= '0;
        mid_known_q[b]  <= '0;
        mid_low_q[b]    <= '0;
      end
      root_known_q <= '0;
      root_low_q   <= '0;
    end else if (clear) begin
      for (int b = 0; b < 3; b++) begin
        leaf_known_q[b] <= '0;
        leaf_low_q[b]   <= '0;
        mid_known_q[b]  <= '0;
        mid_low_q[b]    <= '0;
      end
      root_known_q <= '0;
      root_low_q   <= '0;
    end else if (wr_en) begin
      case (wr_level)
        2'd0: begin
          leaf_known_q[wr_band][wr_leaf] <= wr_known;
          leaf_low_q[wr_band][wr_leaf]   <= wr_low;
        end
        2'd1: begin
          mid_known_q[wr_band][wr_mid] <= wr_known;
          mid_low_q[wr_band][wr_mid]   <= wr_low;
          if (wr_children) begin
            for (int n = 0; n < 16; n++) begin
              if (n[3] == wr_y[1] && n[1] == wr_x[1]) begin
                leaf_low_q[wr_band][n] <= wr_low;
              end
            end
          end
        end
        default: begin
          root_known_q[wr_band] <= wr_known;
          root_low_q[wr_band]   <= wr_low;
          if (wr_children) begin
            mid_low_q[wr_band] <= {4{wr_low}};
          end
        end
      endcase
    end
  end

endmodule
