// -----------------------------------------------------------------------------
// t2p_apb_regs.sv : APB register file with crossing to the core
// -----------------------------------------------------------------------------

module t2p_apb_regs #(
  parameter int NUM_DECODERS = 8
) (
  // APB clock domain
  input  logic                    pclk,
  input  logic                    prst_n,
  input  logic                    apb_psel,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  input  logic [3:0]              apb_pstrb,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  output logic                    apb_irq,

  // core clock domain
  input  logic                    core_clk,
  input  logic                    rst_n,

  // control to the core
  output logic                    enable,
  output logic                    start_valid,
  input  logic                    start_ready,
  output logic [31:0]             start_addr,
  output logic                    stop,
  output logic [3:0]              dec_mask,

  // status levels
  input  logic                    parse_busy,
  input  logic [10:0]             last_packets,

  // events
  input  logic                    evt_frame_done,
  input  logic                    evt_bus_error,
  input  logic                    evt_unsupported,
  input  logic                    evt_index_overflow,
  input  logic                    evt_stream_error,
  input  logic                    evt_header_error,
  input  logic                    evt_frame_dropped,
  input  logic                    desc_sent,

  // performance and latency probes
  input  logic [NUM_DECODERS-1:0] dec_busy,
  input  logic [NUM_DECODERS-1:0] dec_rec,
  input  logic                    merge_rec,
  input  logic                    lat_ia_valid,
  input  logic [3:0]              lat_ia_cycles,
  input  logic                    lat_rd_valid,
  input  logic [3:0]              lat_rd_cycles
);

  logic        req_toggle;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic        port_alive;
  logic        ack_toggle;
  logic [31:0] resp_rdata;
  logic        resp_slverr;
  logic        core_alive;
  logic        core_ready;
  logic        core_irq;

  // ===========================================================================
  // pclk half
  // ===========================================================================
  t2p_apb_port u_port (
    .pclk        (pclk),
    .prst_n      (prst_n),
    .apb_psel    (apb_psel),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_strb    (req_strb),
    .port_alive  (port_alive),
    .ack_toggle  (ack_toggle),
    .resp_rdata  (resp_rdata),
    .resp_slverr (resp_slverr),
    .core_alive  (core_alive),
    .core_ready  (core_ready),
    .core_irq    (core_irq)
  );

  // ===========================================================================
  // core_clk half
  // ===========================================================================
  t2p_apb_core #(
    .NUM_DECODERS (NUM_DECODERS)
  ) u_core (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .req_toggle         (req_toggle),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_strb           (req_strb),
    .port_alive         (port_alive),
    .ack_toggle         (ack_toggle),
    .resp_rdata         (resp_rdata),
    .resp_slverr        (resp_slverr),
    .core_alive         (core_alive),
    .core_ready         (core_ready),
    .core_irq           (core_irq),
    .enable             (enable),
    .start_valid        (start_valid),
    .start_ready        (start_ready),
    .start_addr         (start_addr),
    .stop               (stop),
    .dec_mask           (dec_mask),
    .parse_busy         (parse_busy),
    .last_packets       (last_packets),
    .evt_frame_done     (evt_frame_done),
    .evt_bus_error      (evt_bus_error),
    .evt_unsupported    (evt_unsupported),
    .evt_index_overflow (evt_index_overflow),
    .evt_stream_error   (evt_stream_error),
    .evt_header_error   (evt_header_error),
    .evt_frame_dropped  (evt_frame_dropped),
    .desc_sent          (desc_sent),
    .dec_busy           (dec_busy),
    .dec_rec            (dec_rec),
    .merge_rec          (merge_rec),
    .lat_ia_valid       (lat_ia_valid),
    .lat_ia_cycles      (lat_ia_cycles),
    .lat_rd_valid       (lat_rd_valid),
    .lat_rd_cycles      (lat_rd_cycles)
  );

endmodule
