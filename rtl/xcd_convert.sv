// ==============================================================
// xcd_convert.sv   DCT to H.264 transform conversion array
// ==============================================================

module xcd_convert
  import xcd_pkg::*;
#(
  parameter int DOT_UNITS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dq_valid,
  output logic        dq_ready,
  input  dqrow_t      dq,
  input  mbinfo_t     dq_info,
  output logic        cv_valid,
  input  logic        cv_ready,
  output cvrow_t      cv,
  output mbinfo_t     cv_info
);

  xcd_sram_1p #(.BITS(48)) u_coef_a0 (.clk(clk), .en(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata());
  xcd_sram_1p #(.BITS(48)) u_coef_a1 (.clk(clk), .en(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata());
  xcd_sram_1p #(.BITS(48)) u_coef_b0 (.clk(clk), .en(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata());
  xcd_sram_1p #(.BITS(48)) u_coef_b1 (.clk(clk), .en(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata());

  assign dq_ready = '0;
  assign cv_valid = '0;
  assign cv = '0;
  assign cv_info = '0;

endmodule
