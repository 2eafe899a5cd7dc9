// ==============================================================
// xcd_power_ctrl.sv   Chip power controller model
// ==============================================================

module xcd_power_ctrl (
  input  logic clk,
  output logic pwr_req,
  input  logic pwr_ack
);

  // Cycles of clk that a handshake phase may take
  int phase_limit = 20000;

  initial pwr_req = 1'b0;

  // --------------------------------------------------------------
  // Four-phase handshake
  // --------------------------------------------------------------
  // The request rises only while the acknowledge is low
  task automatic request_up();
    while (pwr_ack !== 1'b0) @(posedge clk);
    pwr_req <= 1'b1;
  endtask

  // The request falls only while the acknowledge is high
  task automatic request_down();
    while (pwr_ack !== 1'b1) @(posedge clk);
    pwr_req <= 1'b0;
  endtask

  task automatic wait_ack(input logic level, output bit ok);
    int waited;
    waited = 0;
    while (pwr_ack !== level && waited < phase_limit) begin
      @(posedge clk);
      waited++;
    end
    ok = (pwr_ack === level);
  endtask

  task automatic power_up(output bit ok);
    request_up();
    @(posedge clk);
    wait_ack(1'b1, ok);
  endtask

  // VDD_SW may be cut once this returns with ok set
  task automatic power_down(output bit ok);
    request_down();
    @(posedge clk);
    wait_ack(1'b0, ok);
  endtask

endmodule
