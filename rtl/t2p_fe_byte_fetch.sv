// -----------------------------------------------------------------------------
// t2p_fe_byte_fetch.sv : codestream prefetch buffer and byte stream
// -----------------------------------------------------------------------------

module t2p_fe_byte_fetch #(
  parameter int DEPTH     = 8,
  parameter int MAX_BURST = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // control from the parser
  input  logic        seek,
  input  logic        seek_active,
  input  logic [31:0] seek_addr,
  input  logic [28:0] limit_beat,

  // byte stream
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  input  logic        byte_take,

  // fetch requests and read data
  output logic        req_valid,
  input  logic        req_ready,
  output logic [31:0] req_addr,
  output logic [4:0]  req_beats,
  input  logic        rd_valid,
  input  logic [63:0] rd_data
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // ===========================================================================
  // State
  // ===========================================================================
  logic [DEPTH-1:0][63:0]  beat_q;
  logic [PTR_BITS-1:0]     write_ptr_q;
  logic [PTR_BITS-1:0]     read_ptr_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic [COUNT_BITS-1:0]   inflight_q;
  logic [7:0]              drop_q;
  logic [2:0]              byte_sel_q;
  logic                    active_q;
  logic [28:0]             fetch_beat_q;
  logic                    req_valid_q;
  logic                    req_stale_q;
  logic [28:0]             req_beat_q;
  logic [4:0]              req_beats_q;
  logic                    out_valid_q;
  logic [7:0]              out_byte_q;

  // ===========================================================================
  // Request sizing
  // ===========================================================================
  // Room counts beats already in the buffer and beats still owed by the
  // fabric, so every burst has its space before it is requested.
  logic                    req_fire;
  logic [29:0]             ahead;
  logic [COUNT_BITS:0]     room;
  logic [4:0]              want;
  logic                    issue;

  assign req_fire = req_valid_q & req_ready;
  assign ahead    = {1'b0, limit_beat} - {1'b0, fetch_beat_q};
  assign room     = (COUNT_BITS+1)'(DEPTH) - {1'b0, count_q} - {1'b0, inflight_q};

  always_comb begin
    if (ahead[29]) begin
      want = 5'd0;
    end else if (ahead >= 30'(MAX_BURST - 1)) begin
      want = 5'(MAX_BURST);
    end else begin
      want = 5'(ahead) + 5'd1;
    end
  end

  assign issue = active_q & ~seek & ~req_valid_q & (want != 5'd0) & ({1'b0, room} >= (COUNT_BITS+2)'(want));

  // ===========================================================================
  // Beat buffer
  // ===========================================================================
  logic                    beat_in;
  logic                    beat_drop;
  logic                    beat_out;
  logic                    load_byte;
  logic [63:0]             head_beat;

  assign beat_drop = rd_valid & (drop_q != 8'd0);
  assign beat_in   = rd_valid & (drop_q == 8'd0);
  assign head_beat = beat_q[read_ptr_q];
  assign load_byte = (count_q != '0) & (~out_valid_q | byte_take) & ~seek;
  assign beat_out  = load_byte & (byte_sel_q == 3'd7);

  // The entries have no reset, so each keeps its load under the gate, which
  // stays open while rst_n is asserted.
  for (genvar i = 0; i < DEPTH; i++) begin : g_beat
    logic beat_q_load;
    logic beat_q_clk;

    assign beat_q_load = beat_in & (write_ptr_q == PTR_BITS'(i));

    t2p_clock_gate u_beat_q_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (beat_q_load),
      .test_en (1'b0),
      .gclk    (beat_q_clk)
    );

    always_ff @(posedge beat_q_clk) begin
      if (beat_q_load) begin
        beat_q[i] <= rd_data;
      end
    end
  end

  // ===========================================================================
  // Pointers, counts and requests
  // ===========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q  <= '0;
      read_ptr_q   <= '0;
      count_q      <= '0;
      inflight_q   <= '0;
      drop_q       <= '0;
      byte_sel_q   <= '0;
      active_q     <= 1'b0;
      fetch_beat_q <= '0;
      req_valid_q  <= 1'b0;
      req_stale_q  <= 1'b0;
      req_beats_q  <= '0;
      out_valid_q  <= 1'b0;
    end else begin
      // request register
      if (req_fire) begin
        req_valid_q <= 1'b0;
      end else if (issue) begin
        req_valid_q  <= 1'b1;
        req_stale_q  <= 1'b0;
        req_beats_q  <= want;
        fetch_beat_q <= fetch_beat_q + 29'(want);
      end

      // Beats owed for bursts from before a seek are dropped on arrival.
      if (seek) begin
        active_q     <= seek_active;
        fetch_beat_q <= seek_addr[31:3];
        byte_sel_q   <= seek_addr[2:0];
        write_ptr_q  <= '0;
        read_ptr_q   <= '0;
        count_q      <= '0;
        inflight_q   <= '0;
        out_valid_q  <= 1'b0;
        drop_q       <= drop_q + 8'(inflight_q) - 8'(rd_valid) + (req_fire ? 8'(req_beats_q) : 8'd0);
        if (req_valid_q & ~req_ready) begin
          req_stale_q <= 1'b1;
        end
      end else begin
        if (beat_in) begin
          write_ptr_q <= write_ptr_q + 1'b1;
        end
        if (beat_out) begin
          read_ptr_q <= read_ptr_q + 1'b1;
        end
        count_q    <= count_q + COUNT_BITS'(beat_in) - COUNT_BITS'(beat_out);
        inflight_q <= inflight_q
                    + ((req_fire & ~req_stale_q) ? COUNT_BITS'(req_beats_q) : '0)
                    - COUNT_BITS'(beat_in);
        drop_q     <= drop_q
                    + ((req_fire & req_stale_q) ? 8'(req_beats_q) : 8'd0)
                    - 8'(beat_drop);
        if (load_byte) begin
          out_valid_q <= 1'b1;
          byte_sel_q  <= byte_sel_q + 3'd1;
        end else if (byte_take) begin
          out_valid_q <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Gated banks
  // ===========================================================================
  logic        req_beat_q_load;
  logic        req_beat_q_clk;
  logic        out_byte_q_load;
  logic [7:0]  out_byte_q_next;
  logic        out_byte_q_clk;

  assign req_beat_q_load = ~req_fire & issue;
  assign out_byte_q_load = ~seek & load_byte;
  assign out_byte_q_next = head_beat[8*byte_sel_q +: 8];

  t2p_clock_gate u_req_beat_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (req_beat_q_load),
    .test_en (1'b0),
    .gclk    (req_beat_q_clk)
  );

  always_ff @(posedge req_beat_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_beat_q <= '0;
    end else begin
      req_beat_q <= fetch_beat_q;
    end
  end

  t2p_clock_gate u_out_byte_q_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (out_byte_q_load),
    .test_en (1'b0),
    .gclk    (out_byte_q_clk)
  );

  always_ff @(posedge out_byte_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_byte_q <= '0;
    end else begin
      out_byte_q <= out_byte_q_next;
    end
  end

  assign req_valid  = req_valid_q;
  assign req_addr   = {req_beat_q, 3'b000};
  assign req_beats  = req_beats_q;
  assign byte_valid = out_valid_q;
  assign byte_data  = out_byte_q;

  // ===========================================================================
  // Checks
  // ===========================================================================
  a_no_overrun : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    beat_in |-> (count_q != COUNT_BITS'(DEPTH) || beat_out));

  a_drop_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(seek && ({1'b0, drop_q} + 9'(inflight_q) + 9'(req_beats_q) > 9'd255)));

endmodule
