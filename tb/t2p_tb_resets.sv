// -----------------------------------------------------------------------------
// t2p_tb_resets.sv : reset sequencer for the three reset pins
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module t2p_tb_resets #(
  parameter real CORE_NS   = 76.0,
  parameter real APB_NS    = 24.0,
  parameter real FABRIC_NS = 76.0
) (
  output logic core_rst_n,
  output logic presetn,
  output logic m_axi_aresetn
);

  time core_release_time;

  // Start high: a pin held low from time zero gives no falling edge, and an
  // asynchronous reset would then never act in a four-state simulation.
  initial begin
    core_rst_n    = 1;
    presetn       = 1;
    m_axi_aresetn = 1;
  end

  task automatic assert_pins(input bit core, input bit apb, input bit fabric);
    if (core)   core_rst_n    = 0;
    if (apb)    presetn       = 0;
    if (fabric) m_axi_aresetn = 0;
  endtask

  task automatic release_pins(input bit core, input bit apb, input bit fabric);
    if (core) begin
      core_rst_n        = 1;
      core_release_time = $time;
    end
    if (apb)    presetn       = 1;
    if (fabric) m_axi_aresetn = 1;
  endtask

  // Assert together now, release each pin after its own minimum length
  task automatic pulse(input bit core, input bit apb, input bit fabric);
    assert_pins(core, apb, fabric);
    fork
      if (core) begin
        #(CORE_NS);
        release_pins(1, 0, 0);
      end
      if (apb) begin
        #(APB_NS);
        release_pins(0, 1, 0);
      end
      if (fabric) begin
        #(FABRIC_NS);
        release_pins(0, 0, 1);
      end
    join
  endtask

endmodule
