// -----------------------------------------------------------------------------
// t2p_apb_port.sv : APB4 slave, pclk half of the register crossing
// -----------------------------------------------------------------------------

module t2p_apb_port (
  input  logic        pclk,
  input  logic        prst_n,

  // APB4 slave
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // request to the core half
  output logic        req_toggle,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  output logic        port_alive,

  // response and state of the core half
  input  logic        ack_toggle,
  input  logic [31:0] resp_rdata,
  input  logic        resp_slverr,
  input  logic        core_alive,
  input  logic        core_ready,
  input  logic        core_irq
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    BUSY,
    DONE
  } state_t;

  state_t state;
  state_t state_next;

  logic ack_seen;
  logic core_run;
  logic core_up;
  logic irq_seen;
  logic selected;
  logic pending;
  logic launch;
  logic respond;
  logic abort;

  // ===========================================================================
  // Synchronizers from the core half
  // ===========================================================================
  // The acknowledge toggle takes one stage more than the core's reset state,
  // so a toggle that a core reset clears is never taken as a response.
  t2p_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  // Resets to "running" so that a core reset is answered with PSLVERR only
  // once it has been seen; until then accesses wait for core_up.
  t2p_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_alive_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (core_alive),
    .q     (core_run)
  );

  t2p_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (core_ready),
    .q     (core_up)
  );

  t2p_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (core_irq),
    .q     (irq_seen)
  );

  // ===========================================================================
  // Transfer control
  // ===========================================================================
  // PENABLE is not needed: a select seen in IDLE always opens a transfer, also
  // in its access phase, because the setup phase can fall into the last
  // cycles of the APB reset.
  assign selected = apb_psel & (state == IDLE);
  assign pending  = req_toggle ^ ack_seen;
  assign abort    = ~core_run & (selected | (state == WAIT) | (state == BUSY));
  assign launch   = core_run & core_up & ~pending & (selected | (state == WAIT));
  assign respond  = core_run & ~pending & (state == BUSY);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (abort) begin
          state_next = DONE;
        end else if (launch) begin
          state_next = BUSY;
        end else if (selected) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (abort) begin
          state_next = DONE;
        end else if (launch) begin
          state_next = BUSY;
        end
      end
      BUSY: begin
        if (abort | respond) begin
          state_next = DONE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // ===========================================================================
  // Request toggle and held request
  // ===========================================================================
  // The core reset, once seen, returns the toggle to its reset value, so both
  // halves start again from the same state.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      req_toggle <= 1'b0;
    end else if (!core_run) begin
      req_toggle <= 1'b0;
    end else if (launch) begin
      req_toggle <= ~req_toggle;
    end
  end

  // Held for the whole transfer and never reset, so that a reset of either
  // side cannot change what the core half is sampling.
  always_ff @(posedge pclk) begin
    if (launch) begin
      req_write <= apb_pwrite;
      req_addr  <= apb_paddr;
      req_wdata <= apb_pwdata;
      req_strb  <= apb_pstrb;
    end
  end

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      port_alive <= 1'b0;
    end else begin
      port_alive <= 1'b1;
    end
  end

  // ===========================================================================
  // APB response
  // ===========================================================================
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else if (abort) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata  <= '0;
    end else if (respond) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= resp_slverr;
      apb_prdata  <= resp_rdata;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // ===========================================================================
  // Interrupt
  // ===========================================================================
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= irq_seen;
    end
  end

endmodule
