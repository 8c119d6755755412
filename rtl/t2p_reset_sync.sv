// -----------------------------------------------------------------------------
// t2p_reset_sync.sv : reset synchronizer
// -----------------------------------------------------------------------------

module t2p_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic level_n,
  output logic rst_out_n
);

  logic stage_1;
  logic stage_2;

  // With SYNC_ASSERT the pin is sampled like any level, so the reset it gives
  // changes only after a clock edge. level_n, ahead of the reset tree, then
  // marks the cycles in which the tree clears the registers behind it, for
  // logic that another reset keeps (the AXI AR output register). The clock
  // must run while the pin is low.
  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage_1 <= rst_in_n;
      stage_2 <= stage_1;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage_1 <= 1'b0;
        stage_2 <= 1'b0;
      end else begin
        stage_1 <= 1'b1;
        stage_2 <= stage_1;
      end
    end
  end

  // The pin drives the reset directly in test mode, for scan control. The
  // bypass is a mux cell, so that synthesis cannot fold the pin into the
  // functional path beside the last stage.
  assign level_n = stage_2;

  sg13g2_mux2_1 u_bypass (
    .A0 (stage_2),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
