// -----------------------------------------------------------------------------
// t2p_marker_reader.sv : codestream marker parser and index writer
// -----------------------------------------------------------------------------

module t2p_marker_reader
  import t2p_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // frame start from the register file
  input  logic        enable,
  input  logic        start_valid,
  output logic        start_ready,
  input  logic [31:0] start_addr,

  // fetch requests and read data, ID 0
  output logic        mrk_req_valid,
  input  logic        mrk_req_ready,
  output logic [31:0] mrk_req_addr,
  output logic [4:0]  mrk_req_beats,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,

  // index table write port
  output logic        idx_we,
  output logic        idx_parity,
  output logic [9:0]  idx_addr,
  output logic [63:0] idx_wdata,

  // frame to the dispatcher
  output logic        frame_valid,
  input  logic        frame_ready,
  output frame_info_t frame_info,
  input  logic        buf_release_valid,
  input  logic        buf_release_parity,

  // events and status
  output logic        evt_unsupported,
  output logic        evt_index_overflow,
  output logic        evt_stream_error,
  output logic        parse_busy,
  output logic [10:0] last_packets
);

  // ===========================================================================
  // Marker codes (low byte)
  // ===========================================================================
  localparam logic [7:0] M_SOC = 8'h4F;
  localparam logic [7:0] M_SIZ = 8'h51;
  localparam logic [7:0] M_COD = 8'h52;
  localparam logic [7:0] M_COC = 8'h53;
  localparam logic [7:0] M_TLM = 8'h55;
  localparam logic [7:0] M_PLM = 8'h57;
  localparam logic [7:0] M_PLT = 8'h58;
  localparam logic [7:0] M_QCD = 8'h5C;
  localparam logic [7:0] M_QCC = 8'h5D;
  localparam logic [7:0] M_RGN = 8'h5E;
  localparam logic [7:0] M_POC = 8'h5F;
  localparam logic [7:0] M_PPM = 8'h60;
  localparam logic [7:0] M_PPT = 8'h61;
  localparam logic [7:0] M_CRG = 8'h63;
  localparam logic [7:0] M_COM = 8'h64;
  localparam logic [7:0] M_SOT = 8'h90;
  localparam logic [7:0] M_SOP = 8'h91;
  localparam logic [7:0] M_EPH = 8'h92;
  localparam logic [7:0] M_SOD = 8'h93;
  localparam logic [7:0] M_EOC = 8'hD9;

  localparam int TLM_ENTRIES = 8;

  typedef enum logic [4:0] {
    S_IDLE,
    S_SOC0,
    S_SOC1,
    S_MARK0,
    S_MARK1,
    S_MAIN_CHECK,
    S_LEN0,
    S_LEN1,
    S_BODY,
    S_SOD1,
    S_SOD2,
    S_EOC_CHECK,
    S_COUNT_INIT,
    S_COUNT_RES,
    S_COUNT_MUL,
    S_COUNT_CHECK,
    S_DONE,
    S_FAIL
  } state_t;

  typedef enum logic [1:0] {
    PH_MAIN,
    PH_TILE1,
    PH_TILE2,
    PH_NEXT
  } phase_t;

  typedef enum logic [2:0] {
    K_SKIP,
    K_SIZ,
    K_COD,
    K_QCD,
    K_POC,
    K_TLM,
    K_SOT,
    K_PLT
  } kind_t;

  // ===========================================================================
  // Parser state
  // ===========================================================================
  state_t      state_q;
  phase_t      phase_q;
  kind_t       kind_q;
  logic [31:0] pos_q;
  logic [31:0] mark_pos_q;
  logic [15:0] seg_len_q;
  logic [15:0] seg_idx_q;
  logic [23:0] shift_q;
  logic        parity_q;
  logic        next_parity_q;
  logic [1:0]  buf_busy_q;

  // main header
  logic        siz_seen_q;
  logic        cod_seen_q;
  logic        qcd_seen_q;
  logic        poc_seen_q;
  logic        tlm_seen_q;
  logic [15:0] width_q;
  logic [15:0] height_q;
  logic [5:0]  layers_q;
  logic [2:0]  levels_q;
  logic        sop_q;
  logic        eph_q;
  logic [2:0]  guard_q;
  logic [1:0]  qstyle_q;
  logic [15:0] qcd_body_q;
  logic [NUM_SUBBANDS-1:0][4:0] exponent_q;
  logic [7:0]  poc_re1_q;
  logic [7:0]  poc_rs2_q;
  logic [7:0]  poc_re2_q;
  logic [15:0] poc_lye1_q;
  logic [15:0] poc_lye2_q;
  logic [1:0]  tlm_st_q;
  logic        tlm_sp_q;
  logic [2:0]  tlm_byte_q;
  logic [3:0]  tlm_count_q;
  logic [TLM_ENTRIES-1:0][31:0] tlm_len_q;

  // tile-part
  logic [31:0] psot_q;
  logic [31:0] tp_end_q;
  logic [31:0] resume_pos_q;
  logic [7:0]  tp_count_q;
  logic        plt_seen_q;

  // packet lengths and index writes
  logic [20:0] plt_acc_q;
  logic [1:0]  plt_groups_q;
  logic        len_valid_q;
  logic [27:0] len_q;
  logic [31:0] pkt_pos_q;
  logic [10:0] pkt_count_q;
  logic        idx_we_q;
  logic [63:0] idx_wdata_q;
  logic        overflow_q;
  logic        past_end_q;

  // packet count check
  logic [4:0]  cnt_nx_q;
  logic [4:0]  cnt_ny_q;
  logic [4:0]  cnt_left_q;
  logic [2:0]  cnt_res_q;
  logic [9:0]  cnt_sum_q;
  logic [15:0] cnt_prod_q;
  logic [5:0]  cnt_layers_q;

  // results
  logic        frame_valid_q;
  frame_info_t frame_info_q;
  logic [10:0] last_packets_q;
  logic        evt_unsupported_q;
  logic        evt_overflow_q;
  logic        evt_stream_q;

  // ===========================================================================
  // Byte fetch
  // ===========================================================================
  logic        seek;
  logic        seek_active;
  logic [31:0] seek_pos;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_take;
  logic        limit_on_q;
  logic [31:0] limit_pos_q;
  logic [28:0] limit_beat_q;
  logic [31:0] base_q;
  logic [28:0] limit_addr;
  logic [31:0] seek_addr;

  assign limit_addr = 29'((base_q + limit_pos_q) >> 3);
  assign seek_addr  = (state_q == S_IDLE) ? start_addr : base_q + seek_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_beat_q <= '1;
    end else begin
      limit_beat_q <= limit_on_q ? limit_addr : '1;
    end
  end

  t2p_fe_byte_fetch #(
    .DEPTH     (8),
    .MAX_BURST (4)
  ) u_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .seek        (seek),
    .seek_active (seek_active),
    .seek_addr   (seek_addr),
    .limit_beat  (limit_beat_q),
    .byte_valid  (byte_valid),
    .byte_data   (byte_data),
    .byte_take   (byte_take),
    .req_valid   (mrk_req_valid),
    .req_ready   (mrk_req_ready),
    .req_addr    (mrk_req_addr),
    .req_beats   (mrk_req_beats),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data)
  );

  // ===========================================================================
  // Byte decode helpers
  // ===========================================================================
  logic        in_byte_state;
  logic        have_byte;
  logic [31:0] word;
  logic [15:0] half;
  logic [15:0] body_len;
  logic        body_last;
  logic [3:0]  tlm_entry_last;
  logic [4:0]  qcd_index;
  logic        qcd_write;
  logic [5:0]  bands;

  assign in_byte_state = (state_q == S_SOC0) | (state_q == S_SOC1) | (state_q == S_MARK0) |
                         (state_q == S_MARK1) | (state_q == S_LEN0) | (state_q == S_LEN1) |
                         (state_q == S_BODY);
  assign have_byte     = in_byte_state & byte_valid;
  assign byte_take     = have_byte;
  assign word          = {shift_q, byte_data};
  assign half          = {shift_q[7:0], byte_data};
  assign body_len      = seg_len_q - 16'd2;
  assign body_last     = (seg_idx_q == body_len - 16'd1);
  assign tlm_entry_last = {2'b00, tlm_st_q} + (tlm_sp_q ? 4'd3 : 4'd1);
  assign bands         = 6'd3 * {3'b000, levels_q} + 6'd1;

  always_comb begin
    qcd_index = 5'd0;
    qcd_write = 1'b0;
    case (qstyle_q)
      2'd0: begin
        qcd_index = 5'(seg_idx_q - 16'd1);
        qcd_write = (seg_idx_q != 16'd0) & (seg_idx_q <= 16'(NUM_SUBBANDS));
      end
      2'd1: begin
        qcd_index = 5'd0;
        qcd_write = (seg_idx_q == 16'd1);
      end
      default: begin
        qcd_index = 5'((seg_idx_q - 16'd1) >> 1);
        qcd_write = seg_idx_q[0] & (seg_idx_q < 16'(2 * NUM_SUBBANDS));
      end
    endcase
  end

  // ===========================================================================
  // Main header checks at the first SOT
  // ===========================================================================
  logic       main_missing;
  logic       qcd_mismatch;
  logic       poc_unsupported;
  logic       derived_low;
  logic [2:0] poc_split;

  assign main_missing    = ~cod_seen_q | ~qcd_seen_q;
  assign qcd_mismatch    = ((qstyle_q == 2'd0) & (qcd_body_q != {10'd0, bands} + 16'd1)) |
                           ((qstyle_q == 2'd1) & (qcd_body_q != 16'd3)) |
                           ((qstyle_q == 2'd2) & (qcd_body_q != {9'd0, bands, 1'b0} + 16'd1));
  assign poc_unsupported = poc_seen_q &
                           ((poc_lye1_q != {10'd0, layers_q}) | (poc_lye2_q != {10'd0, layers_q}) |
                            (poc_rs2_q != poc_re1_q) | (poc_re1_q == 8'd0) |
                            (poc_re1_q > {5'd0, levels_q}) | (poc_re2_q != {5'd0, levels_q} + 8'd1));
  assign derived_low     = (qstyle_q == 2'd1) & ({2'b00, exponent_q[0]} < {4'd0, levels_q} - 7'd1);
  assign poc_split       = poc_seen_q ? poc_re1_q[2:0] : levels_q + 3'd1;

  // ===========================================================================
  // Marker classification
  // ===========================================================================
  logic marker_fault;
  logic marker_unsupported;

  always_comb begin
    marker_fault       = 1'b0;
    marker_unsupported = 1'b0;
    case (phase_q)
      PH_MAIN: begin
        if (!siz_seen_q) begin
          marker_fault = (byte_data != M_SIZ);
        end else begin
          case (byte_data)
            M_SIZ: marker_fault = 1'b1;
            M_COD: marker_fault = cod_seen_q;
            M_QCD: marker_fault = qcd_seen_q;
            M_POC: marker_fault = poc_seen_q;
            M_TLM, M_COM, M_CRG, M_SOT: ;
            M_SOC, M_SOD, M_EOC, M_PLT, M_PPT, M_SOP, M_EPH: marker_fault = 1'b1;
            default: marker_unsupported = 1'b1;
          endcase
        end
      end
      PH_TILE1, PH_TILE2: begin
        case (byte_data)
          M_PLT, M_COM, M_SOD: ;
          M_COD, M_COC, M_QCD, M_QCC, M_RGN, M_POC, M_PPT: marker_unsupported = 1'b1;
          M_SOC, M_SIZ, M_TLM, M_PLM, M_PPM, M_CRG, M_SOT, M_SOP, M_EPH, M_EOC: marker_fault = 1'b1;
          default: marker_unsupported = 1'b1;
        endcase
      end
      default: begin
        marker_fault = (byte_data != M_SOT) & (byte_data != M_EOC);
      end
    endcase
  end

  // ===========================================================================
  // Segment byte checks
  // ===========================================================================
  logic body_fault;
  logic body_unsupported;

  always_comb begin
    body_fault       = 1'b0;
    body_unsupported = 1'b0;
    case (kind_q)
      K_SIZ: begin
        case (seg_idx_q)
          16'd5:  body_unsupported = (word == 32'd0) | (word > 32'd4096);
          16'd9:  body_unsupported = (word == 32'd0) | (word > 32'd4096);
          16'd13, 16'd17, 16'd29, 16'd33: body_unsupported = (word != 32'd0);
          16'd21: body_unsupported = (word < {16'd0, width_q});
          16'd25: body_unsupported = (word < {16'd0, height_q});
          16'd35: body_unsupported = (half != 16'd3);
          16'd37, 16'd38, 16'd40, 16'd41, 16'd43, 16'd44: body_unsupported = (byte_data != 8'd1);
          default: ;
        endcase
      end
      K_COD: begin
        case (seg_idx_q)
          16'd0: body_unsupported = ~byte_data[0] | (byte_data[7:3] != 5'd0);
          16'd1: body_unsupported = (byte_data != 8'd4);
          16'd3: body_unsupported = (half == 16'd0) | (half > 16'(MAX_LAYERS));
          16'd5: begin
            body_unsupported = (byte_data == 8'd0) | (byte_data > 8'd6);
            body_fault       = (body_len != 16'd11 + {8'd0, byte_data});
          end
          16'd6, 16'd7: body_unsupported = (byte_data != 8'd3);
          16'd8: body_unsupported = (byte_data != 8'd0);
          16'd9: body_unsupported = (byte_data > 8'd1);
          16'd10: body_unsupported = (byte_data != 8'h77);
          default: body_unsupported = (seg_idx_q > 16'd10) & (byte_data != 8'h88);
        endcase
      end
      K_QCD: begin
        if (seg_idx_q == 16'd0) begin
          body_unsupported = (byte_data[4:0] > 5'd2);
        end
      end
      K_POC: begin
        case (seg_idx_q)
          16'd0, 16'd1, 16'd8: body_unsupported = (byte_data != 8'd0);
          16'd5, 16'd12: body_unsupported = (byte_data != 8'd3);
          16'd6, 16'd13: body_unsupported = (byte_data != 8'd4);
          default: ;
        endcase
      end
      K_TLM: begin
        if (seg_idx_q == 16'd1) begin
          body_fault = (byte_data[5:4] == 2'd3) | byte_data[7] | (byte_data[3:0] != 4'd0);
        end else if (seg_idx_q > 16'd1) begin
          body_unsupported = ({1'b0, tlm_byte_q} < {2'b00, tlm_st_q}) & (byte_data != 8'd0);
          body_unsupported = body_unsupported | (({1'b0, tlm_byte_q} == tlm_entry_last) & (tlm_count_q == 4'(TLM_ENTRIES)));
          body_fault       = body_last & ({1'b0, tlm_byte_q} != tlm_entry_last);
        end
      end
      K_SOT: begin
        case (seg_idx_q)
          16'd1: body_unsupported = (half != 16'd0);
          16'd5: begin
            body_unsupported = (word == 32'd0);
            body_fault       = (word != 32'd0) & (word < 32'd14);
          end
          16'd6: begin
            body_unsupported = (tp_end_q[31:24] != 8'd0);
            body_fault       = (byte_data != tp_count_q) |
                               (tlm_seen_q & ((tp_count_q >= {4'd0, tlm_count_q}) | (tlm_len_q[tp_count_q[2:0]] != psot_q)));
          end
          default: ;
        endcase
      end
      K_PLT: begin
        if ((phase_q == PH_TILE2) && (seg_idx_q != 16'd0)) begin
          body_fault = (byte_data[7] & (plt_groups_q == 2'd3)) | (~byte_data[7] & (plt_acc_q == 21'd0) & (byte_data[6:0] == 7'd0));
        end
      end
      default: ;
    endcase
  end

  // ===========================================================================
  // Position sums ahead of use
  // ===========================================================================
  // The sums after a marker are loaded with its position. The end of the
  // tile-part plus one is taken a cycle after tp_end_q, which is loaded two
  // bytes before its first use. The check at SOD is taken on the position of
  // the SOD byte itself, which is one below pos_q in S_SOD1.
  logic [31:0] mark_next_q;
  logic [31:0] mark_body_q;
  logic [31:0] tp_end_next_q;
  logic        sod_past_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tp_end_next_q <= '0;
      sod_past_q    <= 1'b0;
    end else begin
      tp_end_next_q <= tp_end_q + 32'd1;
      sod_past_q    <= pos_q >= tp_end_q;
    end
  end

  // ===========================================================================
  // Parser
  // ===========================================================================
  logic fail;
  logic fail_unsupported;
  logic fail_overflow;
  logic fail_stream;

  always_comb begin
    fail_unsupported = 1'b0;
    fail_stream      = 1'b0;
    fail_overflow    = overflow_q;
    fail_stream      = past_end_q;
    case (state_q)
      S_SOC0: fail_stream = fail_stream | (have_byte & (byte_data != 8'hFF));
      S_SOC1: fail_stream = fail_stream | (have_byte & (byte_data != M_SOC));
      S_MARK0: fail_stream = fail_stream | (have_byte & (byte_data != 8'hFF));
      S_MARK1: begin
        fail_stream      = fail_stream | (have_byte & marker_fault);
        fail_unsupported = have_byte & marker_unsupported;
      end
      S_MAIN_CHECK: begin
        fail_stream      = fail_stream | ~siz_seen_q;
        fail_unsupported = main_missing | qcd_mismatch | poc_unsupported | derived_low;
      end
      S_LEN0: ;
      S_LEN1: begin
        fail_stream      = fail_stream | (have_byte & (half < 16'd2));
        fail_stream      = fail_stream | (have_byte & (kind_q == K_SOT) & (half != 16'd10));
        fail_stream      = fail_stream | (have_byte & (kind_q == K_TLM) & (half < 16'd4));
        fail_stream      = fail_stream | (have_byte & (kind_q == K_QCD) & (half < 16'd3));
        fail_stream      = fail_stream | (have_byte & (kind_q == K_COD) & (half < 16'd12));
        fail_unsupported = have_byte & (((kind_q == K_SIZ) & (half != 16'd47)) | ((kind_q == K_POC) & (half != 16'd16)));
      end
      S_BODY: begin
        fail_stream      = fail_stream | (have_byte & body_fault);
        fail_unsupported = have_byte & body_unsupported;
      end
      S_SOD1: begin
        fail_stream      = fail_stream | sod_past_q;
        fail_unsupported = ~plt_seen_q;
      end
      S_SOD2: begin
        fail_stream = fail_stream | (plt_groups_q != 2'd0) | (plt_acc_q != 21'd0) | len_valid_q | (pkt_pos_q != tp_end_q);
      end
      S_EOC_CHECK: begin
        fail_stream = fail_stream | (tp_count_q == 8'd0) | (tlm_seen_q & ({4'd0, tlm_count_q} != tp_count_q));
      end
      S_COUNT_CHECK: begin
        fail_stream = fail_stream | (cnt_prod_q != {5'd0, pkt_count_q});
      end
      default: ;
    endcase
    if ((state_q == S_IDLE) || (state_q == S_DONE) || (state_q == S_FAIL)) begin
      fail_unsupported = 1'b0;
      fail_stream      = 1'b0;
      fail_overflow    = 1'b0;
    end
  end

  assign fail = fail_unsupported | fail_stream | fail_overflow;

  // ===========================================================================
  // Seek control
  // ===========================================================================
  always_comb begin
    seek        = 1'b0;
    seek_active = 1'b1;
    seek_pos    = 32'd0;
    if ((state_q == S_IDLE) && start_valid && start_ready) begin
      seek = 1'b1;
    end else if (fail) begin
      seek        = 1'b1;
      seek_active = 1'b0;
    end else if (state_q == S_SOD1) begin
      seek     = 1'b1;
      seek_pos = resume_pos_q;
    end else if (state_q == S_SOD2) begin
      seek     = 1'b1;
      seek_pos = tp_end_q;
    end else if (state_q == S_EOC_CHECK) begin
      seek        = 1'b1;
      seek_active = 1'b0;
    end
  end

  // ===========================================================================
  // Parser registers
  // ===========================================================================
  assign start_ready = enable & (state_q == S_IDLE) & ~buf_busy_q[next_parity_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= S_IDLE;
      phase_q      <= PH_MAIN;
      kind_q       <= K_SKIP;
      pos_q        <= '0;
      parity_q     <= 1'b0;
      siz_seen_q   <= 1'b0;
      cod_seen_q   <= 1'b0;
      qcd_seen_q   <= 1'b0;
      poc_seen_q   <= 1'b0;
      tlm_seen_q   <= 1'b0;
      layers_q     <= '0;
      levels_q     <= '0;
      sop_q        <= 1'b0;
      eph_q        <= 1'b0;
      guard_q      <= '0;
      qstyle_q     <= '0;
      tlm_st_q     <= '0;
      tlm_sp_q     <= 1'b0;
      tlm_byte_q   <= '0;
      tlm_count_q  <= '0;
      plt_seen_q   <= 1'b0;
      plt_groups_q <= '0;
      len_valid_q  <= 1'b0;
      limit_on_q   <= 1'b0;
      cnt_nx_q     <= '0;
      cnt_ny_q     <= '0;
      cnt_left_q   <= '0;
      cnt_res_q    <= '0;
      cnt_layers_q <= '0;
    end else begin
      len_valid_q <= 1'b0;
      if (byte_take) begin
        pos_q <= pos_q + 32'd1;
      end
      if (seek) begin
        pos_q <= seek_pos;
      end

      if (fail) begin
        state_q <= S_FAIL;
      end else begin
        case (state_q)
          // -------------------------------------------------------------------
          S_IDLE: begin
            if (start_valid && start_ready) begin
              state_q     <= S_SOC0;
              phase_q     <= PH_MAIN;
              parity_q    <= next_parity_q;
              siz_seen_q  <= 1'b0;
              cod_seen_q  <= 1'b0;
              qcd_seen_q  <= 1'b0;
              poc_seen_q  <= 1'b0;
              layers_q    <= '0;
              levels_q    <= '0;
              tlm_seen_q  <= 1'b0;
              tlm_count_q <= '0;
              limit_on_q  <= 1'b0;
              plt_groups_q <= '0;
            end
          end

          S_SOC0: begin
            if (have_byte) begin
              state_q <= S_SOC1;
            end
          end

          S_SOC1: begin
            if (have_byte) begin
              state_q <= S_MARK0;
            end
          end

          // -------------------------------------------------------------------
          S_MARK0: begin
            if (have_byte) begin
              state_q <= S_MARK1;
            end
          end

          S_MARK1: begin
            if (have_byte) begin
              state_q <= S_LEN0;
              case (byte_data)
                M_SIZ: kind_q <= K_SIZ;
                M_COD: kind_q <= K_COD;
                M_QCD: kind_q <= K_QCD;
                M_POC: kind_q <= K_POC;
                M_TLM: kind_q <= K_TLM;
                M_SOT: kind_q <= K_SOT;
                M_PLT: kind_q <= K_PLT;
                default: kind_q <= K_SKIP;
              endcase
              if ((byte_data == M_SOT) && (phase_q == PH_MAIN)) begin
                state_q <= S_MAIN_CHECK;
              end
              if (byte_data == M_SOD) begin
                state_q <= (phase_q == PH_TILE1) ? S_SOD1 : S_SOD2;
              end
              if (byte_data == M_EOC) begin
                state_q <= S_EOC_CHECK;
              end
            end
          end

          S_MAIN_CHECK: begin
            state_q <= S_LEN0;
          end

          // -------------------------------------------------------------------
          S_LEN0: begin
            if (have_byte) begin
              state_q <= S_LEN1;
            end
          end

          S_LEN1: begin
            if (have_byte) begin
              tlm_byte_q <= '0;
              state_q    <= (half == 16'd2) ? S_MARK0 : S_BODY;
              case (kind_q)
                K_SIZ: siz_seen_q <= 1'b1;
                K_COD: cod_seen_q <= 1'b1;
                K_QCD: qcd_seen_q <= 1'b1;
                K_POC: poc_seen_q <= 1'b1;
                K_TLM: tlm_seen_q <= 1'b1;
                K_PLT: plt_seen_q <= 1'b1;
                default: ;
              endcase
            end
          end

          // -------------------------------------------------------------------
          S_BODY: begin
            if (have_byte) begin
              if (body_last) begin
                state_q <= S_MARK0;
              end
              case (kind_q)
                K_COD: begin
                  if (seg_idx_q == 16'd0) begin
                    sop_q <= byte_data[1];
                    eph_q <= byte_data[2];
                  end
                  if (seg_idx_q == 16'd3) begin
                    layers_q <= half[5:0];
                  end
                  if (seg_idx_q == 16'd5) begin
                    levels_q <= byte_data[2:0];
                  end
                end
                K_QCD: begin
                  if (seg_idx_q == 16'd0) begin
                    guard_q  <= byte_data[7:5];
                    qstyle_q <= byte_data[1:0];
                  end
                end
                K_TLM: begin
                  if (seg_idx_q == 16'd1) begin
                    tlm_st_q <= byte_data[5:4];
                    tlm_sp_q <= byte_data[6];
                  end else if (seg_idx_q > 16'd1) begin
                    if ({1'b0, tlm_byte_q} == tlm_entry_last) begin
                      tlm_byte_q <= '0;
                      tlm_count_q <= tlm_count_q + 4'd1;
                    end else begin
                      tlm_byte_q <= tlm_byte_q + 3'd1;
                    end
                  end
                end
                K_SOT: begin
                  if (body_last) begin
                    phase_q    <= PH_TILE1;
                    plt_seen_q <= 1'b0;
                    limit_on_q <= 1'b1;
                  end
                end
                K_PLT: begin
                  if ((phase_q == PH_TILE2) && (seg_idx_q != 16'd0)) begin
                    if (byte_data[7]) begin
                      plt_groups_q <= plt_groups_q + 2'd1;
                    end else begin
                      len_valid_q  <= 1'b1;
                      plt_groups_q <= '0;
                    end
                  end
                end
                default: ;
              endcase
            end
          end

          // -------------------------------------------------------------------
          S_SOD1: begin
            state_q <= S_MARK0;
            phase_q <= PH_TILE2;
          end

          S_SOD2: begin
            state_q <= S_MARK0;
            phase_q <= PH_NEXT;
          end

          S_EOC_CHECK: begin
            state_q <= S_COUNT_INIT;
          end

          // -------------------------------------------------------------------
          // Precinct count times layers must equal the PLT entries, so the
          // walk of the dispatcher reads exactly the indexed packets.
          S_COUNT_INIT: begin
            state_q      <= S_COUNT_RES;
            cnt_nx_q     <= 5'((width_q + 16'd255) >> 8);
            cnt_ny_q     <= 5'((height_q + 16'd255) >> 8);
            cnt_left_q   <= 5'((width_q + 16'd255) >> 8);
            cnt_res_q    <= levels_q;
            cnt_layers_q <= layers_q;
          end

          S_COUNT_RES: begin
            if (cnt_left_q == 5'd1) begin
              if (cnt_res_q == 3'd0) begin
                state_q <= S_COUNT_MUL;
              end else if (cnt_res_q == 3'd1) begin
                cnt_left_q <= cnt_nx_q;
              end else begin
                cnt_nx_q   <= (cnt_nx_q + 5'd1) >> 1;
                cnt_ny_q   <= (cnt_ny_q + 5'd1) >> 1;
                cnt_left_q <= (cnt_nx_q + 5'd1) >> 1;
              end
              cnt_res_q <= cnt_res_q - 3'd1;
            end else begin
              cnt_left_q <= cnt_left_q - 5'd1;
            end
          end

          S_COUNT_MUL: begin
            cnt_layers_q <= cnt_layers_q - 6'd1;
            if (cnt_layers_q == 6'd1) begin
              state_q <= S_COUNT_CHECK;
            end
          end

          S_COUNT_CHECK: begin
            state_q <= S_DONE;
          end

          S_DONE: begin
            if (frame_ready) begin
              state_q <= S_IDLE;
            end
          end

          S_FAIL: begin
            state_q <= S_IDLE;
          end

          default: begin
            state_q <= S_IDLE;
          end
        endcase
      end
    end
  end

  // ===========================================================================
  // Gated parser banks
  // ===========================================================================
  // Each bank loads exactly where the parser block above would have loaded
  // it, behind a gate of its own.
  logic frame_take;
  logic mark_byte;
  logic mark_type_byte;
  logic len_byte;
  logic body_byte;
  logic plt_byte;
  logic tlm_entry_end;

  assign frame_take     = ~fail & (state_q == S_IDLE) & start_valid & start_ready;
  assign mark_byte      = ~fail & (state_q == S_MARK0) & have_byte;
  assign mark_type_byte = ~fail & (state_q == S_MARK1) & have_byte;
  assign len_byte       = ~fail & (state_q == S_LEN1) & have_byte;
  assign body_byte      = ~fail & (state_q == S_BODY) & have_byte;
  assign plt_byte       = body_byte & (kind_q == K_PLT) & (phase_q == PH_TILE2) & (seg_idx_q != 16'd0);
  assign tlm_entry_end  = body_byte & (kind_q == K_TLM) & (seg_idx_q > 16'd1) & ({1'b0, tlm_byte_q} == tlm_entry_last);

  // byte history
  logic        shift_q_load;
  logic [23:0] shift_q_next;
  logic        shift_q_clk;

  assign shift_q_load = byte_take;
  assign shift_q_next = {shift_q[15:0], byte_data};

  t2p_clock_gate u_shift_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (shift_q_load),
    .test_en (1'b0),
    .gclk    (shift_q_clk)
  );

  always_ff @(posedge shift_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= '0;
    end else begin
      shift_q <= shift_q_next;
    end
  end

  // frame base
  logic        base_q_load;
  logic [31:0] base_q_next;
  logic        base_q_clk;

  assign base_q_load = frame_take;
  assign base_q_next = start_addr;

  t2p_clock_gate u_base_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (base_q_load),
    .test_en (1'b0),
    .gclk    (base_q_clk)
  );

  always_ff @(posedge base_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q <= '0;
    end else begin
      base_q <= base_q_next;
    end
  end

  // marker position and sums
  logic        mark_pos_q_load;
  logic [31:0] mark_pos_q_next;
  logic        mark_pos_q_clk;

  assign mark_pos_q_load = mark_byte;
  assign mark_pos_q_next = pos_q;

  t2p_clock_gate u_mark_pos_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (mark_pos_q_load),
    .test_en (1'b0),
    .gclk    (mark_pos_q_clk)
  );

  always_ff @(posedge mark_pos_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_pos_q <= '0;
    end else begin
      mark_pos_q <= mark_pos_q_next;
    end
  end

  logic        mark_next_q_load;
  logic [31:0] mark_next_q_next;
  logic        mark_next_q_clk;

  assign mark_next_q_load = mark_byte;
  assign mark_next_q_next = pos_q + 32'd11;

  t2p_clock_gate u_mark_next_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (mark_next_q_load),
    .test_en (1'b0),
    .gclk    (mark_next_q_clk)
  );

  always_ff @(posedge mark_next_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_next_q <= '0;
    end else begin
      mark_next_q <= mark_next_q_next;
    end
  end

  logic        mark_body_q_load;
  logic [31:0] mark_body_q_next;
  logic        mark_body_q_clk;

  assign mark_body_q_load = mark_byte;
  assign mark_body_q_next = pos_q + 32'd12;

  t2p_clock_gate u_mark_body_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (mark_body_q_load),
    .test_en (1'b0),
    .gclk    (mark_body_q_clk)
  );

  always_ff @(posedge mark_body_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_body_q <= '0;
    end else begin
      mark_body_q <= mark_body_q_next;
    end
  end

  // segment length and index
  logic        seg_len_q_load;
  logic [15:0] seg_len_q_next;
  logic        seg_len_q_clk;

  assign seg_len_q_load = len_byte;
  assign seg_len_q_next = half;

  t2p_clock_gate u_seg_len_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (seg_len_q_load),
    .test_en (1'b0),
    .gclk    (seg_len_q_clk)
  );

  always_ff @(posedge seg_len_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_len_q <= '0;
    end else begin
      seg_len_q <= seg_len_q_next;
    end
  end

  logic        seg_idx_q_load;
  logic [15:0] seg_idx_q_next;
  logic        seg_idx_q_clk;

  assign seg_idx_q_load = len_byte | body_byte;
  assign seg_idx_q_next = (state_q == S_LEN1) ? 16'd0 : seg_idx_q + 16'd1;

  t2p_clock_gate u_seg_idx_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (seg_idx_q_load),
    .test_en (1'b0),
    .gclk    (seg_idx_q_clk)
  );

  always_ff @(posedge seg_idx_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_idx_q <= '0;
    end else begin
      seg_idx_q <= seg_idx_q_next;
    end
  end

  logic        qcd_body_q_load;
  logic [15:0] qcd_body_q_next;
  logic        qcd_body_q_clk;

  assign qcd_body_q_load = len_byte & (kind_q == K_QCD);
  assign qcd_body_q_next = half - 16'd2;

  t2p_clock_gate u_qcd_body_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (qcd_body_q_load),
    .test_en (1'b0),
    .gclk    (qcd_body_q_clk)
  );

  always_ff @(posedge qcd_body_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      qcd_body_q <= '0;
    end else begin
      qcd_body_q <= qcd_body_q_next;
    end
  end

  // image size
  logic        width_q_load;
  logic [15:0] width_q_next;
  logic        width_q_clk;

  assign width_q_load = body_byte & (kind_q == K_SIZ) & (seg_idx_q == 16'd5);
  assign width_q_next = word[15:0];

  t2p_clock_gate u_width_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (width_q_load),
    .test_en (1'b0),
    .gclk    (width_q_clk)
  );

  always_ff @(posedge width_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_q <= '0;
    end else begin
      width_q <= width_q_next;
    end
  end

  logic        height_q_load;
  logic [15:0] height_q_next;
  logic        height_q_clk;

  assign height_q_load = body_byte & (kind_q == K_SIZ) & (seg_idx_q == 16'd9);
  assign height_q_next = word[15:0];

  t2p_clock_gate u_height_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (height_q_load),
    .test_en (1'b0),
    .gclk    (height_q_clk)
  );

  always_ff @(posedge height_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      height_q <= '0;
    end else begin
      height_q <= height_q_next;
    end
  end

  // progression order change
  logic        poc_lye1_q_load;
  logic [15:0] poc_lye1_q_next;
  logic        poc_lye1_q_clk;

  assign poc_lye1_q_load = body_byte & (kind_q == K_POC) & (seg_idx_q == 16'd3);
  assign poc_lye1_q_next = half;

  t2p_clock_gate u_poc_lye1_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (poc_lye1_q_load),
    .test_en (1'b0),
    .gclk    (poc_lye1_q_clk)
  );

  always_ff @(posedge poc_lye1_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      poc_lye1_q <= '0;
    end else begin
      poc_lye1_q <= poc_lye1_q_next;
    end
  end

  logic        poc_re1_q_load;
  logic [7:0]  poc_re1_q_next;
  logic        poc_re1_q_clk;

  assign poc_re1_q_load = body_byte & (kind_q == K_POC) & (seg_idx_q == 16'd4);
  assign poc_re1_q_next = byte_data;

  t2p_clock_gate u_poc_re1_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (poc_re1_q_load),
    .test_en (1'b0),
    .gclk    (poc_re1_q_clk)
  );

  always_ff @(posedge poc_re1_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      poc_re1_q <= '0;
    end else begin
      poc_re1_q <= poc_re1_q_next;
    end
  end

  logic        poc_rs2_q_load;
  logic [7:0]  poc_rs2_q_next;
  logic        poc_rs2_q_clk;

  assign poc_rs2_q_load = body_byte & (kind_q == K_POC) & (seg_idx_q == 16'd7);
  assign poc_rs2_q_next = byte_data;

  t2p_clock_gate u_poc_rs2_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (poc_rs2_q_load),
    .test_en (1'b0),
    .gclk    (poc_rs2_q_clk)
  );

  always_ff @(posedge poc_rs2_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      poc_rs2_q <= '0;
    end else begin
      poc_rs2_q <= poc_rs2_q_next;
    end
  end

  logic        poc_lye2_q_load;
  logic [15:0] poc_lye2_q_next;
  logic        poc_lye2_q_clk;

  assign poc_lye2_q_load = body_byte & (kind_q == K_POC) & (seg_idx_q == 16'd10);
  assign poc_lye2_q_next = half;

  t2p_clock_gate u_poc_lye2_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (poc_lye2_q_load),
    .test_en (1'b0),
    .gclk    (poc_lye2_q_clk)
  );

  always_ff @(posedge poc_lye2_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      poc_lye2_q <= '0;
    end else begin
      poc_lye2_q <= poc_lye2_q_next;
    end
  end

  logic        poc_re2_q_load;
  logic [7:0]  poc_re2_q_next;
  logic        poc_re2_q_clk;

  assign poc_re2_q_load = body_byte & (kind_q == K_POC) & (seg_idx_q == 16'd11);
  assign poc_re2_q_next = byte_data;

  t2p_clock_gate u_poc_re2_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (poc_re2_q_load),
    .test_en (1'b0),
    .gclk    (poc_re2_q_clk)
  );

  always_ff @(posedge poc_re2_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      poc_re2_q <= '0;
    end else begin
      poc_re2_q <= poc_re2_q_next;
    end
  end

  // tile-part
  logic        psot_q_load;
  logic [31:0] psot_q_next;
  logic        psot_q_clk;

  assign psot_q_load = body_byte & (kind_q == K_SOT) & (seg_idx_q == 16'd5);
  assign psot_q_next = word;

  t2p_clock_gate u_psot_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (psot_q_load),
    .test_en (1'b0),
    .gclk    (psot_q_clk)
  );

  always_ff @(posedge psot_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      psot_q <= '0;
    end else begin
      psot_q <= psot_q_next;
    end
  end

  logic        tp_end_q_load;
  logic [31:0] tp_end_q_next;
  logic        tp_end_q_clk;

  assign tp_end_q_load = body_byte & (kind_q == K_SOT) & (seg_idx_q == 16'd5);
  assign tp_end_q_next = mark_pos_q + word;

  t2p_clock_gate u_tp_end_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (tp_end_q_load),
    .test_en (1'b0),
    .gclk    (tp_end_q_clk)
  );

  always_ff @(posedge tp_end_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      tp_end_q <= '0;
    end else begin
      tp_end_q <= tp_end_q_next;
    end
  end

  logic        resume_pos_q_load;
  logic [31:0] resume_pos_q_next;
  logic        resume_pos_q_clk;

  assign resume_pos_q_load = body_byte & (kind_q == K_SOT) & body_last;
  assign resume_pos_q_next = mark_body_q;

  t2p_clock_gate u_resume_pos_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (resume_pos_q_load),
    .test_en (1'b0),
    .gclk    (resume_pos_q_clk)
  );

  always_ff @(posedge resume_pos_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      resume_pos_q <= '0;
    end else begin
      resume_pos_q <= resume_pos_q_next;
    end
  end

  logic        tp_count_q_load;
  logic [7:0]  tp_count_q_next;
  logic        tp_count_q_clk;

  assign tp_count_q_load = frame_take | (~fail & (state_q == S_SOD2));
  assign tp_count_q_next = (state_q == S_IDLE) ? 8'd0 : tp_count_q + 8'd1;

  t2p_clock_gate u_tp_count_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (tp_count_q_load),
    .test_en (1'b0),
    .gclk    (tp_count_q_clk)
  );

  always_ff @(posedge tp_count_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      tp_count_q <= '0;
    end else begin
      tp_count_q <= tp_count_q_next;
    end
  end

  // fetch limit
  logic        limit_pos_q_load;
  logic [31:0] limit_pos_q_next;
  logic        limit_pos_q_clk;

  assign limit_pos_q_load = (mark_type_byte & (byte_data == M_SOT)) | (body_byte & (kind_q == K_SOT) & body_last) | (~fail & (state_q == S_SOD2));
  assign limit_pos_q_next = (state_q == S_MARK1) ? mark_next_q : tp_end_next_q;

  t2p_clock_gate u_limit_pos_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (limit_pos_q_load),
    .test_en (1'b0),
    .gclk    (limit_pos_q_clk)
  );

  always_ff @(posedge limit_pos_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_pos_q <= '0;
    end else begin
      limit_pos_q <= limit_pos_q_next;
    end
  end

  // packet lengths
  logic        plt_acc_q_load;
  logic [20:0] plt_acc_q_next;
  logic        plt_acc_q_clk;

  assign plt_acc_q_load = frame_take | plt_byte;
  assign plt_acc_q_next = ((state_q == S_BODY) & byte_data[7]) ? {plt_acc_q[13:0], byte_data[6:0]} : 21'd0;

  t2p_clock_gate u_plt_acc_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (plt_acc_q_load),
    .test_en (1'b0),
    .gclk    (plt_acc_q_clk)
  );

  always_ff @(posedge plt_acc_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      plt_acc_q <= '0;
    end else begin
      plt_acc_q <= plt_acc_q_next;
    end
  end

  logic        len_q_load;
  logic [27:0] len_q_next;
  logic        len_q_clk;

  assign len_q_load = plt_byte & ~byte_data[7];
  assign len_q_next = {plt_acc_q, byte_data[6:0]};

  t2p_clock_gate u_len_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (len_q_load),
    .test_en (1'b0),
    .gclk    (len_q_clk)
  );

  always_ff @(posedge len_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      len_q <= '0;
    end else begin
      len_q <= len_q_next;
    end
  end

  // packet count check
  logic        cnt_sum_q_load;
  logic [9:0]  cnt_sum_q_next;
  logic        cnt_sum_q_clk;

  assign cnt_sum_q_load = ~fail & ((state_q == S_COUNT_INIT) | (state_q == S_COUNT_RES));
  assign cnt_sum_q_next = (state_q == S_COUNT_INIT) ? 10'd0 : cnt_sum_q + {5'd0, cnt_ny_q};

  t2p_clock_gate u_cnt_sum_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (cnt_sum_q_load),
    .test_en (1'b0),
    .gclk    (cnt_sum_q_clk)
  );

  always_ff @(posedge cnt_sum_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_sum_q <= '0;
    end else begin
      cnt_sum_q <= cnt_sum_q_next;
    end
  end

  logic        cnt_prod_q_load;
  logic [15:0] cnt_prod_q_next;
  logic        cnt_prod_q_clk;

  assign cnt_prod_q_load = ~fail & ((state_q == S_COUNT_INIT) | (state_q == S_COUNT_MUL));
  assign cnt_prod_q_next = (state_q == S_COUNT_INIT) ? 16'd0 : cnt_prod_q + {6'd0, cnt_sum_q} + {5'd0, cnt_sum_q, 1'b0};

  t2p_clock_gate u_cnt_prod_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (cnt_prod_q_load),
    .test_en (1'b0),
    .gclk    (cnt_prod_q_clk)
  );

  always_ff @(posedge cnt_prod_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_prod_q <= '0;
    end else begin
      cnt_prod_q <= cnt_prod_q_next;
    end
  end

  // Quantization exponents and TLM lengths are written at one index, so
  // every entry has its own gate.
  for (genvar i = 0; i < NUM_SUBBANDS; i++) begin : g_exponent
    logic       exponent_q_load;
    logic [4:0] exponent_q_next;
    logic       exponent_q_clk;

    assign exponent_q_load = frame_take | (body_byte & (kind_q == K_QCD) & qcd_write & (qcd_index == 5'(i)));
    assign exponent_q_next = (state_q == S_BODY) ? byte_data[7:3] : 5'd0;

    t2p_clock_gate u_exponent_q_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (exponent_q_load),
      .test_en (1'b0),
      .gclk    (exponent_q_clk)
    );

    always_ff @(posedge exponent_q_clk or negedge rst_n) begin
      if (!rst_n) begin
        exponent_q[i] <= '0;
      end else begin
        exponent_q[i] <= exponent_q_next;
      end
    end
  end

  for (genvar i = 0; i < TLM_ENTRIES; i++) begin : g_tlm_len
    logic        tlm_len_q_load;
    logic [31:0] tlm_len_q_next;
    logic        tlm_len_q_clk;

    assign tlm_len_q_load = tlm_entry_end & (tlm_count_q[2:0] == 3'(i));
    assign tlm_len_q_next = tlm_sp_q ? word : {16'd0, half};

    t2p_clock_gate u_tlm_len_q_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (tlm_len_q_load),
      .test_en (1'b0),
      .gclk    (tlm_len_q_clk)
    );

    always_ff @(posedge tlm_len_q_clk or negedge rst_n) begin
      if (!rst_n) begin
        tlm_len_q[i] <= '0;
      end else begin
        tlm_len_q[i] <= tlm_len_q_next;
      end
    end
  end

  // ===========================================================================
  // Index write pipeline
  // ===========================================================================
  // Stage one adds the length to the packet position and writes the entry,
  // stage two compares the new position with the tile-part end. Positions of
  // a frame that reaches the dispatcher stay below 2^24, because SOT refuses
  // a later tile-part end, so the entry keeps 24 bits of each.
  logic        index_run;
  logic        index_add;
  logic        pkt_pos_q_load;
  logic [31:0] pkt_pos_q_next;
  logic        pkt_pos_q_clk;
  logic        pkt_count_q_load;
  logic [10:0] pkt_count_q_next;
  logic        pkt_count_q_clk;
  logic        idx_wdata_q_load;
  logic [63:0] idx_wdata_q_next;
  logic        idx_wdata_q_clk;

  assign index_run = (state_q != S_IDLE) & (state_q != S_FAIL);
  assign index_add = len_valid_q & (pkt_count_q != 11'(MAX_PACKETS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idx_we_q   <= 1'b0;
      overflow_q <= 1'b0;
      past_end_q <= 1'b0;
    end else begin
      idx_we_q <= 1'b0;
      if (!index_run) begin
        overflow_q <= 1'b0;
        past_end_q <= 1'b0;
      end else begin
        if (len_valid_q) begin
          if (pkt_count_q == 11'(MAX_PACKETS)) begin
            overflow_q <= 1'b1;
          end else begin
            idx_we_q <= 1'b1;
          end
        end
        if (idx_we_q && (pkt_pos_q > tp_end_q)) begin
          past_end_q <= 1'b1;
        end
      end
    end
  end

  // packet position
  assign pkt_pos_q_load = index_run & ((state_q == S_SOD1) | index_add);
  assign pkt_pos_q_next = index_add ? pkt_pos_q + {4'd0, len_q} : pos_q;

  t2p_clock_gate u_pkt_pos_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (pkt_pos_q_load),
    .test_en (1'b0),
    .gclk    (pkt_pos_q_clk)
  );

  always_ff @(posedge pkt_pos_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_pos_q <= '0;
    end else begin
      pkt_pos_q <= pkt_pos_q_next;
    end
  end

  // packet count
  assign pkt_count_q_load = ~index_run | index_add;
  assign pkt_count_q_next = index_run ? pkt_count_q + 11'd1 : 11'd0;

  t2p_clock_gate u_pkt_count_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (pkt_count_q_load),
    .test_en (1'b0),
    .gclk    (pkt_count_q_clk)
  );

  always_ff @(posedge pkt_count_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_count_q <= '0;
    end else begin
      pkt_count_q <= pkt_count_q_next;
    end
  end

  // entry
  assign idx_wdata_q_load = idx_we;
  assign idx_wdata_q_next = index_entry(base_q, pkt_pos_q[23:0], len_q);

  t2p_clock_gate u_idx_wdata_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (idx_wdata_q_load),
    .test_en (1'b0),
    .gclk    (idx_wdata_q_clk)
  );

  always_ff @(posedge idx_wdata_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      idx_wdata_q <= '0;
    end else begin
      idx_wdata_q <= idx_wdata_q_next;
    end
  end

  // The index table registers the write at its banks on the edge that loads
  // idx_wdata_q, so it takes the condition of that load, not idx_we_q.
  assign idx_we     = index_run & index_add;
  assign idx_parity = parity_q;
  assign idx_addr   = pkt_count_q[9:0];
  assign idx_wdata  = idx_wdata_q;

  // ===========================================================================
  // Frame result, buffers and events
  // ===========================================================================
  frame_info_t info;

  always_comb begin
    info           = '0;
    info.base      = base_q;
    info.width     = width_q;
    info.height    = height_q;
    info.levels    = levels_q;
    info.layers    = layers_q;
    info.sop       = sop_q;
    info.eph       = eph_q;
    info.poc_split = poc_split;
    info.guard     = guard_q;
    info.packets   = pkt_count_q;
    info.parity    = parity_q;
    // Derived quantization: the level of band i below the LL level sets its
    // exponent offset.
    for (int i = 1; i < NUM_SUBBANDS; i++) begin
      if (qstyle_q == 2'd1) begin
        info.exponent[i] = exponent_q[0] - 5'((i - 1) / 3);
      end else begin
        info.exponent[i] = exponent_q[i];
      end
    end
    info.exponent[0] = exponent_q[0];
  end

  logic        frame_info_q_load;
  frame_info_t frame_info_q_next;
  logic        frame_info_q_clk;
  logic        last_packets_q_load;
  logic [10:0] last_packets_q_next;
  logic        last_packets_q_clk;

  assign frame_info_q_load   = (state_q == S_COUNT_CHECK) & ~fail;
  assign frame_info_q_next   = info;
  assign last_packets_q_load = (state_q == S_COUNT_CHECK) & ~fail;
  assign last_packets_q_next = pkt_count_q;

  t2p_clock_gate u_frame_info_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (frame_info_q_load),
    .test_en (1'b0),
    .gclk    (frame_info_q_clk)
  );

  always_ff @(posedge frame_info_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_info_q <= '0;
    end else begin
      frame_info_q <= frame_info_q_next;
    end
  end

  t2p_clock_gate u_last_packets_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (last_packets_q_load),
    .test_en (1'b0),
    .gclk    (last_packets_q_clk)
  );

  always_ff @(posedge last_packets_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_packets_q <= '0;
    end else begin
      last_packets_q <= last_packets_q_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid_q     <= 1'b0;
      next_parity_q     <= 1'b0;
      buf_busy_q        <= '0;
      evt_unsupported_q <= 1'b0;
      evt_overflow_q    <= 1'b0;
      evt_stream_q      <= 1'b0;
    end else begin
      evt_unsupported_q <= fail & ~fail_overflow & fail_unsupported;
      evt_overflow_q    <= fail_overflow;
      evt_stream_q      <= fail & ~fail_overflow & ~fail_unsupported;

      if ((state_q == S_COUNT_CHECK) && !fail) begin
        frame_valid_q <= 1'b1;
      end else if (frame_valid_q && frame_ready) begin
        frame_valid_q <= 1'b0;
      end

      if (frame_valid_q && frame_ready) begin
        next_parity_q <= ~next_parity_q;
      end
      for (int p = 0; p < 2; p++) begin
        if (frame_valid_q && frame_ready && (frame_info_q.parity == 1'(p))) begin
          buf_busy_q[p] <= 1'b1;
        end else if (buf_release_valid && (buf_release_parity == 1'(p))) begin
          buf_busy_q[p] <= 1'b0;
        end
      end
    end
  end

  assign frame_valid        = frame_valid_q;
  assign frame_info         = frame_info_q;
  assign last_packets       = last_packets_q;
  assign evt_unsupported    = evt_unsupported_q;
  assign evt_index_overflow = evt_overflow_q;
  assign evt_stream_error   = evt_stream_q;
  assign parse_busy         = (state_q != S_IDLE) & (state_q != S_DONE);

  // ===========================================================================
  // Checks
  // ===========================================================================
  a_write_free_buffer : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    idx_we_q |-> !buf_busy_q[parity_q]);

  // The bank registers load from idx_we and this cycle's parity.
  a_write_decided : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    1'b1 |=> (idx_we_q == $past(idx_we)));

  a_write_parity_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    idx_we |=> (parity_q == $past(parity_q)));

endmodule
