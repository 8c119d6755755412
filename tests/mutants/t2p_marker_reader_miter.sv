// -----------------------------------------------------------------------------
// t2p_marker_reader_miter.sv : marker reader against its mutated copy
// -----------------------------------------------------------------------------

module t2p_marker_reader_miter
  import t2p_pkg::*;
(
  input  logic        clk,
  input  logic        reset_in_n,
  input  logic        enable,
  input  logic        start_valid,
  input  logic [31:0] start_addr,
  input  logic        mrk_req_ready,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  input  logic        frame_ready,
  input  logic        buf_release_valid,
  input  logic        buf_release_parity
);
  // Every trace starts in reset, and the reset input is free after that.
  logic first = 1'b1;
  logic rst_n;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  assign rst_n = reset_in_n && !first;

  logic        start_ready        [2];
  logic        mrk_req_valid      [2];
  logic [31:0] mrk_req_addr       [2];
  logic [4:0]  mrk_req_beats      [2];
  logic        idx_we             [2];
  logic        idx_parity         [2];
  logic [9:0]  idx_addr           [2];
  logic [63:0] idx_wdata          [2];
  logic        frame_valid        [2];
  frame_info_t frame_info         [2];
  logic        evt_unsupported    [2];
  logic        evt_index_overflow [2];
  logic        evt_stream_error   [2];
  logic        parse_busy         [2];
  logic [10:0] last_packets       [2];

  t2p_marker_reader u_gold (
    .clk, .rst_n, .enable, .start_valid, .start_ready (start_ready[0]), .start_addr,
    .mrk_req_valid (mrk_req_valid[0]), .mrk_req_ready, .mrk_req_addr (mrk_req_addr[0]),
    .mrk_req_beats (mrk_req_beats[0]), .rd_valid, .rd_data, .idx_we (idx_we[0]),
    .idx_parity (idx_parity[0]), .idx_addr (idx_addr[0]), .idx_wdata (idx_wdata[0]),
    .frame_valid (frame_valid[0]), .frame_ready, .frame_info (frame_info[0]), .buf_release_valid,
    .buf_release_parity, .evt_unsupported (evt_unsupported[0]), .evt_index_overflow (evt_index_overflow[0]),
    .evt_stream_error (evt_stream_error[0]), .parse_busy (parse_busy[0]), .last_packets (last_packets[0])
  );

  t2p_marker_reader_mutant u_mutant (
    .clk, .rst_n, .enable, .start_valid, .start_ready (start_ready[1]), .start_addr,
    .mrk_req_valid (mrk_req_valid[1]), .mrk_req_ready, .mrk_req_addr (mrk_req_addr[1]),
    .mrk_req_beats (mrk_req_beats[1]), .rd_valid, .rd_data, .idx_we (idx_we[1]),
    .idx_parity (idx_parity[1]), .idx_addr (idx_addr[1]), .idx_wdata (idx_wdata[1]),
    .frame_valid (frame_valid[1]), .frame_ready, .frame_info (frame_info[1]), .buf_release_valid,
    .buf_release_parity, .evt_unsupported (evt_unsupported[1]), .evt_index_overflow (evt_index_overflow[1]),
    .evt_stream_error (evt_stream_error[1]), .parse_busy (parse_busy[1]), .last_packets (last_packets[1])
  );

  // every output in every cycle
  (* keep *) logic ok;
  assign ok = (start_ready[0] == start_ready[1]) && (mrk_req_valid[0] == mrk_req_valid[1]) &&
              (mrk_req_addr[0] == mrk_req_addr[1]) && (mrk_req_beats[0] == mrk_req_beats[1]) &&
              (idx_we[0] == idx_we[1]) && (idx_parity[0] == idx_parity[1]) &&
              (idx_addr[0] == idx_addr[1]) && (idx_wdata[0] == idx_wdata[1]) &&
              (frame_valid[0] == frame_valid[1]) && (frame_info[0] == frame_info[1]) &&
              (evt_unsupported[0] == evt_unsupported[1]) && (evt_index_overflow[0] == evt_index_overflow[1]) &&
              (evt_stream_error[0] == evt_stream_error[1]) && (parse_busy[0] == parse_busy[1]) &&
              (last_packets[0] == last_packets[1]);
endmodule
