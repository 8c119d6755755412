// -----------------------------------------------------------------------------
// t2p_header_decoder_miter.sv : header decoder against its mutated copy
// -----------------------------------------------------------------------------

module t2p_header_decoder_miter
  import t2p_pkg::*;
(
  input  logic        clk,
  input  logic        reset_in_n,
  input  logic        prec_valid,
  input  prec_t       prec_info,
  input  logic        pkt_valid,
  input  pkt_t        pkt_info,
  input  logic        disp_grant,
  input  logic        req_ready,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  input  logic        rec_ready
);
  // Every trace starts in reset, and the reset input is free after that.
  logic first = 1'b1;
  logic rst_n;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  assign rst_n = reset_in_n && !first;

  logic        prec_ready   [2];
  logic        pkt_room     [2];
  logic        req_valid    [2];
  logic [31:0] req_addr     [2];
  logic [4:0]  req_beats    [2];
  logic        rec_valid    [2];
  record_t     rec_data     [2];
  logic        busy         [2];
  logic        header_error [2];

  t2p_header_decoder u_gold (
    .clk, .rst_n, .prec_valid, .prec_ready (prec_ready[0]), .prec_info, .pkt_valid,
    .pkt_room (pkt_room[0]), .pkt_info, .disp_grant, .req_valid (req_valid[0]), .req_ready,
    .req_addr (req_addr[0]), .req_beats (req_beats[0]), .rd_valid, .rd_data,
    .rec_valid (rec_valid[0]), .rec_ready, .rec_data (rec_data[0]), .busy (busy[0]),
    .header_error (header_error[0])
  );

  t2p_header_decoder_mutant u_mutant (
    .clk, .rst_n, .prec_valid, .prec_ready (prec_ready[1]), .prec_info, .pkt_valid,
    .pkt_room (pkt_room[1]), .pkt_info, .disp_grant, .req_valid (req_valid[1]), .req_ready,
    .req_addr (req_addr[1]), .req_beats (req_beats[1]), .rd_valid, .rd_data,
    .rec_valid (rec_valid[1]), .rec_ready, .rec_data (rec_data[1]), .busy (busy[1]),
    .header_error (header_error[1])
  );

  // every output in every cycle
  (* keep *) logic ok;
  assign ok = (prec_ready[0] == prec_ready[1]) && (pkt_room[0] == pkt_room[1]) &&
              (req_valid[0] == req_valid[1]) && (req_addr[0] == req_addr[1]) &&
              (req_beats[0] == req_beats[1]) && (rec_valid[0] == rec_valid[1]) &&
              (rec_data[0] == rec_data[1]) && (busy[0] == busy[1]) &&
              (header_error[0] == header_error[1]);
endmodule
