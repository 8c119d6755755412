// -----------------------------------------------------------------------------
// t2p_tb_apb_master.sv : APB4 master for the register tests
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module t2p_tb_apb_master #(
  parameter int TIMEOUT_CYCLES = 400
) (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int     errors;
  longint accesses;
  longint cycle;
  int     last_cycles;

  initial begin
    psel    = 0;
    penable = 0;
    pwrite  = 0;
    paddr   = '0;
    pwdata  = '0;
    pstrb   = '0;
    pprot   = '0;
  end

  always @(posedge pclk) cycle <= cycle + 1;

  // Master side of the bus is reset with the slave
  always @(negedge presetn) begin
    psel    <= 0;
    penable <= 0;
  end

  function automatic void report(input string text);
    errors++;
    $error("[apb] %s", text);
  endfunction

  // ===========================================================================
  // One transfer
  // ===========================================================================
  // Call right after a rising pclk edge. The setup phase starts at once, so
  // the select is high in the cycle that follows the call.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [3:0] strb, output logic [31:0] rdata, output bit slverr,
                          output bit aborted);
    int wait_cycles;
    rdata   = '0;
    slverr  = 0;
    aborted = 0;
    if (!presetn) begin
      aborted = 1;
      return;
    end
    psel    <= 1;
    penable <= 0;
    pwrite  <= write;
    paddr   <= addr;
    pwdata  <= write ? wdata : $urandom();
    pstrb   <= write ? strb : 4'h0;
    pprot   <= 3'b010;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1;
      return;
    end
    penable     <= 1;
    wait_cycles = 0;
    forever begin
      @(posedge pclk);
      wait_cycles++;
      if (!presetn) begin
        aborted = 1;
        return;
      end
      if (pready) break;
      if (wait_cycles > TIMEOUT_CYCLES) begin
        report($sformatf("no PREADY after %0d cycles at %h", wait_cycles, addr));
        break;
      end
    end
    rdata          = prdata;
    slverr         = pslverr;
    psel           <= 0;
    penable        <= 0;
    pwdata         <= $urandom();
    accesses++;
    last_cycles    = wait_cycles;
  endtask

  // ===========================================================================
  // Checked accesses
  // ===========================================================================
  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    transfer(1, addr, data, 4'hF, rdata, slverr, aborted);
    if (aborted) report($sformatf("write of %h aborted by the APB reset", addr));
    if (slverr)  report($sformatf("write of %h to %h ended with PSLVERR", data, addr));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    bit aborted;
    transfer(0, addr, '0, 4'h0, data, slverr, aborted);
    if (aborted) report($sformatf("read of %h aborted by the APB reset", addr));
    if (slverr)  report($sformatf("read of %h ended with PSLVERR", addr));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string name);
    logic [31:0] data;
    read(addr, data);
    if ((data & mask) !== (expected & mask))
      report($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
  endtask

  // Unmapped address or bad strobe: PSLVERR, read data 0
  task automatic expect_slverr(input bit write, input logic [11:0] addr, input logic [3:0] strb);
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    transfer(write, addr, $urandom(), strb, rdata, slverr, aborted);
    if (!slverr)
      report($sformatf("%s at %h (strobe %h) gave no PSLVERR", write ? "write" : "read", addr, strb));
    if (!write && rdata !== '0)
      report($sformatf("read at %h with PSLVERR returned %h, not 0", addr, rdata));
  endtask

  // ===========================================================================
  // Bus rules
  // ===========================================================================
  always @(posedge pclk) begin
    if (presetn && psel && penable && pready && ($isunknown(pslverr) || !pwrite && $isunknown(prdata)))
      report($sformatf("unknown PSLVERR or PRDATA at %h", paddr));
  end

endmodule
