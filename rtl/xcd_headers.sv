// ==============================================================
// xcd_headers.sv   Bit reader and MPEG-2 header parser
// ==============================================================

module xcd_headers
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  cfg_t        cfg,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word_data,
  input  logic [3:0]  word_keep,
  input  logic        word_last,
  input  logic [1:0]  word_chan,
  output logic [31:0] bits_window,
  output logic [5:0]  bits_avail,
  input  logic        bits_take,
  input  logic [5:0]  bits_count,
  output logic        slice_go,
  input  logic        slice_done,
  output logic [6:0]  slice_mb_y,
  output logic [4:0]  slice_qscale_code,
  output pic_t        pic,
  output logic        pic_valid,
  input  logic        pic_ready,
  output logic        pic_end,
  output logic        qin_we,
  output logic [7:0]  qin_addr,
  output logic [15:0] qin_wdata,
  output logic        stream_error
);

  assign word_ready = '0;
  assign bits_window = '0;
  assign bits_avail = '0;
  assign slice_go = '0;
  assign slice_mb_y = '0;
  assign slice_qscale_code = '0;
  assign pic = '0;
  assign pic_valid = '0;
  assign pic_end = '0;
  assign qin_we = '0;
  assign qin_addr = '0;
  assign qin_wdata = '0;
  assign stream_error = '0;

endmodule
