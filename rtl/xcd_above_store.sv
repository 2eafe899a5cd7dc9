// ==============================================================
// xcd_above_store.sv   Above-row store shared by remapper and intra predictor
// ==============================================================

module xcd_above_store
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rm_en,
  input  logic        rm_we,
  input  logic [7:0]  rm_addr,
  input  logic [63:0] rm_wdata,
  output logic        rm_gnt,
  output logic [63:0] rm_rdata,
  input  logic        ip_en,
  input  logic        ip_we,
  input  logic [7:0]  ip_addr,
  input  logic [63:0] ip_wdata,
  output logic        ip_gnt,
  output logic [63:0] ip_rdata
);

  xcd_sram_1p #(.BITS(64)) u_above_mv (.clk(clk), .en(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata());

  assign rm_gnt = '0;
  assign rm_rdata = '0;
  assign ip_gnt = '0;
  assign ip_rdata = '0;

endmodule
