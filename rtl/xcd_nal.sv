// ==============================================================
// xcd_nal.sv   Parameter sets, slice headers and NAL output
// ==============================================================

module xcd_nal
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_en,
  input  cfg_t        cfg,
  input  pic_t        pic,
  input  slice_t      slice,
  input  logic        sl_valid,
  output logic        sl_ready,
  input  logic        byte_valid,
  output logic        byte_ready,
  input  logic [7:0]  byte_data,
  input  logic        byte_last,
  output logic        so_valid,
  input  logic        so_ready,
  output logic [31:0] so_data,
  output logic [1:0]  so_chan,
  output logic        so_last,
  output logic [3:0]  so_keep,
  output logic        idle,
  output logic        pic_done
);

  xcd_sram_2p u_fifo_out (.clk(clk), .wr_en(1'b0), .wr_addr(8'd0), .wr_data(32'd0), .rd_en(1'b0), .rd_addr(8'd0), .rd_data());

  assign sl_ready = '0;
  assign byte_ready = '0;
  assign so_valid = '0;
  assign so_data = '0;
  assign so_chan = '0;
  assign so_last = '0;
  assign so_keep = '0;
  assign idle = '0;
  assign pic_done = '0;

endmodule
