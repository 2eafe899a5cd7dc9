// ==============================================================
// xcd_remap.sv   Vector reconstruction, median prediction and skips
// ==============================================================

module xcd_remap
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  pic_t        pic,
  input  logic        mb_valid,
  output logic        mb_ready,
  input  mb_t         mb,
  output logic        am_en,
  output logic        am_we,
  output logic [7:0]  am_addr,
  output logic [63:0] am_wdata,
  input  logic        am_gnt,
  input  logic [63:0] am_rdata,
  output logic        mbh_valid,
  input  logic        mbh_ready,
  output mbh_t        mbh
);

  assign mb_ready = '0;
  assign am_en = '0;
  assign am_we = '0;
  assign am_addr = '0;
  assign am_wdata = '0;
  assign mbh_valid = '0;
  assign mbh = '0;

endmodule
