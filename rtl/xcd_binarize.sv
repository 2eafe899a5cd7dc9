// ==============================================================
// xcd_binarize.sv   Syntax order, binarization and context selection
// ==============================================================

module xcd_binarize
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  pic_t        pic,
  input  slice_t      slice,
  input  logic        sl_valid,
  output logic        sl_ready,
  input  logic        mbh_valid,
  output logic        mbh_ready,
  input  mbh_t        mbh,
  input  logic        res_valid,
  output logic        res_ready,
  input  mbres_t      res,
  output logic        lv_rd_en,
  output logic [1:0]  lv_rd_slot,
  output logic [6:0]  lv_rd_addr,
  input  logic [47:0] lv_rd_data,
  output logic        lv_release,
  output logic        bin_valid,
  input  logic        bin_ready,
  output bin_t        bin
);

  xcd_sram_1p #(.BITS(64)) u_above_syn (.clk(clk), .en(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata());

  assign sl_ready = '0;
  assign mbh_ready = '0;
  assign res_ready = '0;
  assign lv_rd_en = '0;
  assign lv_rd_slot = '0;
  assign lv_rd_addr = '0;
  assign lv_release = '0;
  assign bin_valid = '0;
  assign bin = '0;

endmodule
