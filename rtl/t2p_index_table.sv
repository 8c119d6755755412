// -----------------------------------------------------------------------------
// t2p_index_table.sv : double-buffered packet index, four banks
// -----------------------------------------------------------------------------

module t2p_index_table (
  input  logic        clk,
  input  logic        rst_n,

  // write port, marker reader, for the next edge
  input  logic        idx_we,
  input  logic        idx_wparity,
  input  logic [9:0]  idx_waddr,
  input  logic [63:0] idx_wdata,

  // lookup port, dispatcher, for the next edge
  input  logic        idx_re,
  input  logic        idx_rparity,
  input  logic [9:0]  idx_raddr,
  output logic        idx_rvalid,
  output logic [63:0] idx_rdata
);

  // ===========================================================================
  // Bank choice
  // ===========================================================================
  // Bank 2p+h holds packets h*512 .. h*512+511 of buffer p. The bank is
  // chosen before the edge that loads its registers, so each macro input
  // comes straight from a register of its own bank. A write wins the
  // address over a read of the same bank.
  logic [3:0] write_hit;
  logic [3:0] read_hit;

  for (genvar b = 0; b < 4; b++) begin : g_decode
    assign write_hit[b] = idx_we & (idx_wparity == 1'(b / 2)) & (idx_waddr[9] == 1'(b % 2));
    assign read_hit[b]  = idx_re & (idx_rparity == 1'(b / 2)) & (idx_raddr[9] == 1'(b % 2));
  end

  // ===========================================================================
  // Bank registers
  // ===========================================================================
  // The write data register is the marker reader's own, loaded at the same
  // edge, and the read enable is tied high in the wrapper.
  logic [3:0]       bank_en_q;
  logic [3:0]       bank_we_q;
  logic [3:0][8:0]  bank_addr_q;
  logic [3:0]       read_hit_0_q;
  logic             read_valid_0_q;
  logic [3:0][63:0] bank_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en_q      <= '0;
      bank_we_q      <= '0;
      read_hit_0_q   <= '0;
      read_valid_0_q <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_en_q[b] <= write_hit[b] | read_hit[b];
        bank_we_q[b] <= write_hit[b];
      end
      read_hit_0_q   <= read_hit;
      read_valid_0_q <= idx_re;
    end
  end

  // bank addresses, gated per bank
  for (genvar b = 0; b < 4; b++) begin : g_addr
    logic       bank_addr_q_load;
    logic [8:0] bank_addr_q_next;
    logic       bank_addr_q_clk;

    assign bank_addr_q_load = write_hit[b] | read_hit[b];
    assign bank_addr_q_next = write_hit[b] ? idx_waddr[8:0] : idx_raddr[8:0];

    t2p_clock_gate u_bank_addr_q_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (bank_addr_q_load),
      .test_en (1'b0),
      .gclk    (bank_addr_q_clk)
    );

    always_ff @(posedge bank_addr_q_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_addr_q[b] <= '0;
      end else begin
        bank_addr_q[b] <= bank_addr_q_next;
      end
    end
  end

  // ===========================================================================
  // Banks
  // ===========================================================================
  t2p_sram_sp512x64 #(
    .WRITE_THROUGH (1'b1)
  ) u_bank_0 (
    .clk   (clk),
    .en    (bank_en_q[0]),
    .we    (bank_we_q[0]),
    .addr  (bank_addr_q[0]),
    .wdata (idx_wdata),
    .rdata (bank_rdata[0])
  );

  t2p_sram_sp512x64 #(
    .WRITE_THROUGH (1'b1)
  ) u_bank_1 (
    .clk   (clk),
    .en    (bank_en_q[1]),
    .we    (bank_we_q[1]),
    .addr  (bank_addr_q[1]),
    .wdata (idx_wdata),
    .rdata (bank_rdata[1])
  );

  t2p_sram_sp512x64 #(
    .WRITE_THROUGH (1'b1)
  ) u_bank_2 (
    .clk   (clk),
    .en    (bank_en_q[2]),
    .we    (bank_we_q[2]),
    .addr  (bank_addr_q[2]),
    .wdata (idx_wdata),
    .rdata (bank_rdata[2])
  );

  t2p_sram_sp512x64 #(
    .WRITE_THROUGH (1'b1)
  ) u_bank_3 (
    .clk   (clk),
    .en    (bank_en_q[3]),
    .we    (bank_we_q[3]),
    .addr  (bank_addr_q[3]),
    .wdata (idx_wdata),
    .rdata (bank_rdata[3])
  );

  // ===========================================================================
  // Capture at the macro pins
  // ===========================================================================
  // The read takes most of the period, so the raw outputs load a plain
  // register every cycle and the bank select waits for the next cycle.
  logic [3:0][63:0] capture_q;

  always_ff @(posedge clk) begin
    capture_q <= bank_rdata;
  end

  // ===========================================================================
  // Bank select
  // ===========================================================================
  // The select is one-hot, with a register copy for every bank and 16-bit
  // lane of the entry, so that each copy can stand among its bank's capture
  // registers and no decode or buffer tree lies ahead of the AND-OR, which
  // feeds the dispatcher's request queue in the same cycle. The copies are
  // equal registers on purpose. Without a read every copy is low and the
  // data is 0.
  localparam int LANES = 4;

  logic                  read_valid_1_q;
  logic [3:0]            read_hit_1_q;
  logic                  read_valid_2_q;
  logic [3:0][LANES-1:0] select_2_q;
  logic [1:0][63:0]      pair_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1_q <= 1'b0;
      read_hit_1_q   <= '0;
      read_valid_2_q <= 1'b0;
      select_2_q     <= '0;
    end else begin
      read_valid_1_q <= read_valid_0_q;
      read_hit_1_q   <= read_hit_0_q;
      read_valid_2_q <= read_valid_1_q;
      for (int b = 0; b < 4; b++) begin
        select_2_q[b] <= {LANES{read_hit_1_q[b]}};
      end
    end
  end

  // banks 2p and 2p+1 form the macro pair of parity p
  for (genvar p = 0; p < 2; p++) begin : g_pair
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign pair_rdata[p][16*l +: 16] = (capture_q[2*p][16*l +: 16] & {16{select_2_q[2*p][l]}}) |
                                         (capture_q[2*p+1][16*l +: 16] & {16{select_2_q[2*p+1][l]}});
    end
  end

  assign idx_rvalid = read_valid_2_q;
  assign idx_rdata  = pair_rdata[0] | pair_rdata[1];

  // ===========================================================================
  // Checks
  // ===========================================================================
  a_bank_conflict : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (write_hit & read_hit) == 4'b0000);

  a_select_one_hot : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(read_hit_1_q) && (read_valid_2_q == (select_2_q != '0)));

endmodule
