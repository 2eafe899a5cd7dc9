// ==============================================================
// xcd_cabac.sv   CABAC arithmetic coder, one bin a cycle
// ==============================================================

module xcd_cabac
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  slice_t      slice,
  input  logic        sl_valid,
  output logic        sl_ready,
  output logic        ci_en,
  output logic        ci_pb,
  output logic [7:0]  ci_addr,
  input  logic [31:0] ci_rdata,
  input  logic        bin_valid,
  output logic        bin_ready,
  input  bin_t        bin,
  output logic        byte_valid,
  input  logic        byte_ready,
  output logic [7:0]  byte_data,
  output logic        byte_last
);

  xcd_sram_2p u_ctx_state0 (.clk(clk), .wr_en(1'b0), .wr_addr(8'd0), .wr_data(32'd0), .rd_en(1'b0), .rd_addr(8'd0), .rd_data());
  xcd_sram_2p u_ctx_state1 (.clk(clk), .wr_en(1'b0), .wr_addr(8'd0), .wr_data(32'd0), .rd_en(1'b0), .rd_addr(8'd0), .rd_data());

  assign sl_ready = '0;
  assign ci_en = '0;
  assign ci_pb = '0;
  assign ci_addr = '0;
  assign bin_ready = '0;
  assign byte_valid = '0;
  assign byte_data = '0;
  assign byte_last = '0;

endmodule
