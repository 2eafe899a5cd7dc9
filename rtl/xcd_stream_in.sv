// ==============================================================
// xcd_stream_in.sv   Link receiver and input FIFO
// ==============================================================

module xcd_stream_in
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_en,
  input  logic        drain_req,
  input  logic        si_valid,
  output logic        si_ready,
  input  logic [31:0] si_data,
  input  logic [1:0]  si_chan,
  input  logic        si_last,
  input  logic [3:0]  si_keep,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic [3:0]  word_keep,
  output logic        word_last,
  output logic [1:0]  word_chan
);

  xcd_sram_2p u_fifo_in (.clk(clk), .wr_en(1'b0), .wr_addr(8'd0), .wr_data(32'd0), .rd_en(1'b0), .rd_addr(8'd0), .rd_data());

  assign si_ready = '0;
  assign word_valid = '0;
  assign word_data = '0;
  assign word_keep = '0;
  assign word_last = '0;
  assign word_chan = '0;

endmodule
