// -----------------------------------------------------------------------------
// sacile_t2p.sv : JPEG 2000 Tier-2 packet parser, top level
// -----------------------------------------------------------------------------

module sacile_t2p
  import t2p_pkg::*;
#(
  parameter int NUM_DECODERS = 4
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         m_axi_aresetn,
  input  logic         pclk,
  input  logic         presetn,

  // AXI4 read address channel
  output logic [3:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // AXI4 read data channel
  input  logic [3:0]   m_axi_rid,
  input  logic [63:0]  m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Descriptors to Tier-1
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [95:0]  desc_data,

  // APB4 slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int N = NUM_DECODERS;

  // ===========================================================================
  // Resets
  // ===========================================================================
  logic rst_n;
  logic fabric_rst_n;
  logic prst_n;

  // The core logic is reset by either pin and sees the reset only at a clock
  // edge. Both chains change only after an edge, so their AND cannot pulse
  // low while both stay high. core_run, taken from the last stages ahead of
  // the reset tree, is low in every cycle in which the tree clears the core,
  // and stops the AXI AR output register, which only the fabric reset clears,
  // from loading from the cleared requesters.
  logic core_pin_rst_n;
  logic core_fabric_rst_n;
  logic core_pin_level_n;
  logic core_fabric_level_n;
  logic core_run;

  t2p_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .level_n   (core_pin_level_n),
    .rst_out_n (core_pin_rst_n)
  );

  t2p_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_fabric_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (m_axi_aresetn),
    .test_mode (test_mode),
    .level_n   (core_fabric_level_n),
    .rst_out_n (core_fabric_rst_n)
  );

  assign rst_n = core_pin_rst_n & core_fabric_rst_n;

  assign core_run = core_pin_level_n & core_fabric_level_n;

  t2p_reset_sync u_fabric_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (m_axi_aresetn),
    .test_mode (test_mode),
    .level_n   (),
    .rst_out_n (fabric_rst_n)
  );

  t2p_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .level_n   (),
    .rst_out_n (prst_n)
  );

  // ===========================================================================
  // Latency stamp
  // ===========================================================================
  logic [3:0] stamp;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 4'd1;
    end
  end

  // ===========================================================================
  // Nets
  // ===========================================================================
  // register file
  logic                  enable;
  logic                  start_valid;
  logic                  start_ready;
  logic [31:0]           start_addr;
  logic                  stop;
  logic [3:0]            dec_mask;
  logic                  desc_sent;

  // AXI read unit
  logic                  mrk_req_valid;
  logic                  mrk_req_ready;
  logic [31:0]           mrk_req_addr;
  logic [4:0]            mrk_req_beats;
  logic                  disp_req_valid;
  logic                  disp_req_ready;
  logic [3:0]            disp_req_dec;
  logic [31:0]           disp_req_addr;
  logic [3:0]            disp_req_beats;
  logic                  disp_req_probe;
  logic [3:0]            disp_req_stamp;
  logic [N-1:0]          disp_grant;
  logic [N-1:0]          dec_req_valid;
  logic [N-1:0]          dec_req_ready;
  logic [N-1:0][31:0]    dec_req_addr;
  logic [N-1:0][4:0]     dec_req_beats_full;
  logic [N-1:0][3:0]     dec_req_beats;
  logic [N:0]            rd_valid;
  logic [63:0]           rd_data;
  logic                  rd_last;
  logic                  bus_error;
  logic                  ar_idle;
  logic                  lat_ia_valid;
  logic [3:0]            lat_ia_cycles;

  // marker reader and index table
  logic                  idx_we;
  logic                  idx_wparity;
  logic [9:0]            idx_waddr;
  logic [63:0]           idx_wdata;
  logic                  idx_re;
  logic                  idx_rparity;
  logic [9:0]            idx_raddr;
  logic                  idx_rvalid;
  logic [63:0]           idx_rdata;
  logic                  frame_valid;
  logic                  frame_ready;
  frame_info_t           frame_info;
  logic                  buf_release_valid;
  logic                  buf_release_parity;
  logic                  mrk_unsupported;
  logic                  mrk_index_overflow;
  logic                  mrk_stream_error;
  logic                  parse_busy;
  logic [10:0]           last_packets;

  // dispatcher
  logic                  fb_valid;
  logic                  fb_parity;
  logic [31:0]           fb_base;
  logic                  frame_done_valid;
  logic                  frame_done_parity;
  logic [N-1:0]          prec_valid;
  logic [N-1:0]          prec_ready;
  prec_t                 prec_info;
  logic                  bprec_valid;
  logic                  bprec_ready;
  bprec_t                bprec;
  logic [N-1:0]          pkt_valid;
  logic [N-1:0]          pkt_room;
  pkt_t                  pkt_info;
  logic                  disp_stream_error;

  // header decoders
  logic [N-1:0]          rec_valid;
  logic [N-1:0]          rec_ready;
  record_t [N-1:0]       rec_data;
  logic [N-1:0]          dec_busy;
  logic [N-1:0]          dec_header_error;

  // merge to queue
  logic                  merge_rec;
  logic                  lat_quiet;
  logic                  mq_valid;
  logic                  mq_ready;
  record_t               mq_record;
  logic [5:0]            mq_layer;
  logic                  mq_last_layer;
  logic                  mq_prec_start;
  logic                  mq_prec_end;
  logic [3:0]            mq_stamp;
  logic                  mq_fresh;
  bprec_t                mq_prec;
  logic                  mq_prec_pop;

  // queue to drain
  logic                  dq_valid;
  logic                  dq_ready;
  descriptor_t           dq_desc;
  logic [3:0]            dq_stamp;
  logic                  dq_fresh;
  logic                  rq_valid;
  bprec_t                rq_prec;
  logic [23:0]           rq_mask;
  logic [1:0]            rq_slot;
  logic                  rq_pop;
  logic [1:0]            zq_slot;
  logic [4:0]            zq_pair;
  logic [9:0]            zq_zero_bp;
  logic                  tq_valid;
  logic [8:0]            tq_addr;
  logic                  tq_grant;
  logic [31:0]           tq_rdata;
  logic                  sq_valid;
  logic [1:0]            sq_bank;
  logic [8:0]            sq_row;
  logic                  sq_grant;
  logic [3:0][63:0]      sq_rdata;
  logic                  fq_valid;
  logic [9:0]            fq_group;
  logic                  drain_frame_busy;
  logic                  drain_quiet;
  logic                  lat_rd_valid;
  logic [3:0]            lat_rd_cycles;

  // ===========================================================================
  // AXI read unit
  // ===========================================================================
  t2p_axi_read #(
    .NUM_DECODERS (N)
  ) u_axi_read (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .core_run       (core_run),
    .stamp          (stamp),
    .stop           (stop),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arlock   (m_axi_arlock),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .mrk_req_valid  (mrk_req_valid),
    .mrk_req_ready  (mrk_req_ready),
    .mrk_req_addr   (mrk_req_addr),
    .mrk_req_beats  (mrk_req_beats),
    .disp_req_valid (disp_req_valid),
    .disp_req_ready (disp_req_ready),
    .disp_req_dec   (disp_req_dec),
    .disp_req_addr  (disp_req_addr),
    .disp_req_beats (disp_req_beats),
    .disp_req_probe (disp_req_probe),
    .disp_req_stamp (disp_req_stamp),
    .disp_grant     (disp_grant),
    .dec_req_valid  (dec_req_valid),
    .dec_req_ready  (dec_req_ready),
    .dec_req_addr   (dec_req_addr),
    .dec_req_beats  (dec_req_beats),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_last        (rd_last),
    .bus_error      (bus_error),
    .ar_idle        (ar_idle),
    .lat_ia_valid   (lat_ia_valid),
    .lat_ia_cycles  (lat_ia_cycles)
  );

  // ===========================================================================
  // Marker reader and index table
  // ===========================================================================
  t2p_marker_reader u_marker_reader (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .enable             (enable),
    .start_valid        (start_valid),
    .start_ready        (start_ready),
    .start_addr         (start_addr),
    .mrk_req_valid      (mrk_req_valid),
    .mrk_req_ready      (mrk_req_ready),
    .mrk_req_addr       (mrk_req_addr),
    .mrk_req_beats      (mrk_req_beats),
    .rd_valid           (rd_valid[0]),
    .rd_data            (rd_data),
    .idx_we             (idx_we),
    .idx_parity         (idx_wparity),
    .idx_addr           (idx_waddr),
    .idx_wdata          (idx_wdata),
    .frame_valid        (frame_valid),
    .frame_ready        (frame_ready),
    .frame_info         (frame_info),
    .buf_release_valid  (buf_release_valid),
    .buf_release_parity (buf_release_parity),
    .evt_unsupported    (mrk_unsupported),
    .evt_index_overflow (mrk_index_overflow),
    .evt_stream_error   (mrk_stream_error),
    .parse_busy         (parse_busy),
    .last_packets       (last_packets)
  );

  t2p_index_table u_index_table (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .idx_we      (idx_we),
    .idx_wparity (idx_wparity),
    .idx_waddr   (idx_waddr),
    .idx_wdata   (idx_wdata),
    .idx_re      (idx_re),
    .idx_rparity (idx_rparity),
    .idx_raddr   (idx_raddr),
    .idx_rvalid  (idx_rvalid),
    .idx_rdata   (idx_rdata)
  );

  // ===========================================================================
  // Dispatcher
  // ===========================================================================
  t2p_dispatcher #(
    .NUM_DECODERS (N)
  ) u_dispatcher (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .stamp              (stamp),
    .frame_valid        (frame_valid),
    .frame_ready        (frame_ready),
    .frame_info         (frame_info),
    .buf_release_valid  (buf_release_valid),
    .buf_release_parity (buf_release_parity),
    .fb_valid           (fb_valid),
    .fb_parity          (fb_parity),
    .fb_base            (fb_base),
    .frame_done_valid   (frame_done_valid),
    .frame_done_parity  (frame_done_parity),
    .idx_re             (idx_re),
    .idx_parity         (idx_rparity),
    .idx_addr           (idx_raddr),
    .idx_rvalid         (idx_rvalid),
    .idx_rdata          (idx_rdata),
    .prec_valid         (prec_valid),
    .prec_ready         (prec_ready),
    .prec_info          (prec_info),
    .dec_mask           (dec_mask),
    .bprec_valid        (bprec_valid),
    .bprec_ready        (bprec_ready),
    .bprec              (bprec),
    .pkt_valid          (pkt_valid),
    .pkt_room           (pkt_room),
    .pkt_info           (pkt_info),
    .disp_req_valid     (disp_req_valid),
    .disp_req_ready     (disp_req_ready),
    .disp_req_dec       (disp_req_dec),
    .disp_req_addr      (disp_req_addr),
    .disp_req_beats     (disp_req_beats),
    .disp_req_probe     (disp_req_probe),
    .disp_req_stamp     (disp_req_stamp),
    .ar_idle            (ar_idle),
    .evt_stream_error   (disp_stream_error)
  );

  // ===========================================================================
  // Header decoders
  // ===========================================================================
  for (genvar d = 0; d < N; d++) begin : g_dec
    t2p_header_decoder #(
      .DEC_ID (d)
    ) u_dec (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .prec_valid   (prec_valid[d]),
      .prec_ready   (prec_ready[d]),
      .prec_info    (prec_info),
      .pkt_valid    (pkt_valid[d]),
      .pkt_room     (pkt_room[d]),
      .pkt_info     (pkt_info),
      .disp_grant   (disp_grant[d]),
      .req_valid    (dec_req_valid[d]),
      .req_ready    (dec_req_ready[d]),
      .req_addr     (dec_req_addr[d]),
      .req_beats    (dec_req_beats_full[d]),
      .rd_valid     (rd_valid[d+1]),
      .rd_data      (rd_data),
      .rec_valid    (rec_valid[d]),
      .rec_ready    (rec_ready[d]),
      .rec_data     (rec_data[d]),
      .busy         (dec_busy[d]),
      .header_error (dec_header_error[d])
    );

    // A refill is at most 8 beats
    assign dec_req_beats[d] = dec_req_beats_full[d][3:0];
  end

  // ===========================================================================
  // Merge, queue and drain
  // ===========================================================================
  t2p_merge #(
    .NUM_DECODERS (N)
  ) u_merge (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .bprec_valid   (bprec_valid),
    .bprec         (bprec),
    .bprec_ready   (bprec_ready),
    .stamp         (stamp),
    .lat_quiet     (lat_quiet),
    .merge_rec     (merge_rec),
    .mq_valid      (mq_valid),
    .mq_ready      (mq_ready),
    .mq_record     (mq_record),
    .mq_layer      (mq_layer),
    .mq_last_layer (mq_last_layer),
    .mq_prec_start (mq_prec_start),
    .mq_prec_end   (mq_prec_end),
    .mq_stamp      (mq_stamp),
    .mq_fresh      (mq_fresh),
    .mq_prec       (mq_prec),
    .mq_prec_pop   (mq_prec_pop)
  );

  t2p_queue u_queue (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .mq_valid         (mq_valid),
    .mq_ready         (mq_ready),
    .mq_record        (mq_record),
    .mq_layer         (mq_layer),
    .mq_last_layer    (mq_last_layer),
    .mq_prec_start    (mq_prec_start),
    .mq_prec_end      (mq_prec_end),
    .mq_stamp         (mq_stamp),
    .mq_fresh         (mq_fresh),
    .mq_prec          (mq_prec),
    .mq_prec_pop      (mq_prec_pop),
    .dq_valid         (dq_valid),
    .dq_ready         (dq_ready),
    .dq_desc          (dq_desc),
    .dq_stamp         (dq_stamp),
    .dq_fresh         (dq_fresh),
    .rq_valid         (rq_valid),
    .rq_prec          (rq_prec),
    .rq_mask          (rq_mask),
    .rq_slot          (rq_slot),
    .rq_pop           (rq_pop),
    .zq_slot          (zq_slot),
    .zq_pair          (zq_pair),
    .zq_zero_bp       (zq_zero_bp),
    .tq_valid         (tq_valid),
    .tq_addr          (tq_addr),
    .tq_grant         (tq_grant),
    .tq_rdata         (tq_rdata),
    .sq_valid         (sq_valid),
    .sq_bank          (sq_bank),
    .sq_row           (sq_row),
    .sq_grant         (sq_grant),
    .sq_rdata         (sq_rdata),
    .fq_valid         (fq_valid),
    .fq_group         (fq_group),
    .drain_frame_busy (drain_frame_busy),
    .drain_quiet      (drain_quiet),
    .lat_quiet        (lat_quiet)
  );

  t2p_drain u_drain (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .dq_valid          (dq_valid),
    .dq_ready          (dq_ready),
    .dq_desc           (dq_desc),
    .dq_stamp          (dq_stamp),
    .dq_fresh          (dq_fresh),
    .rq_valid          (rq_valid),
    .rq_prec           (rq_prec),
    .rq_mask           (rq_mask),
    .rq_slot           (rq_slot),
    .rq_pop            (rq_pop),
    .zq_slot           (zq_slot),
    .zq_pair           (zq_pair),
    .zq_zero_bp        (zq_zero_bp),
    .tq_valid          (tq_valid),
    .tq_addr           (tq_addr),
    .tq_grant          (tq_grant),
    .tq_rdata          (tq_rdata),
    .sq_valid          (sq_valid),
    .sq_bank           (sq_bank),
    .sq_row            (sq_row),
    .sq_grant          (sq_grant),
    .sq_rdata          (sq_rdata),
    .fq_valid          (fq_valid),
    .fq_group          (fq_group),
    .drain_frame_busy  (drain_frame_busy),
    .drain_quiet       (drain_quiet),
    .fb_valid          (fb_valid),
    .fb_parity         (fb_parity),
    .fb_base           (fb_base),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .frame_done_valid  (frame_done_valid),
    .frame_done_parity (frame_done_parity),
    .stamp             (stamp),
    .lat_rd_valid      (lat_rd_valid),
    .lat_rd_cycles     (lat_rd_cycles)
  );

  // ===========================================================================
  // Register file
  // ===========================================================================
  assign desc_sent  = desc_valid & desc_ready;

  t2p_apb_regs #(
    .NUM_DECODERS (N)
  ) u_apb_regs (
    .pclk               (pclk),
    .prst_n             (prst_n),
    .apb_psel           (apb_psel),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .enable             (enable),
    .start_valid        (start_valid),
    .start_ready        (start_ready),
    .start_addr         (start_addr),
    .stop               (stop),
    .dec_mask           (dec_mask),
    .parse_busy         (parse_busy),
    .last_packets       (last_packets),
    .evt_frame_done     (frame_done_valid),
    .evt_bus_error      (bus_error),
    .evt_unsupported    (mrk_unsupported),
    .evt_index_overflow (mrk_index_overflow),
    .evt_stream_error   (mrk_stream_error | disp_stream_error),
    .evt_header_error   (|dec_header_error),
    .evt_frame_dropped  (mrk_unsupported | mrk_index_overflow | mrk_stream_error),
    .desc_sent          (desc_sent),
    .dec_busy           (dec_busy),
    .dec_rec            (rec_valid & rec_ready),
    .merge_rec          (merge_rec),
    .lat_ia_valid       (lat_ia_valid),
    .lat_ia_cycles      (lat_ia_cycles),
    .lat_rd_valid       (lat_rd_valid),
    .lat_rd_cycles      (lat_rd_cycles)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================
  // Chains are stitched by the flow; the RTL holds the outputs low
  assign scan_out = '0;

endmodule
