// ==============================================================
// xcd_power_seq.sv   Power handshake, clamps, clock and reset of PD_SW
// ==============================================================

module xcd_power_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pwr_req,
  output logic        pwr_ack,
  input  logic [15:0] timeout,
  input  logic        core_idle,
  output logic        iso_en,
  output logic        sw_clk_en,
  output logic        sw_rst_n,
  output logic        sw_port_en,
  output logic        drain_req,
  output logic        abort,
  output logic [2:0]  state
);

  assign pwr_ack    = 1'b0;
  assign iso_en     = 1'b1;
  assign sw_clk_en  = 1'b0;
  assign sw_rst_n   = 1'b0;
  assign sw_port_en = 1'b0;
  assign drain_req  = 1'b0;
  assign abort      = 1'b0;
  assign state      = 3'd0;

endmodule
