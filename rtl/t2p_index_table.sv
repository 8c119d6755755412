// -----------------------------------------------------------------------------
// t2p_index_table.sv : double-buffered packet index, four banks
// -----------------------------------------------------------------------------

module t2p_index_table (
  input  logic        clk,
  input  logic        rst_n,

  // write port, marker reader
  input  logic        idx_we,
  input  logic        idx_wparity,
  input  logic [9:0]  idx_waddr,
  input  logic [63:0] idx_wdata,

  // lookup port, dispatcher
  input  logic        idx_re,
  input  logic        idx_rparity,
  input  logic [9:0]  idx_raddr,
  output logic        idx_rvalid,
  output logic [63:0] idx_rdata
);

  // ===========================================================================
  // Bank enables
  // ===========================================================================
  // Bank 2p+h holds packets h*512 .. h*512+511 of buffer p. The lookup
  // register in the dispatcher drives these pins with only the decode below.
  logic [3:0]       write_hit;
  logic [3:0]       read_hit;
  logic [3:0]       bank_en;
  logic [3:0][8:0]  bank_addr;
  logic [3:0][63:0] bank_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_decode
    assign write_hit[b] = idx_we & (idx_wparity == 1'(b / 2)) & (idx_waddr[9] == 1'(b % 2));
    assign read_hit[b]  = idx_re & (idx_rparity == 1'(b / 2)) & (idx_raddr[9] == 1'(b % 2));
    assign bank_en[b]   = write_hit[b] | read_hit[b];
    assign bank_addr[b] = write_hit[b] ? idx_waddr[8:0] : idx_raddr[8:0];
  end

  // ===========================================================================
  // Banks
  // ===========================================================================
  t2p_sram_sp512x64 u_bank_0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (write_hit[0]),
    .addr  (bank_addr[0]),
    .wdata (idx_wdata),
    .rdata (bank_rdata[0])
  );

  t2p_sram_sp512x64 u_bank_1 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (write_hit[1]),
    .addr  (bank_addr[1]),
    .wdata (idx_wdata),
    .rdata (bank_rdata[1])
  );

  t2p_sram_sp512x64 u_bank_2 (
    .clk   (clk),
    .en    (bank_en[2]),
    .we    (write_hit[2]),
    .addr  (bank_addr[2]),
    .wdata (idx_wdata),
    .rdata (bank_rdata[2])
  );

  t2p_sram_sp512x64 u_bank_3 (
    .clk   (clk),
    .en    (bank_en[3]),
    .we    (write_hit[3]),
    .addr  (bank_addr[3]),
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
      read_valid_1_q <= idx_re;
      read_hit_1_q   <= read_hit;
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
