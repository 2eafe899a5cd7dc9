// ==============================================================
// xcd_requant.sv   H.264 forward quantizer and level store
// ==============================================================

module xcd_requant
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  pic_t        pic,
  input  cfg_t        cfg,
  input  logic        cv_valid,
  output logic        cv_ready,
  input  cvrow_t      cv,
  input  mbinfo_t     cv_info,
  output logic        qout_en,
  output logic [7:0]  qout_addr,
  input  logic [31:0] qout_rdata,
  output logic        am_en,
  output logic        am_we,
  output logic [7:0]  am_addr,
  output logic [63:0] am_wdata,
  input  logic        am_gnt,
  input  logic [63:0] am_rdata,
  output logic        res_valid,
  input  logic        res_ready,
  output mbres_t      res,
  input  logic        lv_rd_en,
  input  logic [1:0]  lv_rd_slot,
  input  logic [6:0]  lv_rd_addr,
  output logic [47:0] lv_rd_data,
  input  logic        lv_release
);

  xcd_sram_1p #(.BITS(48)) u_level0 (.clk(clk), .en(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata());
  xcd_sram_1p #(.BITS(48)) u_level1 (.clk(clk), .en(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata());
  xcd_sram_1p #(.BITS(48)) u_level2 (.clk(clk), .en(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata());
  xcd_sram_1p #(.BITS(48)) u_level3 (.clk(clk), .en(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata());

  assign cv_ready = '0;
  assign qout_en = '0;
  assign qout_addr = '0;
  assign am_en = '0;
  assign am_we = '0;
  assign am_addr = '0;
  assign am_wdata = '0;
  assign res_valid = '0;
  assign res = '0;
  assign lv_rd_data = '0;

endmodule
